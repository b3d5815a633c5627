Calamander-AON hand-off
=======================

``aon_matcher`` is delivered as nine routed layouts: four revisions for
the first chip's 800 MHz product, a grade and its late change for its
900 MHz product, a derivative for the second chip's 800 MHz product, and a
four-bank derivative and its late change for the first chip's cost-reduced
product. The integration notes give the one to take for each chip,
floorplan and product (Revisions and the largest add size). The base revision
meets the port budgets and the pin positions of the book partition's
present floorplan. The late-change revision (``eco``) is an I/O ECO of the
routed base database. It takes 625 ps on the event inputs and the leg
outputs and has the leg link 60 um further south, for the book partition's
next floorplan. That floorplan still awaits the top-level owner's approval.
The revisions ``fix`` and ``eco_fix`` are the same two layouts with one
functional change made in metal only: an add whose size is above 2^24 - 1
is rejected with ``BAD_SIZE``. Which one you take follows from the
floorplan and from whether the chip wants that change, as the integration
notes say (Revisions and the largest add size). Never mix the views of two
revisions.

The base and the late change have the same cells, placement, clock tree,
outline and power grid. The late change changed no cell and rerouted the
130 leg nets. Each fix revision has exactly the cells, placement and pins
of its start revision, two of the 45 groups of spare cells reconnected, and
five nets rerouted. The late change's netlist is proved equal to the base
netlist, scan chains included. Each fix revision's chains are proved equal
to its start revision's with ``scan_en`` high, and each revision is proved
equal to its own RTL. Each passed the whole sign-off at its own budgets.

The 900 MHz product takes the grade ``aon_matcher_fast``. It is a layout of
its own at a period of 1.111 ns in the same slot as ``base``: the same
outline, macros, pin positions, pin order and port budgets. It rejects an
add above 2^24 - 1 with ``BAD_SIZE`` exactly as ``fix`` does and behaves as
``fix`` at every port, cycle for cycle, but its cells, placement and clock
tree are its own. Its netlist is proved equal to the RTL of the fix
revisions, and it passed the whole sign-off at 1.111 ns. For the next
floorplan it takes ``aon_matcher_fast-eco``, the late change made on the
routed grade by the same script as ``eco``: the 625 ps budgets, the leg
link with ``leg_ready`` 60 um further south, and the outline and pins of
``eco``, at 1.111 ns. The repair swapped 23 of the leg link's port buffers
to SLVT in place and changed nothing else; the clock tree, the macros and
every other cell and pin are the grade's. Its netlist is proved equal to
the grade's, scan chains included, and to the RTL of the fix revisions.

The second chip's floorplan turns the partition's slot a quarter turn
clockwise, so the book partition abuts the block on the north. Its 800 MHz
product takes the derivative ``aon_matcher_wide``, a layout of its own at
1.25 ns in that slot, with an outline, macro placement, pins and power feed
of its own and the port budgets of ``base`` and ``fix``. It rejects an add
above 2^24 - 1 with ``BAD_SIZE`` exactly as ``fix`` does and behaves as
``fix`` at every port, cycle for cycle, but its cells, placement and clock
tree are its own. Its netlist is proved equal to the RTL of the fix
revisions, and it passed the whole sign-off at 1.25 ns. No late change
exists for it, and no 900 MHz grade exists for the turned slot yet.

The first chip's cost-reduced product takes the four-bank derivative
``aon_matcher_quad``, a layout of its own at 1.25 ns in the slot of
``base``. Its depth store is four ``fakeram7_256x256`` macros instead of
eight ``fakeram_256x128``, so it has eight macros instead of twelve, but its
outline, pin positions, pin layers, pin order, port budgets and power feed
are those of ``base``, and its abstract's outline and pins are checked equal
to the base's. It rejects an add above 2^24 - 1 with ``BAD_SIZE`` exactly as
``fix`` does and behaves as ``fix`` at every port, cycle for cycle, but its
cells, placement and clock tree are its own. Its netlist is proved equal to
its own RTL, which holds the depth in another shape than the fix RTL, and it
passed the whole sign-off at 1.25 ns. For the next floorplan it takes
``aon_matcher_quad-eco``, the late change made on the routed derivative by
the same script, with the outline, pins and budgets of ``eco``. The repair
resized five event input buffers to delay cells in place and changed
nothing else. Its netlist is proved equal to the derivative's, scan chains
included, and to the derivative's own RTL.

