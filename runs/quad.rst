The four-bank derivative
========================

The derivative ``aon_matcher_quad`` lays out the fix revisions' function at
800 MHz in the first chip's slot with four ``fakeram7_256x256`` depth banks
instead of eight ``fakeram_256x128`` (Calamander-AON specification,
Four-bank derivative). Its sources are the fix revisions' copy with the
patch ``quad/four_bank.patch``, and its outline, pins and feed points are
the base's. Two runs of the layout decided the build: the first showed a
port left on a gate and too many hold cells, and the second, with both
causes fixed, met every target.

.. image:: aon_matcher_quad_placed.png
   :width: 240

Synthesis
---------

The derivative's copy synthesizes to 36,484 cells and 5,321.8 um2, against
36,324 cells and 5,317.6 um2 for the fix copy (``make quad-synth``, proved
equal to its RTL). It has 7,284 registers instead of 7,412, since each
slice keeps one copy of the order's size and there are four slices instead
of eight. No proof relates the two netlists, because the depth state has
another shape. The bench on the fix cases gave the fix revisions' figures
(event interval 1.997, judge interval 1, first leg 8 cycles).

The first mutant check caught 28 of 30. Besides mutant 27, which every
revision keeps (``runs/mutants.rst``), bit 18 of a level's target in the
bank of levels 16 to 23 survived, since no fix case fills those levels with
sizes or depths of 2^18 or more. The derivative's basic run became
``basic_large``, which adds fills with high-bit depths and sizes at every
level to the basic case, and it caught 29 of 30. A copy of the sources with
that bit held low failed ``basic_large`` at record 176 (quantity
off by 2^18) and passed every other case.

First run: floorplan and placement
----------------------------------

The floorplan script sized the channels from the netlist by the base's
rule and reported them (``2_2_floorplan_macro.log``)::

   Macros: depth channel 44.118 um wide, pair span 110.646 um, hold allowance 97.0 um2 a macro
   Macros: channel of banks 0 and 1 from 62.410 to 106.542 um, slices 1792.8 um2, density 59.0% with hold buffers
   Macros: channel of banks 2 and 3 from 62.410 to 106.542 um, slices 1826.8 um2, density 60.0% with hold buffers
   Macros: walk channel 44.138 um wide, entry logic 49.1 um2, density 4.4% with hold buffers
   Macros: judge channel 11.040 um, judge 254.2 um2, density 20.8% under the pair span
   Macros: west column 27.000 um wide, 51.570 um in front of the narrow macros
   Outline: utilization 52.77%, aspect ratio 2.001

The slices came out about 10% larger than the plan's estimate, so the depth
channel is 44.1 um against 42 to 44 um and the west column 27.0 um against
27 to 29 um. Placed, the depth channels hold about 43% of their rows, the
walk channel 18% and the west column 14%, and 40,372 cells were placed
before the tree.

The worst path of each class was read with ``make classes
CLASSES_VARIANT=quad`` (``scripts/path_classes.tcl``) at the slow corner,
at placement with ideal clocks and after the tree with propagated clocks
and a fresh global route. The base's column is the routed base of release
1.4 read the same way after its tree.

==========================  ============  ============  ============
Path class                  Placed        Tree, global  Base, tree,
                                          route         global route
==========================  ============  ============  ============
Judge loop, slice 0         +215.1 ps     +149.3 ps     +99.5 to
Judge loop, slice 1         +227.7 ps     +170.2 ps     +159.8 ps
Judge loop, slice 2         +187.1 ps     +138.7 ps     (8 slices)
Judge loop, slice 3         +196.4 ps     +169.8 ps
Slice rows, any             +156.9 ps     +115.7 ps     +99.5 ps
Size copies to takes        +39.4 ps      +54.8 ps      +33.7 ps
Event update                +16.5 ps      +65.4 ps      +55.8 ps
Walk hop                    +550.0 ps     +557.1 ps     +522.0 ps
Leg record                  +50.9 ps      +114.0 ps     +50.2 ps
SRAM inputs                 +53.5 ps      +83.7 ps      +46.1 ps
SRAM outputs                +16.5 ps      +65.4 ps      +55.8 ps
Input ports                 +76.3 ps      +189.4 ps     +90.5 ps
Output ports                +103.6 ps     +310.5 ps     +317.1 ps
Worst path                  +16.5 ps      +52.7 ps      +33.7 ps
==========================  ============  ============  ============

Every class kept at least the base's slack after the tree. The judge loop
did not lose slack: the fire and gather nets now span one 44 um channel a
row, and the worst loop into a slice kept +139 ps. The size copy, which
now drives eight levels instead of four, kept +54.8 ps against the base's
+33.7 ps, so the 10 to 15 ps that the review of the plan allowed for it did
not show. The placed event update of +16.5 ps, from a macro output through
the adder and the fall compare of the next level, is the same logic as the
base's (+29.3 ps placed) and was repaired by the tree stage's setup repair
to +65.4 ps. Global routing ended with no overflow, and its first pass had
4,336 tracks of overflow against the base's 14,435.

