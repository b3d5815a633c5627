The 900 MHz grade
=================

The grade ``aon_matcher_fast`` is the block closed at a period of 1.111 ns
in the same corner, margins, outline and pin positions as the 800 MHz base.
It is built from the released RTL and model with the size patch of the fix
revisions, synthesized at its own period, and laid out by the base's flow
with the period as the only changed setting. The runs below decided that no
speed patch, floorplan change or useful skew is needed.

First run at 1.111 ns
---------------------

Two netlists were placed and routed globally at 1.111 ns with the same
flow. The first is the fix revisions' netlist, synthesized at 1.25 ns, which
shows where release 1.2's logic stands at the faster clock. The second is
the grade's own netlist, synthesized from the same sources at 1.111 ns.
Each placed slack is after the placement repair, with ideal clocks, from
the flow's report of the named path classes (``3_place_paths.rpt``).

==================  ===================  ===================
Path class          1.25 ns netlist      1.111 ns netlist
==================  ===================  ===================
Event update        -60.0 ps             -25.8 ps
Leg record          -39.8 ps             -8.7 ps
Judge loop          +23.3 ps             +48.3 ps
Walk hop            +408.6 ps            +316.9 ps
Input ports         +249.2 ps            +287.7 ps
Output ports        +261.2 ps            +235.2 ps
Worst path          -64.6 ps             -38.4 ps
Global route, WNS   +26.0 ps             +49.6 ps
Placed SLVT share   15.2%                10.2%
Placed cells        41,705               41,544
==================  ===================  ===================

The worst placed path of both netlists is the event update into a slice's
``next_fall_q``. It starts at a sequencer ``write_op`` register and runs
through the 32-bit add and the fall flag's chain. The 1.25 ns netlist
missed by about what the plan foresaw for the event update (-58 ps) and
the leg record (-41 ps). The judge loop was better than the plan's -64 ps,
because the placement repair upsized it.

Synthesis at 1.111 ns restructured the same logic. Its estimate met the
clock with 0 ps to spare (``FLOW-040``), against 1 ps at 1.25 ns, and the
standard cells grew from 5,317.6 to 5,400.8 um2 (``make cells``). The
synthesized netlist fills 53.15% of the core, inside the floorplan check's
half point. The remaining placed misses are 39 ps at most and lie on paths
that the clock tree repair fixed, so the placed reports gave no path that
synthesis could not reach, and no speed patch is applied.

A speed patch was still tried in synthesis alone, to see what it would
give. With the four signed fall compares of each slice written as 32-bit
parallel-prefix compares, the grade's netlist was proved equal to the
size-patched RTL and passed the bench, but ``next_fall_q`` arrived at the
same time (1,131.0 ps by the synthesis estimate), because synthesis made
the add ahead of the compare slower and took the time back as area. With
the deduction subtract and the fit compare in prefix form too, the judge
loop's estimate fell from -52.7 to -98.4 ps and the standard cells grew to
5,639.8 um2, which would fail the floorplan check's half point. Neither
version was placed.

=====================  =========  ========  =========  ==========================
Stage, grade netlist   WNS (ps)   TNS (ps)  Hold (ps)  Note
=====================  =========  ========  =========  ==========================
Placement              -38.4      -260.5    .          ideal clocks
Clock tree, repaired   +68.2      0         -48.1      setup repaired to 45 ps
Global route           +49.6      0         -63.0      0 overflow
Routed, extracted      +72.9      0         +12.6      hold repaired here
=====================  =========  ========  =========  ==========================

Global routing ended without overflow at 16.6% use. Its tightest spot, at
(90.1, 175.6) um, reached 119% of what detailed routing can fill, and 0.5%
of the die lay above 100%, against 121% and 2.5% on the 800 MHz base. The
congestion map (``fast_congestion.png``) shows the most use in the channels
between the macro columns. It comes from
a global route of the clock tree stage's DEF in OpenROAD, with the flow's
layers and capacity, so its figures differ slightly from the flow's own.
The macros are drawn red because their blockages leave no capacity below
them. The placed picture (``aon_matcher_fast_placed.png``) looks like the
base's, since floorplan, macros and pins are the same.

