Layout
======

This record is of release 1.0's flow. Release 1.1 changed the SRAM clocks,
the scan order and the hold repair, as ``runs/recovery.rst`` records.

The layout flow takes the placed block through scan stitching, the clock
tree, timing repair on the tree, global and detailed routing and fill to the
final DEF and the merged GDS. The sign-off command then judges that layout as
a whole. This record gives the run of commit ``d048260`` from a clean
checkout. Commit ``93c0fd2`` then moved the router's own settings into the
tools include, and its final DEF is the same line for line. You repeat the
run with::

   make route final
   make signoff

The flow took 1 minute 41 seconds on 8 threads from the synthesized netlist
to the GDS, and the sign-off 9 minutes. The stage logs lie in
``build/flow/logs/asap7/aon_matcher/base``, and the sign-off report in
``build/signoff_full``.

.. image:: aon_matcher_routed.png
   :width: 240

Stages
------

The flow times setup at the slow corner and hold at the worse of both
corners, with placement estimates up to the tree, global routes after it
and extracted wires at the end. Setup and hold are repaired with 10 ps to
spare. The cell area counts the standard cells without taps and fill.

=====================  ==========  =========  =========  ===========  ===========================
Stage                  Setup WNS   Setup TNS  Hold WNS   Cell area    Other figures
=====================  ==========  =========  =========  ===========  ===========================
Placement              +60.8 ps    0          .          6,176 um2    40,275 cells
Clock tree, repaired   +41.1 ps    0          +10.0 ps   6,540 um2    3,375 hold buffers
Global route           +46.3 ps    0          +10.0 ps   6,704 um2    1,428 hold buffers, no
                                                                      overflow
Detailed route         +58.7 ps    0          -0.3 ps    6,704 um2    extracted
Routed repair          +58.9 ps    0          +13.5 ps   6,744 um2    1,022 hold buffers, 0
                                                                      router markers
Final, extracted       +58.6 ps    0          +13.5 ps   6,744 um2    46,660 cells, 8.2% SLVT
=====================  ==========  =========  =========  ===========  ===========================

The tree stage's own report in ``4_cts_final.rpt`` is written before the
repair hook runs, so it shows the bare tree with the SRAMs just hung back on,
not the result of the stage.

Scan stitching
--------------

The stitch hook cuts the core into tiles at the macros' edges and sweeps the
tiles as one serpentine, tile row by tile row from the north edge, where the
scan ports are. Within a tile the flops are taken in upright lanes 2 um wide
that step along the row, so that a chain leaves a channel only where the
sweep crosses a macro. The order is cut into eight chains of 926 or 927
flops, and each chain ends on a flop that feeds no port and is not the reset
synchronizer's first stage.

================================  ===================  ===================
Figure                            West-to-east strips  Tiles
================================  ===================  ===================
Longest chain, flop to flop       3,882 um             1,616 um
All eight chains                  18,055 um            11,021 um
Longest single hop                .                    56.9 um
================================  ===================  ===================

On the first placement, lanes of 1.5 and 3 um gave 11,338 and 12,260 um in
all, against 10,906 um at 2 um. ``scan_en`` reaches all 7,457 scan and
clock-gate enables through the buffer tree of the placement repair, and
``make check`` passes all its items on the new chains.

Clock tree
----------

The tree builder runs with a skew limit of 25 ps, and clock wires are
estimated on M5. The SRAM clock pins come off the clock net before it runs,
because the builder would put them on a macro tree of their own.

The first attempt hung each pin straight on the register leaf with the
nearest driver. Row A holds no ungated register near its SRAM pins, so all
four banks landed on one leaf up to 167 um away. The SRAMs were then clocked
440 ps after their registers, and hold repair stopped at its buffer limit
after 9,612 buffers with -310 ps left.

Each SRAM now gets a buffer of its own beside its clock pin. The hook ranks
the tree's buffer outputs by how near their arrival, with the buffer and its
input wire, comes to the registers' mean arrival at the slow corner, times
the twelve best taps and keeps the nearest. With the estimate of a 60 ps
buffer and six taps timed, one SRAM stayed 42 ps early, so the estimate is
now 40 ps.

===========================================  ============  ============
Figure                                       Slow corner   Fast corner
===========================================  ============  ============
Insertion delay at the registers (builder)   319.4-328.7   .
Skew at the registers (builder)              9.4 ps        .
Mean register arrival after repair           319.8 ps      179.3 ps
SRAM clock pins from that mean               -12.1 ps      -10.3 ps
===========================================  ============  ============

By the timer, with derates and both edges, the registers lie 61.4 ps apart.
The clock gates are reached about 160 ps before their registers, which
``report_clock_skew`` counts as over 200 ps of skew, so its figure says
nothing about the registers. Sign-off's figures are in its section below.

Timing repair after the tree
----------------------------

The tree stage skips the stock repair. Its closing hook reads the
constraints again with the tree built, so that the port budgets count from
the mean register arrival, and repairs setup and hold at both corners, whose
libraries include the SRAM views with their 50 ps hold. Most of the 3,375
hold buffers sit on the scan shift paths, which the flow times with
``scan_en`` free. No SLVT cell is forced, and 8.2% of the routed cells are
SLVT.

Routing
-------

With the platform's 25% reserve on every layer, 56 gcell edges on M6 beside
the SRAM pin edges were still over capacity after repair, each with free
tracks. The reserve now stays on M2 to M5 and is taken off M6 and M7, and
global routing ends with no overflow.