Building the views
------------------

The views are not committed. You build every revision from a clean checkout
with::

   make signoff

This rebuilds the block from the RTL, signs off the four revisions, the
900 MHz grade, both derivatives and the two new late changes, runs the own
checks and ends with the views of all nine. After a sign-off run, ``make
handoff`` builds and checks only the views, and ``make views-fast-eco`` or
any other ``views-`` target those of one layout alone. Each
revision's views lie in a folder of its own, and every file name carries
the revision:

=============  ========================================  ========================
Revision       Folder                                    File name stem
=============  ========================================  ========================
``base``       ``build/handoff/aon_matcher_base``        ``aon_matcher_base``
``eco``        ``build/handoff/aon_matcher_eco``         ``aon_matcher_eco``
``fix``        ``build/handoff/aon_matcher_fix``         ``aon_matcher_fix``
``eco_fix``    ``build/handoff/aon_matcher_eco_fix``     ``aon_matcher_eco_fix``
900 MHz grade  ``build/handoff/aon_matcher_fast``        ``aon_matcher_fast``
Derivative     ``build/handoff/aon_matcher_wide``        ``aon_matcher_wide``
Four banks     ``build/handoff/aon_matcher_quad``        ``aon_matcher_quad``
Grade, late    ``build/handoff/aon_matcher_fast_eco``    ``aon_matcher_fast_eco``
change
Four banks,    ``build/handoff/aon_matcher_quad_eco``    ``aon_matcher_quad_eco``
late change
=============  ========================================  ========================

Views of each revision
----------------------

The table uses the base revision's names. The other revisions have the
same files with their own name in place of ``base``.

=================================  ==========================================
File                               Content
=================================  ==========================================
``aon_matcher_base.gds``           Merged GDS of the routed layout, fill
                                   included
``aon_matcher_base.lef``           Abstract with every pin on its layer and
                                   obstructions on M1 to M8
``aon_matcher_base.v``             Routed netlist without taps, fill and
                                   decaps
``aon_matcher_base_SS.spef``       Parasitics, slow corner
``aon_matcher_base_TT.spef``       Parasitics, typical corner
``aon_matcher_base_FF.spef``       Parasitics, fast corner
``aon_matcher_base_SS.lib``        Liberty timing view, SS, 0.63 V, 100 C
``aon_matcher_base_TT.lib``        Liberty timing view, TT
``aon_matcher_base_FF.lib``        Liberty timing view, FF
``aon_matcher_base_func.sdc``      Functional mode constraints, resolved
``aon_matcher_base_shift.sdc``     Scan shift mode constraints, resolved
``aon_matcher_base_pins.txt``      Pin order with each pin's edge, layer and
                                   position
=================================  ==========================================

The Liberty cell is ``aon_matcher`` in every revision, and its libraries
are named by revision and corner, from ``aon_matcher_base_SS`` to
``aon_matcher_quad_FF``. The kit has one set of extraction rules, so the
three SPEF files of a revision hold the same extraction.

``make signoff`` checks every folder against its revision's final DEF: the
abstract's pins and obstructions, the pin order, the netlist's ports, the
GDS stream, the SPEF, the constraints of both modes with their port budgets,
and each Liberty view's pins and arcs, and the clock period of both modes'
constraints and of the timing views against the revision's own (1.111 ns
for the grade and its late change, 1.25 ns for the others). Held to the
base budgets, the late change's constraints failed the check on every event
input and leg output. Written at 1.25 ns, the views of the grade's late
change failed the period check (``runs/late_change.rst``).

Pins
----

Every link is on the west edge on M4, at a pitch of 0.48 um, in the pin
order of the interface specification (Pin order). The clock, reset and scan
pins are on the north edge on M5. Positions are the pin centres in um from
the die's south-west corner. The die is 141.966 um wide and 279.720 um high.

=====================================  =========================  ===================
Pins                                   ``base``, ``fix``, grade,  ``eco``, ``eco_fix``
                                       four banks                 and both new late
                                                                  changes
