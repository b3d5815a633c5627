Release 1.6
===========

Release 1.6 of ``aon_matcher`` is the design, flow and constraints of
commit ``634e30d``. It adds ``aon_matcher_fast-eco`` and
``aon_matcher_quad-eco``, the late change of the 800 MHz base made on the
routed 900 MHz grade and on the routed four-bank derivative, so that every
product of the first chip has a revision for the book partition's next
floorplan. The seven layouts of release 1.5 are rebuilt unchanged.
``runs/late_change.rst`` gives the first runs of the two new revisions.

From a fresh clone of ``634e30d`` with an empty ``build/``, one run of::

   make signoff SIGNOFF_FLAGS=--release

rebuilt the nine layouts from the RTL and ended ``signoff-summary: all four
revisions, the 900 MHz grade and its late change, the turned slot and the
four-bank derivative and its late change SIGNOFF PASS, every own check
passed`` after 9,590 s (``runs/clean_run.rst``). The nine sign-off
reports were release runs with no pending item, every goal and every
recorded figure met:

.. code-block:: text

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_quad-eco: 31 passed; not applicable: antenna, rebuilt, levels

Each of the nine gave ``goals 6 of 6`` and ``record 20 of 20``; the two
new revisions' record check compared them with the rows of their first
runs.

The frozen layouts
------------------

Once all nine layouts were built and before any sign-off started, the run
compared the seven final DEFs with release 1.5's sums (``make
release-defs``, ``runs/release_1_5.sha256``)::

   build/flow/results/asap7/aon_matcher/base/6_final.def: OK
   build/eco/results/asap7/aon_matcher/eco/6_final.def: OK
   build/fix_layout/results/asap7/aon_matcher/fix/6_final.def: OK
   build/eco_fix_layout/results/asap7/aon_matcher/eco_fix/6_final.def: OK
   build/fast_layout/results/asap7/aon_matcher/fast/6_final.def: OK
   build/wide_layout/results/asap7/aon_matcher/wide/6_final.def: OK
   build/quad_layout/results/asap7/aon_matcher/quad/6_final.def: OK

The two new final DEFs came out with the SHA-256 sums of their first runs
(``ee5c9d21...`` for the grade's late change, ``6c1fe0cd...`` for the
derivative's). ``runs/release_1_6.sha256`` holds the nine sums of this run.

The hand-off views of the seven frozen layouts were compared file by file
with those of the release 1.5 run, and the two new revisions' with those of
their first runs. Of the twelve files of each of the nine, the LEF, the
netlist, the pin order, both modes' resolved constraints and the three
Liberty views are the same files byte for byte. Each SPEF differs only in
its date line (``diff`` gives that one line). Each GDS has the same size as
before and differs in 1,566 to 1,626 bytes, counted with ``cmp -l``; the
streams were not compared record by record or shape by shape.

Their sources, constraints and flow settings are those of release 1.5.
Shared files changed without effect on them, as the sums show:

* The late change's script reports each port group at each corner and the
  worst path of each group, and names its inputs as the start layout's.
  ``eco``'s final DEF is unchanged.
* The layout proofs take their folder from ``EQUIV_WORK``, which defaults
  to the synthesis folder where they ran before.
* The views check holds every layout's views to its period (1.111 ns for
  the grade, 1.25 ns for the others); the views of the seven passed it.

Every figure of the seven is release 1.5's, so their columns are not
repeated here except as the starts of the new revisions
(``runs/release_1_5.rst``).

Figures
-------

Each new revision stands beside its start and beside ``eco``, the late
change of the 800 MHz base. The figures come from the release run's
sign-off reports and from the own checks in the same run.

==================================  ============  ==========  ==========  ==========  ==========  ==========
Figure                              Limit         Grade       Its late    Four banks  Its late    ``eco``
                                                              change                  change
==================================  ============  ==========  ==========  ==========  ==========  ==========
Functional period                   .             1.111 ns    1.111 ns    1.25 ns     1.25 ns     1.25 ns
Event input, leg output budgets     .             500, 500    625, 625    500, 500    625, 625    625, 625
Leg link free span below            10 um         70.08 um    10.08 um    70.08 um    10.08 um    10.08 um
Setup slack, SS                     +50 ps (aim)  +82.3 ps    +82.3 ps    +84.0 ps    +84.0 ps    +74.8 ps
Setup slack, TT / FF                .             +290.3 /    +227.6 /    +344.8 /    +344.8 /    +342.3 /
                                                  +361.5 ps   +287.7 ps   +478.7 ps   +426.5 ps   +413.7 ps
