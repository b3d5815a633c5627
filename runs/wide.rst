The block in the turned slot
============================

The derivative ``aon_matcher_wide`` lays out the fix revisions' function at
800 MHz in the chip's second floorplan, where the slot is turned a quarter
turn clockwise and the book partition abuts the block on the north. It
takes the fix revisions' synthesized netlist at 1.25 ns, a core of
275.40 x 137.43 um, one macro row on the south edge and the links on the
north edge (Calamander-AON specification, Turned slot). The first run met
every target, so no netlist change, floorplan change or useful skew
followed.

.. image:: aon_matcher_wide_placed.png
   :width: 480

First run: floorplan and placement
----------------------------------

The floorplan script sized the channels from the netlist by the base's
rule and reported them (``2_2_floorplan_macro.log``)::

   Macros: slice channel 23.976 um wide, hold allowance 50.3 um2 a macro
   Macros: channel of banks 0 and 1 from 236.824 to 260.820 um, slices 865.1 um2, density 57.5% with hold buffers
   Macros: channel of banks 2 and 3 from 179.314 to 203.310 um, slices 893.3 um2, density 59.2% with hold buffers
   Macros: channel of banks 4 and 5 from 121.804 to 145.800 um, slices 884.1 um2, density 58.7% with hold buffers
   Macros: channel of banks 6 and 7 from 64.294 to 88.290 um, slices 904.4 um2, density 59.9% with hold buffers
   Macros: walk channel 11.900 um wide
   Macros: narrow channel 5.724 um wide, logic 43.4 um2 with hold allowance, density 59.9%
   Macros: logic band 53.430 um high, passage under the narrow pair 11.040 um

The walk channel came out 0.3 um wider than the plan's estimate, since the
site grid leaves the backs of the pairs 74 nm apart rather than 72. The
pins took 165.5 um of the north edge, from x = 269.6 um (``ev_valid``) to
103.5 um (the last leg bit), and the 19 clock, reset and scan pins stand
between y = 96.7 and 131.2 um on the east edge, beside the band.

The worst path of each class was read with ``make classes`` on each stage
(``scripts/path_classes.tcl``), at the slow corner. At placement the clocks
are ideal and the wires estimated from placement. After the tree the clocks
are propagated and the wires estimated from a fresh global route. The
judge loop of a slice is the worst path into its rows and row gates from
the other slices' rows, which can only pass through the judge's gather and
fire. The base's column is the routed base of release 1.3 read the same
way after its tree.

==========================  ============  ============  ============
Path class                  Placed        Tree, global  Base, tree,
                                          route         global route
==========================  ============  ============  ============
Judge loop, slice 0         +212.3 ps     +176.9 ps     +131.4 ps
Judge loop, slice 1         +207.2 ps     +152.0 ps     +159.8 ps
Judge loop, slice 2         +201.3 ps     +150.0 ps     +135.5 ps
Judge loop, slice 3         +227.0 ps     +164.7 ps     +130.3 ps
Judge loop, slice 4         +239.3 ps     +168.4 ps     +129.7 ps
Judge loop, slice 5         +195.1 ps     +180.1 ps     +153.6 ps
Judge loop, slice 6         +191.0 ps     +170.8 ps     +117.6 ps
Judge loop, slice 7         +191.0 ps     +170.0 ps     +99.5 ps
Slice rows to rows, any     +78.4 ps      +77.2 ps      +99.5 ps
Event update                +79.2 ps      +79.7 ps      +55.8 ps
Walk hop                    +632.9 ps     +632.2 ps     +522.0 ps
Leg record                  +91.6 ps      +55.4 ps      +50.2 ps
SRAM inputs                 +119.5 ps     +101.1 ps     +46.1 ps
SRAM outputs                +79.2 ps      +79.7 ps      +55.8 ps
Input ports                 +222.8 ps     +144.0 ps     +90.5 ps
Output ports                +364.5 ps     +377.0 ps     +317.1 ps
Worst path                  +65.9 ps      +52.8 ps      +33.7 ps
==========================  ============  ============  ============

The outer slices did not lose the 55 ps that the review of the plan
expected (Calamander-AON design review, W2). Their judge loops kept
150 to 177 ps after the tree, as much as the inner slices, and more than
the base's 99.5 to 159.8 ps. The judge's registers were placed in the band
at about x = 101 um, west of the depth span's middle, and the longest of
these paths, into slice 0, runs 167 um east from a row of slice 6. The
worst path from row to row in this layout stays inside one slice, through
the deduction and the fit, and does not cross the judge. The estimate of
the review assumed the base's fire fan-out over two rows of 84 um stretched
over 225 um. Here the gather and fire logic has the whole band above the
row, where the base has an 11 um channel between its two depth rows, and
the paths through it kept their slack. The grade's netlist and a speed
patch, the plan's fallbacks, were therefore not needed.

Placement gave 41,007 cells, 10.2% of them SLVT, and no open endpoint. The
spare cells came in 44 groups, the farthest free point 19.8 um from one.
The scan chains hold 932 flops each.

Clock tree and global route
---------------------------

