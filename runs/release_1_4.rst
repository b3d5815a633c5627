Release 1.4
===========

Release 1.4 of ``aon_matcher`` is the design, flow and constraints of
commit ``e3e95e4``. It adds ``aon_matcher_wide``, the fix revisions'
function at 800 MHz laid out in the second chip's slot, which is turned a
quarter turn clockwise so that the book partition abuts the block on the
north. The four 800 MHz revisions and the 900 MHz grade of release 1.3 are
rebuilt unchanged. ``runs/wide.rst`` gives the runs that decided how the
derivative is built and closed.

From a fresh clone of ``e3e95e4`` with an empty ``build/``, one run of::

   make signoff SIGNOFF_FLAGS=--release

rebuilt the four revisions, the grade and the derivative from the RTL and
ended ``signoff-summary: all four revisions, the 900 MHz grade and the
turned slot SIGNOFF PASS, every own check passed`` after 6,219 s
(``runs/clean_run.rst``). The six sign-off reports were release runs with
no pending item, every goal and every recorded figure met:

.. code-block:: text

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each of the six gave ``goals 6 of 6`` and ``record 20 of 20``.

The frozen layouts
------------------

Before any sign-off started, the run compared the five final DEFs with
release 1.3's sums (``make release-defs``, ``runs/release_1_3.sha256``)::

   build/flow/results/asap7/aon_matcher/base/6_final.def: OK
   build/eco/results/asap7/aon_matcher/eco/6_final.def: OK
   build/fix_layout/results/asap7/aon_matcher/fix/6_final.def: OK
   build/eco_fix_layout/results/asap7/aon_matcher/eco_fix/6_final.def: OK
   build/fast_layout/results/asap7/aon_matcher/fast/6_final.def: OK

The derivative's final DEF came out with the SHA-256 of its recording run
(``4116161836d6c3f83fe41d02990e53b7a79be5e9de9d81e5d0d1228e4f8644ca``).
``runs/release_1_4.sha256`` holds the six sums of this run.

The hand-off views of the five frozen layouts were compared file by file
with those of the release 1.3 run, and the derivative's with those of the
first release 1.4 run. Of the twelve files of each of the six, the LEF, the
netlist, the pin order, both modes' resolved constraints and the three
Liberty views are the same files byte for byte. Each SPEF differs only in
its date line. Each GDS has the same size as before and differs in 1,590 bytes
(base, eco, fix and eco_fix), 1,626 (the grade) or 1,596 (the derivative),
counted with ``cmp -l``; the streams were not compared record by record or
shape by shape.

Their sources, constraints and flow settings are those of release 1.3.
Three shared files changed, each without effect on them, as the sums
show. The power feed moved from ``signoff/block.toml`` into
``signoff/feed_tall.toml``, written by ``scripts/feed_points.py`` with the
same 39 points a rail. The clock tree script splits an SRAM branch along
its row only where ``AON_SRAM_BRANCH_SPAN_UM`` is set, which only the
derivative sets. The floorplan check takes ``--outline wide`` for the
derivative and prints the same items as before for the tall outline. Every
figure of the five is release 1.3's, so their columns are not repeated here
(``runs/release_1_3.rst``).

Figures
-------

The derivative stands beside release 1.3's ``fix`` revision, whose netlist
it takes. Its figures come from the release run's sign-off report of
``aon_matcher_wide`` and from ``make wide-checks`` in the same run.

==================================  ============  ============  ============
Figure                              Limit         1.4 turned    1.3 ``fix``
                                                  slot
