Release 1.1
===========

Release 1.1 of ``aon_matcher`` is the design, flow and constraints of
commit ``908c897``. It recovers power and area from release 1.0 (commit
``0315b95``): each SRAM's clock is gated in its wrapper, each macro row is
clocked from a branch of the tree, the scan chains are stitched again by
clock leaf once the tree is built, and hold is repaired once, on the
extracted routes. ``runs/recovery.rst`` gives the causes, the fixes and the
runs that decided them. The commits after ``908c897`` add only records and
documents and change no file that the build reads.

From a fresh clone of ``908c897`` with an empty ``build/``, one run of::

   make signoff SIGNOFF_FLAGS=--release

rebuilt the block from the RTL and ended ``signoff-summary: both revisions
SIGNOFF PASS and every own check passed`` (``runs/clean_run.rst``). Both
sign-off reports were release runs with no pending item, six goals of six
and the record of 20 figures met::

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's own record is ``runs/release_1_0.rst``. You rebuild release
1.0 from its own commit in the same way::

   git checkout 0315b95
   make signoff SIGNOFF_FLAGS=--release

Figures
-------

Each figure is the base revision's, from the release run of each release.
The late change has the same figures except where the README says
otherwise.

==================================  ============  ============  ===========
Figure                              Limit         Release 1.1   Release 1.0
==================================  ============  ============  ===========
Power at the workload               48 mW         43.4 mW       65.2 mW
Standard-cell area                  6,500 um2     6,370.8 um2   6,743.9 um2
Hold-repair cells                   2,000         1,270         5,829
Standard cells as placed            about 50,000  42,426        46,660
Setup slack, SS                     +50 ps (aim)  +91.8 ps      +71.2 ps
Hold slack, FF                      0             +10.2 ps      +13.4 ps
Port registers from the mean        62.5 ps       13.8 ps       17.9 ps
IR drop, worst rail                 3%            1.11%         1.62%
SLVT share of cells                 35%           14.7%         8.2%
Die area                            39,711 um2    39,710.7 um2  39,710.7 um2
Mean clock arrival, SS              .             305.2 ps      311.3 ps
Mutants caught, all and control     85%, 70%      29 of 30,     29 of 30,
                                                  20 of 20      20 of 20
Line and branch coverage            90%           99.5%, 99.5%  99.5%, 99.5%
==================================  ============  ============  ===========

Of the 43.4 mW, 32 mW is the specification's figure for the twelve macros,
6.2 mW the SRAM views' own power, and 5.2 mW the standard cells (clock
tree 1.6, registers 2.7, logic 0.9). The SRAM views gave 27.5 mW in
release 1.0. The saving is measured on views that charge clock-pin power on
every edge whatever ``ce_in`` is, so it is an estimate like every SRAM
figure.

Margins that moved
------------------

* Hold at FF fell from +13.4 to +10.2 ps, because hold is now repaired
  once, to 10 ps on extracted routes, where extraction read at most 8.5 ps
  above sign-off on this layout (``make hold-compare``). Release 1.0
  repaired it three times, on three estimates.
* The SLVT share rose from 8.2 to 14.7%, because setup is now repaired to
  45 ps so that sign-off reads 50. The longer scan wires of the chains
  ordered by leaf load some critical flop outputs, and global routing no
  longer repairs anything. Leakage rose from 1.62 to 1.65 mW.
* Setup at SS rose from +71.2 to +91.8 ps with that margin.

Hold estimates on the release
-----------------------------

``make hold-compare`` on the routed base revision of this release, over the
11,813 endpoints under 50 ps in sign-off, at the fast corner:

=================  =======  ======  =======  ========
Flow estimate      Mean     Median  99%      Worst
=================  =======  ======  =======  ========
Placement          -0.4 ps  +0.2    +10.1    +52.0
Global route       -0.2 ps  +0.2    +5.4     +14.2
Extraction         +0.1 ps  +0.4    +5.3     +8.5
=================  =======  ======  =======  ========

Targets
-------

Every target of the specification is met in both revisions, as in release
1.0. The ECO of the late change was made again on the routed 1.1 base
database: 0 cells added, resized or moved of 42,426 (limit 3%), the clock
tree, macros and other pins frozen, and its netlist proved equal to the
frozen 1.1 base netlist with the scan outputs included.

Open items
----------

* SRAM paths, the SRAMs' power and their share of IR drop rest on the
  typical-only SRAM views and are estimates, and so is the power saved by
  gating their clocks.
* A macro that is not clocked keeps its read data, where its model makes
  the data unknown, so the bench can no longer show a read of stale data.
  Every consumer was traced through the RTL, and no check covers it
  (Calamander-AON design review, R18).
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
budgets. ``doc/handoff.rst`` describes them. The file names are those of
release 1.0.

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
