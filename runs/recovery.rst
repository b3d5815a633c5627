Power and area recovery
=======================

Release 1.0 met every target, but its own reports showed waste. Hold repair
had left 5,829 cells (438.4 um2 of the 6,743.9 um2 of standard cells), 4,204
of them on scan shift hops between flops of different clock leaves, because
the chains were stitched by location before the tree was built. Of the
65.2 mW at the workload, 25.9 mW was the clock-pin power that the SRAM
views charge on every edge, while the macros are accessed in 4 to 23% of
the cycles. Release 1.1 gates the SRAM clocks, stitches the chains again by
clock leaf once the tree is built, and repairs hold once. The limits gained
two goals: at most 48 mW and at most 6,500 um2 of standard cells.

Hold estimates against sign-off
-------------------------------

``make hold-compare`` times the hold slack of every endpoint at the fast
corner on the routed base database, on the flow's placement estimates, on a
new global route and on extraction, and compares each endpoint with the
sign-off run of the same DEF. On the release 1.0 layout, over the 12,138
endpoints that sign-off read under 50 ps:

=================  =========  =======  ======  =======  ========
Flow estimate      Endpoints  Mean     Median  99%      Worst
=================  =========  =======  ======  =======  ========
Placement          12,138     -0.6 ps  +0.2    +9.5     +43.2
Global route       12,138     -0.2 ps  +0.3    +6.8     +14.0
Extraction         12,138     +0.0 ps  +0.4    +7.1     +9.7
=================  =========  =======  ======  =======  ========

A positive gap is a flow slack more hopeful than sign-off's. Extraction
agrees best, and it never read more than 9.7 ps above sign-off, so hold is
now repaired once, on the extracted routes, to 10 ps. The tree stage
repairs setup only, and global routing repairs nothing. The comparison on
the release 1.1 layout is in ``runs/release_1_1.rst``.

SRAM clock branches
-------------------

Each SRAM wrapper gates its macro's clock. The layout stands each gate
beside its macro's clock pin, sizes it to ``ICGx8DC``, and drives the four
gates of a macro row from a branch buffer fed from a trunk buffer of the
tree through a chain of delay buffers.

The first branch of the north row came from the tree's root through six
delay buffers. The SRAMs were then clocked at the registers' mean, but the
whole 300 ps of their clock path was unshared with the registers, and
on-chip variation took about 45 ps from each side of every SRAM path. The
tap is now the trunk buffer that leaves the least delay unshared, each
micron of branch wire counted as a picosecond.

==========================  =====================  =====================
Flow, extracted, slow       Branch from the root   Branch from level 2
==========================  =====================  =====================
Paths into the SRAMs        +41.2 ps               +68.5 ps
Paths out of the SRAMs      +19.2 ps               +60.2 ps
Worst setup                 +19.2 ps               +48.4 ps
==========================  =====================  =====================

With the outline of release 1.0 kept, the tree builder made a deeper tree,
and taps that the estimate called early enough clocked two rows 54 and
89 ps late, which added 2,300 hold buffers on the SRAM inputs. Each
candidate tap is now timed without a chain first, and the first that is not
late is kept. The rows then lie within -14.0 and +3.1 ps of the mean at the
slow corner.

Scan order by clock leaf
------------------------

After the tree, ``flow/scan_order.tcl`` walks the tree depth first from the
north-west corner and takes each leaf's flops as one short run. A hop to
another leaf is placed where the capturing flop is clocked no later than
the hop's own delay less the 10 ps hold margin allows, at the fast corner
with the shared part of the tree taken out of the derates. On the routed
layout, 6,945 of the 7,404 hops stay on one leaf, and the chains run
16,225 um from flop to flop against 11,021 um before. Every chain target
and the shift simulation pass on the routed layout.

The longer chains hang scan wires on some critical flop outputs. Setup at
the tree stage read -82.4 ps before repair, and the repair mends it.

Setup margin
------------

With hold repaired once and no repair on the global routes, the routed
layout had +38.0 ps in the flow. Sign-off must read at least +50 ps, and on
the first full sign-off of the gated design it read 8.5 ps more than the
flow (+56.4 against +47.9). Setup is now repaired to 45 ps in the flow,
which cost 9 um2 and gave +84.9 ps in the flow.

Runs
----

Flow figures are the routed base layout's, extracted. Hold cells count the
instances named ``hold*``.

=============================  ===========  =========  ==========  ==========
Run                            Commit       Setup      Hold cells  Cell area
=============================  ===========  =========  ==========  ==========
Release 1.0, sign-off          ``0315b95``  +71.2 ps   5,829       6,743.9
Gated SRAMs, root branch       trial        +19.2 ps   4,729       .
Branch from level 2            ``0d60937``  +48.4 ps   4,688       .
Scan order by leaf, sign-off   ``8abe07d``  +56.4 ps   1,076       6,324.0
Release outline, late taps     trial        +46.4 ps   3,586       .
Taps timed, setup margin 10    trial        +38.0 ps   1,270       .
Setup margin 45                ``76822c8``  +84.9 ps   1,270       6,370.9
=============================  ===========  =========  ==========  ==========

The sign-off run on ``8abe07d`` passed 28 checks and failed only the record
of its moved figures, with 43.3 mW of power. Its die was 39,657 um2, one
site and one row smaller than release 1.0's, because the gated netlist
sized the core a little smaller. The floorplan now keeps release 1.0's
core of 137.646 x 275.400 um and stops if the netlist fills it more than
half a point away from 53%. The trial runs were not committed.