Hold slack, FF                      0             +11.5 ps    +11.5 ps    +8.3 ps     +7.9 ps     +12.8 ps
Power at the workload               54 / 48 mW    48.6 mW     48.6 mW     40.8 mW     40.8 mW     43.5 mW
Standard-cell area                  6,800 /       6,482.6     6,482.6     6,283.2     6,283.2     6,445.5
                                    6,700 /       um2         um2         um2         um2         um2
                                    6,500 um2
IR drop, worst rail                 3%            1.25%       1.25%       1.28%       1.28%       1.11%
Port registers from the mean        55.5 /        9.0 ps      8.9 ps      9.4 ps      9.4 ps      23.0 ps
                                    62.5 ps
Clock latency, skew                 .             338.3,      338.4,      332.9,      332.9,      323.9,
                                                  26.0 ps     25.9 ps     21.2 ps     21.2 ps     42.4 ps
Cells added, resized, moved         3%            .           0, 23, 0    .           0, 5, 0     0, 0, 0
Nets rerouted                       .             .           132         .           136         130
Signal wire                         .             466,687 um  473,545 um  414,625 um  422,018 um  490,151 um
Hold-repair cells                   2,000         891         891         299         299         1,185
SLVT share of cells                 35%           18.2%       18.3%       10.2%       10.2%       11.2%
Router and DRC markers              clean         0, 0        0, 0        0, 0        0, 0        0, 0
Proofs                              .             to RTL      to RTL and  to own RTL  to own RTL  to RTL and
                                                              grade                   and start   base
Outline and pins                    .             ``base``    ``eco``     ``base``    ``eco``     ``eco``
==================================  ============  ==========  ==========  ==========  ==========  ==========

Limits with a slash are the grade's, then the four-bank derivative's, then
``eco``'s. The late changes keep their start's worst setup slack at the
slow corner; their setup slack at the typical and fast corners is lower,
as the event input budget grew by 125 ps, and the paths behind those two
figures were not read. The own checks of the new
revisions passed every item at the 10 um free span, with both proofs each
(``make fast-eco-checks``, ``make quad-eco-checks``), and ``make
eco-outlines`` found both abstracts equal to ``eco``'s in size, origin and
all 347 pins.

What changed and why
--------------------

* The late change on the grade and the four-bank derivative
  (Calamander-AON specification, Late change on the grade and the
  four-bank derivative). The one script ``flow/eco_io.tcl`` makes both, on
  copies of the routed databases, under each start layout's settings and
  flow variant in a work folder of its own (Calamander-AON design review,
  L2), on a pinned 8 threads. ``leg_ready`` moves with the link and keeps
  its 500 ps budget, and the frozen tables except the same 130 pins as
  ``eco``'s (L1).
* Each new revision has its own sign-off configuration,
  ``signoff/aon_matcher_fast-eco.toml`` and
  ``signoff/aon_matcher_quad-eco.toml``, which includes the locked limits
  of its level, and its rows in ``runs/signoff.csv``.
* The views check takes the expected period and fails on another; the
  views of the grade's late change written at 1.25 ns failed it, and a
  test on cut constraints files runs in CI (L3).
* The proofs of the new revisions run in folders of their own, in the same
  chain of checks as their starts' (L4).
* ``make release-defs`` checks release 1.5's seven sums once every layout
  is built, since the derivative's layout runs in a chain of its own.
* ``make signoff`` signs off the derivative and both late changes on 4
  threads each beside the own checks, and ends with the outline check of
  both late changes against ``eco``'s abstract (``make eco-outlines``).
* The README is back to its short form; the per-layout narratives are in
  ``runs/revisions.rst`` and the rebuild of earlier releases in
  ``doc/handoff.rst``.

Open items
----------

* The SRAM views are typical only, so SRAM paths, power and IR drop, and
  the saving of gating their clocks, are estimates in every layout.
* A macro that is not clocked keeps its read data, so the bench cannot
  show a read of stale data (Calamander-AON design review, R18).
* The power feed pitch on the chip's M9 is an assumption, for both chips.
* The sign-off DRC deck samples 84 of 420 windows.
* Mutant 27 survives the bench, in every layout.
* The late change's timing repair changed no cell in ``eco``. In the
  grade's late change it swapped 23 leg output buffers to SLVT, and in the
  derivative's it resized five event input buffers for hold.
* The four-bank derivative's late change has the thinnest hold slack,
  +7.9 ps at the fast corner, 0.4 ps below its start's on the same end;
  the cause of the 0.4 ps was not traced.
* Flat timing with the top level was not run, for any product or chip.
* The model's own tests (``make model-test``) run on the released model
  only.
* The layout proofs find the register relation only with the synthesis
  stages as hints.
* The four-bank derivative cannot be proved equal to the fix netlist. Its
  evidence is the bench, the coverage, the mutants and the fault.