=====================================  =========================  ===================
``ev_valid`` to ``ev_data[95]``        y 269.628 to 223.068       same
``ord_valid`` to ``ord_data[95]``      y 218.028 to 171.468       same
``leg_valid`` to ``leg_data[127]``     y 132.012 to 70.092        y 72.012 to 10.092
``clk``, ``rst_n``, ``scan_en``        x 53.724, 55.644, 57.564   same
``scan_in[0]`` to ``scan_in[7]``       x 59.484 to 72.924         same
``scan_out[0]`` to ``scan_out[7]``     x 74.844 to 88.284         same
=====================================  =========================  ===================

In the derivative every link is on the north edge on M5, at a pitch of
0.48 um, in the order that the interface specification gives for it
(Pin order). The clock, reset and scan pins are on the east edge on M4, at
a pitch of 1.92 um. Its die is 279.720 um wide and 141.750 um high.

=====================================  ==========================
Pins                                   ``aon_matcher_wide``
=====================================  ==========================
``ev_valid`` to ``ev_data[95]``        x 269.628 to 223.068
``ord_valid`` to ``ord_data[95]``      x 217.548 to 170.988
``leg_valid`` to ``leg_data[127]``     x 165.468 to 103.548
``clk``, ``rst_n``, ``scan_en``        y 131.244, 129.324, 127.404
``scan_in[0]`` to ``scan_in[7]``       y 125.484 to 112.044
``scan_out[0]`` to ``scan_out[7]``     y 110.124 to 96.684
=====================================  ==========================

Port budgets
------------

============================  ========  ===========  =========================
Ports                         base,     eco,         Kind
                              fix       eco_fix,
                                        late
                                        changes
============================  ========  ===========  =========================
``ev_valid``, ``ev_data``     500 ps    625 ps       Input delay
``ord_valid``, ``ord_data``   500 ps    500 ps       Input delay
``leg_ready``                 500 ps    500 ps       Input delay
``leg_valid``, ``leg_data``   500 ps    625 ps       Output delay
``ev_ready``, ``ord_ready``   500 ps    500 ps       Output delay
Scan ports                    500 ps    500 ps       At 10 ns in shift mode
============================  ========  ===========  =========================

The budgets count from the mean arrival of ``clk`` at the block's
registers. In the resolved constraints they are written against the clock
pin of one register that lies nearest that mean, with a minimum delay of 0,
a ``BUFx4`` driver on every input and 5 fF on every output. The 900 MHz
grade and both derivatives have the budgets of ``base``, and the late
changes of the grade and of the four-bank derivative those of ``eco``. The
period is 1.25 ns in functional mode (1.111 ns in the grade and its late
change) and 10 ns in scan shift mode,
with 35 ps of setup and 8 ps of hold uncertainty. ``scan_en`` is held at 0
in functional mode and at 1 in shift mode.

Clock and timing model
----------------------

The block's own tree drives every register and SRAM from the ``clk`` pin.
The Liberty views measure setup, hold and clock-to-output from the edge at
the ``clk`` pin, so they include the tree inside the block. Your tree must
allow for that latency, which is why the views' input hold figures are
large. The views were written from the routed database and the sign-off
extraction, with the project's constraints less the port drivers, in a
session of the router for each corner with that corner's libraries alone.
They contain no port driver or load of your top level.

Every figure below comes from the release 1.7 run: the clock figures from
each revision's sign-off, the others from its views, read at zero clock
slew and the lightest load as the worse edge.

==================================  ==========  ==========  ==========
Figure, base revision               SS          TT          FF
==================================  ==========  ==========  ==========
Mean clock arrival at the           316.0 ps    230.7 ps    182.1 ps
registers
``leg_valid`` clock to output       474.3 ps    338.9 ps    261.4 ps
``leg_data[0]`` clock to output     514.6 ps    364.2 ps    276.6 ps
``ev_data[0]`` setup, hold          -118.1,     -92.4,      -76.4,
                                    208.1 ps    157.2 ps    127.3 ps
Minimum period                      1,181.8 ps  918.9 ps    783.6 ps
==================================  ==========  ==========  ==========