The first detailed route left ten spacing markers on M1 to M4, all in the
20 nm gap between the backs of the face-to-face banks and the 10 nm gap
between the narrow macros and the entry SRAM, which the site grid had left.
The macro placement now keeps the backs 72 nm or more apart, the wide-metal
spacing of M4, and detailed routing ends with no marker after seven rounds.

On extracted wires the routed block held hold to -0.3 ps in the flow, and
sign-off read +4.5 ps at the event inputs (``ev_data[35]`` to
``u_event_in.capture_data[35]`` at the fast corner), where global routing had
shown 10 ps or more. The route stage now ends with a repair on the extracted
routes: it reads the constraints again, extracts, repairs setup and hold to
the flow's margins of 10 ps and routes what changed. The first round added
1,022 hold buffers and was kept, and detailed routing ended again with no
marker. Signal wire comes to 475,497 um on M2 to M7.

Power grid and its feed
-----------------------

The block's supply pins are its M8 straps, 13 for each rail at a pitch of
21.6 um. A chip grid feeds them from M9 straps that cross them. The sign-off
configuration takes each rail's M9 straps every 43.2 um, twice the block's
M8 pitch, with VSS half a pitch from VDD, so that every M8 strap has three
crossings wherever the block lands. That gives 39 feed points a rail, on M8
at the crossings.

The first sign-off, on the layout of commit ``9a8b785``, failed the drop
check::

   FAIL  ir           1 of 2 items passed, 569 s
           fail drop/VDD: 9.8017 % (at most 3), 68.6 mV at u_list_mgr.u_free.u_macro (77.944, 23.328)

Over the two narrow SRAMs the macro grid's M6 straps end at the outer M5
straps, and with M7 pairs every 10.8 um only the VSS strap crossed them, so
their VDD had no via up to M7 over the macro. Running the M6 straps to the
halo's edge or halving the macros' M5 pitch left them short of the VDD strap,
so the M7 pairs now repeat every 5.4 um.

==========  ==================  ==================
Rail        M7 every 10.8 um    M7 every 5.4 um
==========  ==================  ==================
VDD         9.80%, 68.6 mV      1.62%, 11.4 mV
VSS         1.28%, 8.9 mV       0.73%, 5.1 mV
==========  ==================  ==================

Sign-off
--------

The whole sign-off ran on the layout of commit ``d048260``. Every check that
applies passed except ``record``, which asks for the run's figures in the
project's table of sign-off runs::

   PASS  slack        36 of 36 items passed, 180 s
   PASS  routing      5 of 5 items passed, 363 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  drc          3 of 3 items passed, 478 s
   PASS  clocks       10 of 10 items passed, 554 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for aon_matcher-base: run once with --record, and commit it
   SIGNOFF FAIL aon_matcher-base (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

=========================================  ===================  ============
Figure                                     Sign-off             Limit
=========================================  ===================  ============
Setup slack, slow corner                   +71.2 ps             +50 ps (aim)
Setup slack, typical and fast corners      +333.9, +459.6 ps    0
Hold slack, slow, typical and fast         +35.3, +21.5, +13.4  0
Mean clock latency, slow corner            311.3 ps             .
Clock skew                                 49.9 ps              .
Port registers from the mean, slow         17.9 ps              62.5 ps
Clock pin slew, typical corner             26.8 ps              60 ps
Router markers, DRC markers judged         0, 0                 0
Static drop, VDD and VSS                   1.62%, 0.73%         3%
Power                                      65.2 mW              .
Cell area, utilization                     6,743.9 um2, 57.1%   .
Cells, signal wire, vias                   46,660, 475,497 um,  .
                                           500,784
=========================================  ===================  ============

The worst setup path runs from ``g_bank[2].u_slice.size[2]`` to
``g_bank[2].u_slice.row[62]``, and the worst hold path is a scan shift step
between two snapshot registers of bank 1. The deck's 69,174 markers lie in
the 13 rules that stock blocks break as well.

The three whole runs of the day differ as follows.

==============  ================================  =========  ========================
Layout          Failed                            Hold, FF   Cause and fix
==============  ================================  =========  ========================
``9a8b785``     ir (VDD 9.80%), crossings,        +8.1 ps    M7 pairs every 5.4 um;
                record                                       the reset crossing was
                                                             listed
``c6888fb``     record                            +4.5 ps    repair on the extracted
                                                             routes
``d048260``     record                            +13.4 ps   .
==============  ================================  =========  ========================

Open items
----------

The ``record`` check fails until the figures of this run are entered in
``runs/signoff.csv`` with ``signoff run signoff/aon_matcher.toml --record``
and that file is committed. This was not done here.

The drop figures rest on the assumed chip grid, with each rail's M9 straps
every 43.2 um. The chip's power plan must confirm that pitch, or the
``[power]`` sources must follow the real one.

The SRAM timing views are typical only, so every path through an SRAM is an
estimate with a 10% derate. The SRAM clock buffers take their input from
tree nets up to about 110 um away, since row A has no ungated register near
its SRAM pins. A branch of the tree built for them would shorten those
wires.

Hold repair adds 5,825 buffers in all (3,375 after the tree, 1,428 on global
routes and 1,022 on extracted routes), most of them on scan shift steps
between neighbouring flops. The flow's own final report reads the SPEF
once for both corners, so its hold figure is not sign-off's. The deck ran on
84 of the die's 420 windows.
