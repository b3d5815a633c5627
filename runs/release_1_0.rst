Release 1.0
===========

Release 1.0 of ``aon_matcher`` is the design, flow and constraints of
commit ``0315b95``. The commits after it add only this record, the
clean-run record, the table of runs and the figures of the README and the
hand-off notes, and change no file that the build reads. From a fresh
clone of ``0315b95`` with an empty ``build/``, one run of::

   make signoff SIGNOFF_FLAGS=--release

rebuilt the block from the RTL and ended ``signoff-summary: both revisions
SIGNOFF PASS and every own check passed`` after 1,481 s
(``runs/clean_run.rst``). Both sign-off reports were release runs with no
pending item::

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Targets
-------

Every target of the specification is met in both revisions. The README's
table gives each target with its limit and the measured figure of this
run.

==================================  =================================  =========
Target                              Checked by                         State
==================================  =================================  =========
800 MHz at SS with 5% OCV, hold at  sign-off slack and corners         met
FF, 35 and 8 ps uncertainty
Scan shift at 100 MHz, both modes   sign-off slack, scan shift check   met
Full scan and clock gating          scan shift check (every flop on    met
                                    a chain), sign-off gatesim
Port budgets, 500 ps and 625 ps     sign-off slack, constrained and    met
                                    clocks
SLVT at most 35% of cells           cell report                        met, 8.2%
Near 2:1 rectangle, 53% starting    floorplan check, die-area goal     met
utilization
Buses on the west edge in pin       floorplan check, view check        met
order, clock, reset and scan north
Signals on M1 to M7                 floorplan check, sign-off routing  met
Static IR drop within 3% per rail   sign-off ir                        met, 1.62%
Event interval, judge interval,     bench figures                      met
first leg, status record edges
Late change: 625 ps, leg link 60    ECO sign-off with frozen table,    met
um south, clock tree frozen, at     floorplan check at 10 um
most 3% of cells changed
ECO equal to the frozen netlist     layout-against-layout proof        met
==================================  =================================  =========

Open items
----------

* SRAM paths, the SRAMs' power and their share of IR drop rest on the
  typical-only SRAM views and are estimates.
* The power feed assumes the chip's M9 straps every 43.2 um for each rail,
  which the chip's power plan must confirm.
* The sign-off DRC deck checks 84 of the die's 420 windows.
* Mutant 27 survives. It changes no output in any reachable state, and no
  proof decided it.
* The ECO's repair step ran only in a trial with forced margins.
* Flat timing with the top level was not run.

Hand-off files
--------------

``make signoff`` writes them into ``build/handoff``, one folder for each
revision, and checks each folder against its revision's final DEF and port
budgets. ``doc/handoff.rst`` describes them.

=================================  =================================
``aon_matcher_base/``              ``aon_matcher_eco/``
=================================  =================================
``aon_matcher_base.gds``           ``aon_matcher_eco.gds``
``aon_matcher_base.lef``           ``aon_matcher_eco.lef``
``aon_matcher_base.v``             ``aon_matcher_eco.v``
``aon_matcher_base_SS.spef``       ``aon_matcher_eco_SS.spef``
``aon_matcher_base_TT.spef``       ``aon_matcher_eco_TT.spef``
``aon_matcher_base_FF.spef``       ``aon_matcher_eco_FF.spef``
``aon_matcher_base_SS.lib``        ``aon_matcher_eco_SS.lib``
``aon_matcher_base_TT.lib``        ``aon_matcher_eco_TT.lib``
``aon_matcher_base_FF.lib``        ``aon_matcher_eco_FF.lib``
``aon_matcher_base_func.sdc``      ``aon_matcher_eco_func.sdc``
``aon_matcher_base_shift.sdc``     ``aon_matcher_eco_shift.sdc``
``aon_matcher_base_pins.txt``      ``aon_matcher_eco_pins.txt``
=================================  =================================
