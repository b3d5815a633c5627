Calamander-AON hand-off
=======================

``aon_matcher`` is delivered as two routed revisions of one netlist. The
base revision meets the port budgets and the pin positions of the book
partition's present floorplan. The late-change revision is an I/O ECO of the
routed base database. It takes 625 ps on the event inputs and the leg
outputs and has the leg link 60 um further south, for the book partition's
next floorplan. That floorplan still awaits the top-level owner's approval,
so you get both revisions. Take the base revision until the new floorplan is
approved, and the late change from then on. Never mix the views of the two.

Both revisions have the same cells, placement, clock tree, outline and power
grid. The ECO changed no cell and rerouted the 130 leg nets. The netlist of
the late change is proved equal to the frozen base netlist, scan chains
included, and both are proved equal to the RTL. Each revision passed the
whole sign-off at its own budgets.

Building the views
------------------

The views are not committed. You build both revisions from a clean checkout
with::

   make signoff

This rebuilds the block from the RTL, signs off both revisions, runs the own
checks and ends with the views of both revisions. After a sign-off run,
``make handoff`` builds and checks only the views. Each revision's views lie
in a folder of its own, and every file name carries the revision:

===========  ====================================  ====================
Revision     Folder                                File name stem
===========  ====================================  ====================
Base         ``build/handoff/aon_matcher_base``    ``aon_matcher_base``
Late change  ``build/handoff/aon_matcher_eco``     ``aon_matcher_eco``
===========  ====================================  ====================

Views of each revision
----------------------

The table uses the base revision's names. The late change has the same
files with ``eco`` in place of ``base``.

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

The Liberty cell is ``aon_matcher`` in both revisions. Its libraries are
named ``aon_matcher_base_SS`` to ``aon_matcher_eco_FF``, so that a session
that reads two revisions at once stops on the duplicate cell. The kit has
one set of extraction rules, so the three SPEF files of a revision are the
same extraction.

``make signoff`` checks every folder against its revision's final DEF: the
abstract's pins and obstructions, the pin order, the netlist's ports, the
GDS stream, the SPEF, the constraints of both modes with their port budgets,
and each Liberty view's pins and arcs. The check fails when a view of one
revision is copied into the other's folder, because the pin positions or the
budgets differ.

Pins
----

Every link is on the west edge on M4, at a pitch of 0.48 um, in the pin
order of the interface specification (Pin order). The clock, reset and scan
pins are on the north edge on M5. Positions are the pin centres in um from
the die's south-west corner. The die is 141.966 um wide and 279.720 um high.

=====================================  =========================  ===================
Pins                                   Base                       Late change
=====================================  =========================  ===================
``ev_valid`` to ``ev_data[95]``        y 269.628 to 223.068       same
``ord_valid`` to ``ord_data[95]``      y 218.028 to 171.468       same
``leg_valid`` to ``leg_data[127]``     y 132.012 to 70.092        y 72.012 to 10.092
``clk``, ``rst_n``, ``scan_en``        x 53.724, 55.644, 57.564   same
``scan_in[0]`` to ``scan_in[7]``       x 59.484 to 72.924         same
``scan_out[0]`` to ``scan_out[7]``     x 74.844 to 88.284         same
=====================================  =========================  ===================

Port budgets
------------

============================  ========  ===========  =========================
Ports                         Base      Late change  Kind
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
a ``BUFx4`` driver on every input and 5 fF on every output. The period is
1.25 ns in functional mode and 10 ns in scan shift mode, with 35 ps of setup
and 8 ps of hold uncertainty. ``scan_en`` is held at 0 in functional mode and
at 1 in shift mode.

Clock and timing model
----------------------

The block's own tree drives every register and SRAM from the ``clk`` pin.
At the slow corner its insertion delay is about 311 ps on average, and the
registers at the link ports lie within 17.9 ps of that mean. The Liberty
views measure setup, hold and clock-to-output from the edge at the ``clk``
pin, so they include the tree inside the block. Your tree must allow for
that latency, which is why the views' input hold figures are large. The
views were written from the routed database and the sign-off extraction,
with the project's constraints less the port drivers, and in a session of
the router for each corner with that corner's libraries alone. They contain
no port driver or load of your top level.

The figures below are read from the views at zero clock slew and the
lightest load, as the worse edge.

==================================  ==========  ==========  ==========
Figure                              SS          TT          FF
==================================  ==========  ==========  ==========
Clock tree, latest register         346.4 ps    243.9 ps    186.7 ps
Clock tree, earliest register       276.8 ps    198.3 ps    153.7 ps
``leg_data`` clock to output,       502.1 ps    354.4 ps    267.7 ps
latest bit
Minimum period                      1,184.6 ps  916.2 ps    790.4 ps
==================================  ==========  ==========  ==========

Power
-----

The block's supply pins are its M8 straps, which run east to west every
21.6 um for each rail. Sign-off fed the grid only where your M9
straps are taken to cross them: one M9 strap for each rail every 43.2 um,
with VSS half a pitch from VDD. The chip's power plan must confirm that
pitch or a finer one. A coarser M9 grid raises the block's IR drop above the
1.62% of the worse rail that sign-off measured.

Estimates
---------

The SRAM macros have typical Liberty views only. The following figures rest
on them and are estimates:

* every timing path into or out of an SRAM, which the constraints derate by
  10% at every corner, in the views as in sign-off,
* the SRAMs' power, taken as 3 mW for each 256x128 and 1 mW for each
  256x32, and so their share of the block's power and of the IR drop.

Resets and links
----------------

The rules that the book partition and the top level must keep are in the
Calamander-AON integration notes. Links gives the valid/ready rules,
Fills and crossings gives the rule that ``leg_ready`` never waits for
``ev_ready`` or ``ord_ready``, and Reset of the block alone gives the
recovery after a reset of this block, in order. ``rst_n`` must stay low for
at least 4 cycles, and both ready outputs rise 256 to 264 cycles after it
rises (Calamander-AON specification, Reset).

What was not checked
--------------------

* The sign-off DRC deck samples the layout. It checked 84 of the 420
  windows of each revision, and the rest were not run.
* One mutant of the RTL survives the bench: it clears a bit of an internal
  job kind that no reachable state reads (``runs/mutants.rst``).
* Timing was signed off on the block alone. Flat timing with your top level
  was not run.
* The power feed pitch is an assumption, as given under Power.
* The ECO's timing repair step did not run in the delivered late change,
  because no port path missed at 625 ps. It was exercised only in a trial
  with forced margins.
* The routed design contains HB delay cells that the platform lists as
  not to be used. They pass DRC, LVS and every electrical check.