The registers at the ports lie at most 6.9 ps from the mean arrival.
The late change has the same clock figures within 0.1 ps, and its leg
outputs are later, because their wires run 60 um further: ``leg_valid``
gives 501.5, 358.5 and 277.1 ps, and ``leg_data[0]`` 538.2, 380.7 and
289.4 ps at SS, TT and FF. The fix revisions change no port path, so each
has its start revision's port figures within 0.1 ps.

The 900 MHz grade has a tree of its own.

==================================  ==========  ==========  ==========
Figure, 900 MHz grade               SS          TT          FF
==================================  ==========  ==========  ==========
Mean clock arrival at the           327.2 ps    237.9 ps    186.9 ps
registers
``leg_valid`` clock to output       520.9 ps    366.1 ps    278.3 ps
``leg_data[0]`` clock to output     549.3 ps    381.9 ps    287.4 ps
``ev_data[0]`` setup, hold          -96.6,      -91.7,      -82.4,
                                    197.5 ps    157.0 ps    135.0 ps
Minimum period                      1,044.1 ps  820.0 ps    716.9 ps
==================================  ==========  ==========  ==========

Its registers at the ports lie at most 8.8 ps from the mean arrival.

The derivative has a tree of its own, rooted at the east edge.

==================================  ==========  ==========  ==========
Figure, derivative                  SS          TT          FF
==================================  ==========  ==========  ==========
Mean clock arrival at the           321.3 ps    229.5 ps    177.5 ps
registers
``leg_valid`` clock to output       502.1 ps    347.7 ps    259.7 ps
``leg_data[0]`` clock to output     482.6 ps    333.7 ps    248.9 ps
``ev_data[0]`` setup, hold          -98.8,      -81.8,      -69.8,
                                    223.2 ps    159.0 ps    125.5 ps
Minimum period                      1,232.3 ps  908.0 ps    780.2 ps
==================================  ==========  ==========  ==========

Its registers at the ports lie at most 8.9 ps from the mean arrival.

The four-bank derivative has a tree of its own in the base's outline.

==================================  ==========  ==========  ==========
Figure, four banks                  SS          TT          FF
==================================  ==========  ==========  ==========
Mean clock arrival at the           333.5 ps    241.1 ps    188.6 ps
registers
``leg_valid`` clock to output       471.6 ps    336.1 ps    258.7 ps
``leg_data[0]`` clock to output     593.6 ps    417.7 ps    318.0 ps
``ev_data[0]`` setup, hold          -168.7,     -127.5,     -102.4,
                                    252.9 ps    186.8 ps    150.3 ps
Minimum period                      1,164.9 ps  907.8 ps    786.8 ps
==================================  ==========  ==========  ==========

Its registers at the ports lie at most 7.6 ps from the mean arrival.

The late changes of the grade and of the four-bank derivative keep their
start's tree and registers. The
setup and hold of ``ev_data[0]`` and the minimum period are their start's
within 0.1 ps. Their leg outputs are later, because their wires run 60 um
further.

==================================  ==========  ==========  ==========
Figure, grade's late change         SS          TT          FF
==================================  ==========  ==========  ==========
Mean clock arrival at the           327.2 ps    237.9 ps    186.9 ps
registers
``leg_valid`` clock to output       538.1 ps    379.2 ps    288.5 ps
``leg_data[0]`` clock to output     566.4 ps    395.3 ps    297.4 ps
Registers at the ports from the     8.7 ps      .           .
mean arrival
==================================  ==========  ==========  ==========

==================================  ==========  ==========  ==========
Figure, four banks' late change     SS          TT          FF
==================================  ==========  ==========  ==========
Mean clock arrival at the           333.6 ps    241.2 ps    188.6 ps
registers
``leg_valid`` clock to output       499.8 ps    356.5 ps    273.8 ps
``leg_data[0]`` clock to output     614.5 ps    432.6 ps    329.7 ps
Registers at the ports from the     7.1 ps      .           .
mean arrival
==================================  ==========  ==========  ==========

Changes from release 1.6
------------------------