.. image:: fast_congestion.png
   :width: 200

.. image:: aon_matcher_fast_placed.png
   :width: 200

The clock tree
--------------

Release 1.2 closed at +74.8 ps, against +91.8 ps in release 1.1, and its
new clock tree was suspected. Both routed bases were timed again with the
same extraction at the slow corner (the 1.2 parasitics came out equal to
its sign-off run's). The worst path changed class, from an event update in
1.1 to a judge loop in 1.2, and the worst paths compare as follows.

==============================  =======  =======  ================
Term                            1.1      1.2      Change in slack
==============================  =======  =======  ================
Data path                       1067.2   1062.7   +4.5
Skew, capture less launch       -51.9    -64.4    -12.5
Common path credit              13.3     13.1     -0.2
Endpoint setup time             17.4     26.3     -8.9
Slack                           +91.8    +74.8    -17.0
==============================  =======  =======  ================

On the register pair that limits release 1.2 (bank 6 ``size[0]`` to
``take_q[31]`` of its second snapshot), the tree costs 16.9 ps and the data
path 36.4 ps. The 1.2 tree parts a slice's entry and snapshot clock gates at
its second buffer (98.2 ps), where the 1.1 tree parted them at the third
(153.7 ps), so the common path credit fell from 20.7 to 13.1 ps. Its upper
levels are narrower (2, 8 and 19 buffers at levels 3 to 5, against 4, 24
and 91), and most gated registers sit behind seven buffers and the gate,
against six, which moved the mean arrival from 305.2 to 323.9 ps. The data
path has the same 30 stages and the same wire delay on that pair, so its
36.4 ps is in cell sizes and loads after placement with the spares. Over
46 pairs timed in both releases the data path took 14.1 ps on average and
the tree 3.6 ps. The setup margin of the repairs is 45 ps, so slack above
it is not held from one layout to the next.

The grade keeps the 1.2 tree settings. Its sign-off setup slack is
+82.3 ps, so the tree needs no change at 1.111 ns, and the trace gives no
pair of paths that useful skew should serve.

Sign-off
--------

``make signoff-fast SIGNOFF_FLAGS=--record`` on the routed grade ended::

   SIGNOFF PASS aon_matcher_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==================================  ============  ============  ============
Figure                              Limit         Grade         1.2 base
==================================  ============  ============  ============
Period                              1.111 ns      1.111 ns      1.25 ns
Setup slack, SS                     +50 ps (aim)  +82.3 ps      +74.8 ps
Hold slack, FF                      0             +11.5 ps      +12.8 ps
Power at the workload               54 mW         48.6 mW       43.5 mW
Standard-cell area                  6,800 um2     6,482.6 um2   6,445.5 um2
Port registers from the mean        55.5 ps       9.0 ps        23.0 ps
Mean clock arrival, SS              .             338.3 ps      323.9 ps
IR drop, worst rail                 3%            1.25%         1.11%
Reset input bound                   .             611 ps        750 ps
Standard cells as placed            .             43,263        43,005
Synthesized cells                   .             37,280        36,288
Event, judge interval, first leg    2.0, 1.0, 8   1.997, 1, 8   1.997, 1, 8
Mutants caught, all and control     85%, 70%      29 of 30,     29 of 30,
                                                  20 of 20      20 of 20
==================================  ============  ============  ============

The power goal scales release 1.1's 48 mW by 9/8 at the same energy per
cycle. The workload took 2,310 nJ at 1.111 ns against 2,322 nJ at 1.25 ns.
The figures of paths through an SRAM, and the macros' share of power and IR
drop, rest on the typical-only SRAM views and are estimates.