==================================  ============  ============  ============
Functional period                   1.25 ns       1.25 ns       1.25 ns
Setup slack, SS                     +50 ps (aim)  +82.0 ps      +74.8 ps
Hold slack, FF                      0             +12.8 ps      +12.8 ps
Power at the workload               48 mW         43.5 mW       43.5 mW
Standard-cell area                  6,700 um2     6,405.8 um2   6,445.5 um2
Die area                            39,711 um2    39,650.3 um2  39,710.7 um2
IR drop, worst rail                 3%            1.04%         1.11%
Port registers from the mean        62.5 ps       13.8 ps       23.0 ps
Mean clock arrival, SS              .             343.4 ps      323.9 ps
Hold-repair cells                   2,000         1,372         1,185
SLVT share of cells                 35%           11.1%         11.2%
Spare cells, reach                  25 um         528, 20.6 um  540, 21.1 um
Standard cells as placed            about 50,000  42,670        43,005
Utilization by the netlist          53%           53.01%        52.93%
Core aspect ratio                   2:1           2.004         2.001
Event, judge interval, first leg    2.0, 1.0, 8   1.997, 1, 8   1.997, 1, 8
Mutants caught, all and control     85%, 70%      29 of 30,     29 of 30,
                                                  20 of 20      20 of 20
Line and branch coverage            90%           99.5%, 99.5%  99.5%, 99.5%
==================================  ============  ============  ============

The fault that inverts the size patch's new compare was caught by the
derivative's bench. The derivative's sign-off report ends:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 86 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What changed and why
--------------------

* The derivative ``aon_matcher_wide``, for the second chip, whose
  floorplan turns this partition's slot a quarter turn clockwise
  (Calamander-AON specification, Turned slot). It takes the fix revisions'
  netlist at 1.25 ns into its own core of 275.40 x 137.43 um, with one
  macro row on the south edge, the links on the north edge and clock,
  reset and scan on the east edge. ``flow/config_wide.mk`` sets the flow
  variant ``wide``, and ``flow/macros_wide.tcl`` and
  ``flow/pins_wide.tcl`` place the macros and pins by query. It met every
  target at its first run, so it needed neither the grade's netlist nor a
  speed patch nor useful skew (``runs/wide.rst``).
* The derivative's power feed comes from the same rule as the other
  revisions' (the chip's M9 straps every 43.2 um for each rail crossing
  the block's M8 straps), written by ``scripts/feed_points.py`` into
  ``signoff/feed_wide.toml``. The shared entries stay in
  ``signoff/block.toml``.
* The specification defines the +50 ps setup aim once (Timing budget), and
  every record uses it the same way.
* ``runs/release_1_3.sha256`` holds the grade's sum too, so
  ``make release-defs`` checks all five frozen layouts.
* ``make signoff`` runs the sign-offs three at a time on 5 threads each,
  and the three sign-offs of the fix netlist depend on the netlist file,
  not on a target that proves it again (``runs/clean_run.rst``, Release
  1.4, first run).
* The proofs of a layout against its RTL take the synthesis stages of that
  RTL as hints, which the checker does not believe, and every proof has a
  budget of 900 s. Without the hints, the search gave no answer after its
  whole budget in two proofs of the second release run, on inputs that it
  proves in about a minute in other runs (``runs/clean_run.rst``, Release
  1.4, second run).
* ``make ci`` runs the derivative's design and bench checks, its flow
  through placement, the floorplan check and its early sign-off beside the
  other sides.

Open items
----------

* The SRAM views are typical only, so SRAM paths, power and IR drop, and
  the saving of gating their clocks, are estimates in every revision.
* A macro that is not clocked keeps its read data, so the bench cannot
  show a read of stale data (Calamander-AON design review, R18).
* The power feed pitch on the chip's M9 is an assumption, for both chips.
* The sign-off DRC deck samples 84 of 420 windows.
* Mutant 27 survives the bench, in every revision.
* The late change's timing repair changed no cell, so it ran with effect
  only in a trial with forced margins.
* Flat timing with the top level was not run, for any product or chip.
* The model's own tests (``make model-test``) run on the released model
  only.
* A views target takes another layout's DEF as ``FINAL_DEF``, so in a
  working copy with a stale base layout it rebuilds the base first
  (``runs/wide.rst``). A clean run does not meet it.