Release 1.7 mends four defects of the RTL (``runs/rtl_mends.rst``), so every
one of the nine layouts is new. Each is built by the same flow and scripts
as in release 1.6, and the late changes and the fix revisions' size change
are made by the same scripts on the new routed databases. Their pins,
outlines and port budgets are unchanged. At the ports, ``ev_ready`` and
``ord_ready`` are now each the AND of a register and the synchronized
reset, and both are low on every edge on which the reset acts
(``doc/interface.rst``, Ports). The views of release 1.6 must not be mixed
with this release's netlists.

Changes from release 1.5
------------------------

Release 1.6 adds ``aon_matcher_fast-eco`` and ``aon_matcher_quad-eco``, the
late change on the 900 MHz grade and on the four-bank derivative, and
changes none of the seven layouts of release 1.5. Their final DEFs are the
same files as in release 1.5, which ``make release-defs`` checks by their
SHA-256 sums in ``runs/release_1_5.sha256`` before any sign-off, and so are
their figures (``runs/release_1_6.rst``). The views check now also holds
every revision's views to its period.

Changes from release 1.4
------------------------

Release 1.5 adds the four-bank derivative ``aon_matcher_quad`` for the
first chip's cost-reduced product and changes none of the six layouts of
release 1.4. Their final DEFs are the same files as in release 1.4, which
``make release-defs`` checks by their SHA-256 sums before any sign-off, and
so are their figures (``runs/release_1_5.rst``).

Changes from release 1.3
------------------------

Release 1.4 adds the derivative ``aon_matcher_wide`` for the second chip
and changes none of the five layouts of release 1.3. The final DEFs of the
four 800 MHz revisions and the 900 MHz grade are the same files as in
release 1.3, which ``make release-defs`` checks by their SHA-256 sums
before any sign-off, and so are their figures. The views of the five are
written as before: in the release 1.4 run their LEF, netlist, pin order,
constraints and Liberty views were the same files as release 1.3's, and
each SPEF differed only in its date line (``runs/release_1_4.rst``).

Changes from release 1.2
------------------------

Release 1.3 adds the 900 MHz grade and changes none of the four 800 MHz
revisions: their final DEFs are the same files as in release 1.2, and so
are their figures. The views of the four are written as before, and the
resolved constraints give the same values.

Changes from release 1.1
------------------------

Release 1.2 has the same ports, pins, outline, power grid, port budgets and
file names as release 1.1, and adds the two fix revisions. The base and the
late change have the same function at the ports as before. You replace
every view of a revision at once.

* The base layers carry 45 groups of spare cells (540 cells, 59.7 um2). Their
  flops are scan flops in the chains, so every chain is longer by the spare
  flops near it, and scan patterns must be generated again from the new
  netlist.
* The clock reaches the registers 18.7 ps later at SS (323.9 against
  305.2 ps), 13.9 ps later at TT and 11.4 ps later at FF. The tree now also
  reaches the spare flops in the channels and is built from buffers alone
  (``runs/spares.rst``). Your tree must balance against the new Liberty
  views.
* Clock to output is 16.9 ps later on ``leg_valid`` and 3.5 ps later on
  ``leg_data[0]`` at SS, and input hold on ``ev_data[0]`` is 4.1 ps larger.
  Read every figure from the new views.

Power
-----

The base revision takes 43.5 mW at the workload, of which 32 mW is the twelve
macros' own figure from the specification (Power). The 900 MHz grade takes
48.6 mW, with the macros' figures scaled by 9/8 to 36 mW. The block's supply pins
are its M8 straps, which run east to west every 21.6 um for each rail. Sign-off fed the grid only where your M9
straps are taken to cross them: one M9 strap for each rail every 43.2 um,
with VSS half a pitch from VDD. The chip's power plan must confirm that
pitch or a finer one. A coarser M9 grid raises the block's IR drop above the
1.11% of the worse rail that sign-off measured (1.25% in the 900 MHz grade).

The derivative's feed is its own, because its outline and straps differ
from those of ``base``. Its M8 straps also run east to west every 21.6 um
for each rail, and sign-off fed them where the second chip's M9 straps, at
the same pitch and offset, would cross them, at 49 points on VDD and 42 on
VSS. A coarser M9 grid raises its IR drop above the 1.04% of the worse rail
that sign-off measured.