.. image:: quad_congestion.png
   :width: 240

Pin access at the 144 nm pin edges
----------------------------------

The first layout that passed global routing was routed in detail and then
routed again from the same global routes with a marker report after every
iteration (``make quad-markers``, ``scripts/route_markers.py``). Both runs
gave the same counts. The router ended with no marker after five
iterations::

   Number of violations = 3459, 677, 240, 91, 47, 0

=========  =======  ====================  ======================  =================
Iteration  Markers  M2, vias, other       Within 1 um of a        1 to 5 um from a
                    layers                256x256 pin edge        256x256 pin edge
=========  =======  ====================  ======================  =================
1          677      601, 47, 29           2                       53
2          240      204, 33, 3            2                       13
3          91       68, 23, 0             2                       3
4          47       25, 21, 1             2                       2
=========  =======  ====================  ======================  =================

The markers lie in the standard-cell rows of the channels (M2 spacing to
the rails and cell pins), not at the pin edges. Two markers in each
iteration stood within 1 um of a 256x256 pin edge, as many as stood at the
256x128 and 256x32 edges, and all were gone by the fifth iteration. The
144 nm pin pitch therefore needed no pin-access blockage, wider halo or
routing reserve, and the channel width stayed as the base's rule gives it.

First run: sign-off and own checks
----------------------------------

The first layout's sign-off passed every check but two. Its setup slack
was +80.4 ps at the slow corner and its hold slack +12.8 ps at the fast
corner, with 41.1 mW at the workload and 6,426.5 um2 of cells. The own
checks failed the hold-repair target with 2,245 cells against 2,000.

* ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: ev_valid``. The flow buffers every port before global
  placement. Timing-driven global placement then rebuffered the nets of
  ``ev_valid`` and ``ev_data[4]`` and left their ports on an inverter, which
  the placement repair merged into an AND gate. The base keeps its port
  buffers through the same steps.
* ``record``: the derivative had no row in ``runs/signoff.csv`` yet.
* Hold-repair cells: the routed repair found 370 ends under the 10 ps
  margin and inserted 2,228 buffers. Replaying it on the routed database
  showed that the worst end stood at +12.1 ps after 922 buffers, and that
  the remaining 1,305 padded ends that already met the margin, 565 of them
  into the working rows of the depth slices, which met hold by 16 ps
  before the repair. The base's repair inserted 1,176 for 290 ends.

Second run
----------

Two changes, both in the derivative's settings and taken by the shared
scripts only where a layout sets them:

* The scan stitching step, which runs after global placement, puts a
  ``BUFx3`` back between any input port and its gates when the port reaches
  no register or clock gate, and keeps it from later repairs
  (``flow/port_buffers.tcl``, ``AON_PORT_BUFFER_CELL``). It buffered
  ``ev_valid`` and ``ev_data[4]`` again.
* The routed hold repair pads only the ends that miss the 10 ps margin
  (``AON_ROUTED_HOLD_MISSED_ONLY``). The margin itself stays at 10 ps, which
  covers the largest difference seen between the flow's extraction and
  sign-off at the fast corner. It inserted 276 buffers, and the worst end
  stood at +10.1 ps.

The second layout repeats exactly: the same run in another folder gave the
same final DEF.

The second layout's sign-off (``signoff run signoff/aon_matcher_quad.toml
--record``, which wrote the derivative's rows of ``runs/signoff.csv``)
passed all 29 checks with every goal met. Its own checks passed with 299
hold-repair cells.

===========================  ============  ============  ============
Figure                       Limit         First run     Second run
===========================  ============  ============  ============
Setup slack, SS              +50 ps (aim)  +80.4 ps      +84.0 ps
Hold slack, FF               0             +12.8 ps      +8.3 ps
Power at the workload        48 mW         41.1 mW       40.8 mW
Standard-cell area           6,700 um2     6,426.5 um2   6,283.2 um2
Hold-repair cells            2,000         2,245         299
Port registers from the      62.5 ps       6.6 ps        9.4 ps
mean clock arrival
IR drop, worst rail          3%            1.28%         1.28%
SLVT share of cells          35%           7.1%          10.2%
Standard cells as placed     about 50,000  42,912        40,991
Ports on a buffer            every one     ev_valid on   every one
                                           a gate
===========================  ============  ============  ============

The flow's extraction read the worst hold end at +10.1 ps, and sign-off
read +8.3 ps at the fast corner, a difference of 1.8 ps inside the 10 ps
margin. The hand-off views of the second layout passed their check, and
``make quad-outline`` found the abstract's size, origin and all 347 pins
(names, directions, uses, layers and rectangles) equal to the base's.
The same check on a copy of the derivative's abstract with ``ev_data[0]``
moved one M4 track north (0.48 um) printed ``FAIL  pin rectangles: 1 of 347
pins differ ['ev_data[0]']`` and ``check_outline: FAIL``, and exited 1.

The release 1.5 run rebuilt the second layout from a fresh clone to the
same final DEF and signed it off in release mode with the same figures
(``runs/release_1_5.rst``).