The SRAM branches split along the row every 60 um (``AON_SRAM_BRANCH_SPAN_UM``),
so five branches drive the twelve macros, each from its own tap::

   Clock tree: branch 0 drives u_list_mgr.u_entry_lo.u_macro, u_list_mgr.u_entry_hi.u_macro, g_bank\[6\].u_slice.u_sram.u_macro from clknet_1_0__f_clk, 148.2 um away, through 2 delay buffers, -1.7 ps from the mean
   Clock tree: branch 1 drives g_bank\[7\].u_slice.u_sram.u_macro, g_bank\[4\].u_slice.u_sram.u_macro, g_bank\[5\].u_slice.u_sram.u_macro from clknet_2_0__f_clk, 77.1 um away, through 1 delay buffers, -4.7 ps from the mean
   Clock tree: branch 2 drives g_bank\[2\].u_slice.u_sram.u_macro, g_bank\[3\].u_slice.u_sram.u_macro, g_bank\[0\].u_slice.u_sram.u_macro from clknet_2_0__f_clk, 25.3 um away, through 2 delay buffers, +4.5 ps from the mean
   Clock tree: branch 3 drives g_bank\[1\].u_slice.u_sram.u_macro from clknet_2_1__f_clk, 23.2 um away, through 3 delay buffers, -0.8 ps from the mean
   Clock tree: branch 4 drives u_list_mgr.u_htc.u_macro, u_list_mgr.u_free.u_macro from clknet_1_0__f_clk, 185.7 um away, through 2 delay buffers, -2.0 ps from the mean
   Clock tree: slow corner, mean register arrival 359.4 ps, SRAMs up to -5.8 ps from it

The tree enters from the east edge and spans 275 um, so the mean arrival
at the registers is 359.4 ps at the slow corner, against 323.9 ps in the
base. Setup repair after the tree took the worst slack from -50.5 to
+68.4 ps. Global routing had no overflow on any layer, with worst setup
slack +52.8 ps and worst hold slack -55.9 ps, the hold being repaired on
the extracted routes. The congestion map after the tree shows the demand
in the band over the channels' mouths and none over capacity:

.. image:: wide_congestion.png
   :width: 480

Detailed routing
----------------

Since the global route met the +50 ps aim with no overflow, the layout was
routed in detail. The repair on the extracted routes took hold from
-52.9 to +13.0 ps, with setup at +78.0 ps before and after.

.. image:: aon_matcher_wide_routed.png
   :width: 480

Sign-off
--------

The first ``make signoff-wide`` passed every check but the record, which
has no row before a run with ``--record``::

   SIGNOFF FAIL aon_matcher_wide (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

``make wide-checks`` passed on the same layout: the floorplan and scan check
with every item of the turned outline, the shift of all eight chains, the
four-state check of the routed netlist, the cell report and the proof of
the routed netlist against the fix revisions' RTL.

==================================  ============  ============  ============
Figure                              Limit         Turned slot   Release 1.3
                                                                ``fix``
==================================  ============  ============  ============
Setup slack, SS                     +50 ps (aim)  +82.0 ps      +74.8 ps
Hold slack, FF                      0             +12.8 ps      +12.8 ps
Power at the workload               48 mW         43.5 mW       43.5 mW
Standard-cell area                  6,700 um2     6,405.8 um2   6,445.5 um2
Hold-repair cells                   2,000         1,372         1,185
Port registers from the mean        62.5 ps       13.8 ps       23.0 ps
Mean clock arrival, SS              .             343.4 ps      323.9 ps
IR drop, worst rail                 3%            1.04%         1.11%
Die area                            39,711 um2    39,650.3 um2  39,710.7 um2
Utilization by the netlist          53%           53.01%        52.93%
Core aspect ratio                   2:1           2.004         2.001
SLVT share of cells                 35%           11.1%         11.2%
Spare cells, reach                  25 um         528, 20.6 um  540, 21.1 um
Standard cells as placed            about 50,000  42,670        43,005
Event, judge interval, first leg    2.0, 1.0, 8   1.997, 1, 8   1.997, 1, 8
Mutants caught, all and control     85%, 70%      29 of 30,     29 of 30,
                                                  20 of 20      20 of 20
Line and branch coverage            90%           99.5%, 99.5%  99.5%, 99.5%
Router markers, DRC markers judged  0             0, 0          0, 0
==================================  ============  ============  ============

The fault that inverts the size patch's new compare was caught by the
bench. The DRC deck checked the same sample of windows as in the other
revisions, and the 69,557 markers of rules that stock blocks also break
were not judged.

The hand-off views were written and checked with ``make views-wide`` after
the recorded sign-off (``check_views: PASS``). In this working copy the
first attempt rebuilt the base layout up to its routes and ran the
derivative's final step again, because the views' rules take the
derivative's DEF as ``FINAL_DEF``, whose rule depends on the base's routed
database, and that database was older than the changed clock tree script.
The derivative's DEF and GDS came out with the SHA-256 sums that the
sign-off had read, and the views then passed. A clean run builds the base
first, so it does not meet this.

The release run of commit ``a4deaad`` rebuilt the derivative from a fresh
clone to the same final DEF, SHA-256
``4116161836d6c3f83fe41d02990e53b7a79be5e9de9d81e5d0d1228e4f8644ca``, and
its resumed end signed it off in release mode with 30 checks passed
(``runs/clean_run.rst``).

The release 1.4 run of commit ``e3e95e4``, one ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone, rebuilt the derivative to the
same final DEF and signed it off in release mode with 30 checks passed,
goals 6 of 6 and record 20 of 20 (``runs/release_1_4.rst``).