The four-bank derivative has the base's outline, straps and feed points.
Each of its 256x256 macros is taken as 6 mW, so its eight macros draw
32 mW as the base's twelve do, and sign-off measured 1.28% on the worse
rail with the same feed.

Estimates
---------

The SRAM macros have typical Liberty views only. The following figures rest
on them and are estimates:

* every timing path into or out of an SRAM, which the constraints derate by
  10% at every corner, in the views as in sign-off,
* the SRAMs' power, taken as 6 mW for each 256x256, 3 mW for each 256x128
  and 1 mW for each 256x32, and so their share of the block's power and of
  the IR drop,
* the power that gating the SRAM clocks saves, since the views charge
  clock-pin power on every edge whatever ``ce_in`` is.

Resets and links
----------------

The rules that the book partition and the top level must keep are in the
Calamander-AON integration notes. Links gives the valid/ready rules,
Fills and crossings gives the rule that ``leg_ready`` never waits for
``ev_ready`` or ``ord_ready``, and Reset of the block alone gives the
recovery after a reset of this block, in order. ``rst_n`` must stay low for
at least 4 cycles. Both ready outputs are low from the third rising edge
after it falls until the sweep ends, and first high on one of the 256th to
264th rising edges after it rises (Calamander-AON specification, Reset).

What was not checked
--------------------

* The sign-off DRC deck samples the layout. It checked 84 of the 420
  windows of each revision, and the rest were not run. In those windows
  the markers of 14 rules that stock blocks also break were not judged:
  71,001 in ``base`` and ``fix``, 71,032 in ``eco`` and ``eco_fix``,
  70,473 and 70,502 in the grade and its late change, 68,905 in the turned
  slot, and 72,618 and 72,637 in the four-bank derivative and its late
  change.
* One mutant of the RTL survives the bench: it clears a bit of an internal
  job kind that no reachable state reads (``runs/mutants.rst``).
* A macro that is not clocked keeps its read data, where its model makes
  the data unknown, so the bench can no longer show a read of stale data.
  The RTL was traced by hand (Calamander-AON design review, R18).
* Timing was signed off on the block alone. Flat timing with your top level
  was not run, in either chip.
* The four-bank derivative is not proved equal to the fix revisions, since
  its memories hold the state in another shape. Its bench on the fix cases,
  coverage, mutants and a fault on the size compare stand for it.
* The power feed pitch is an assumption, as given under Power.
* The late change repairs the slew and load of its moved port nets on every
  run, and its timing only where a port path misses the flow's margins. In
  all three late changes neither changed a cell.
* The routed design contains HB delay cells that the platform lists as
  not to be used. They pass DRC, LVS and every electrical check.

Rebuilding an earlier release
-----------------------------

Each release is one commit, which you rebuild with ``git checkout`` of the
commit and the same ``make signoff SIGNOFF_FLAGS=--release`` from an empty
``build/``:

=======  ===========  ============================================
Release  Commit       Record
=======  ===========  ============================================
1.6      ``634e30d``  ``runs/release_1_6.rst``, nine final DEFs in
                      ``runs/release_1_6.sha256``
1.5      ``1686531``  ``runs/release_1_5.rst``, seven final DEFs in
                      ``runs/release_1_5.sha256``
1.4      ``e3e95e4``  ``runs/release_1_4.rst``, six final DEFs in
                      ``runs/release_1_4.sha256``
1.3      ``d726e04``  ``runs/release_1_3.rst``, five final DEFs in
                      ``runs/release_1_3.sha256``
1.2      ``7908529``  ``runs/release_1_2.rst``, four final DEFs in
                      ``runs/release_1_2.sha256``
1.1      ``908c897``  ``runs/release_1_1.rst``
1.0      ``0315b95``  ``runs/release_1_0.rst``
=======  ===========  ============================================

The lock now also holds limits that older commits lack, so copy the
missing ``signoff/*.limits.toml`` files into the checkout first (the
four-bank derivative's for release 1.4, and the turned slot's too for
older ones), or the lock check of every configuration fails. The lock's
bench now holds both ready outputs low from the third edge after ``rst_n``
falls, which no RTL before release 1.7 meets, so the lock and bench checks
of an earlier release fail against the present lock.
