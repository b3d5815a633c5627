Release 1.5
===========

Release 1.5 of ``aon_matcher`` is the design, flow and constraints of
commit ``1686531``. It adds ``aon_matcher_quad``, the fix revisions'
function at 800 MHz with four ``fakeram7_256x256`` depth banks instead of
eight ``fakeram_256x128``, in the first chip's slot with the base's outline
and pins, for a cost-reduced product. The six layouts of release 1.4 are
rebuilt unchanged. ``runs/quad.rst`` gives the runs that decided how the
derivative is built and closed.

From a fresh clone of ``1686531`` with an empty ``build/``, one run of::

   make signoff SIGNOFF_FLAGS=--release

rebuilt the four revisions, the grade and both derivatives from the RTL and
ended ``signoff-summary: all four revisions, the 900 MHz grade, the turned slot
and the four-bank derivative SIGNOFF PASS, every own check passed`` after 7,274 s (``runs/clean_run.rst``). The seven
sign-off reports were release runs with no pending item, every goal and
every recorded figure met:

.. code-block:: text

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each of the seven gave ``goals 6 of 6`` and ``record 20 of 20``.

The frozen layouts
------------------

Before any sign-off started, the run compared the six final DEFs with
release 1.4's sums (``make release-defs``, ``runs/release_1_4.sha256``)::

   build/flow/results/asap7/aon_matcher/base/6_final.def: OK
   build/eco/results/asap7/aon_matcher/eco/6_final.def: OK
   build/fix_layout/results/asap7/aon_matcher/fix/6_final.def: OK
   build/eco_fix_layout/results/asap7/aon_matcher/eco_fix/6_final.def: OK
   build/fast_layout/results/asap7/aon_matcher/fast/6_final.def: OK
   build/wide_layout/results/asap7/aon_matcher/wide/6_final.def: OK

The derivative's final DEF came out with the SHA-256 of its recording run
(``dce480659fc55f8caaab09d1ccaac1078687cc8c4b4db5f774734aac1ef4f20e``).
``runs/release_1_5.sha256`` holds the seven sums of this run.

The hand-off views of the six frozen layouts were compared file by file
with those of the release 1.4 run, and the derivative's with those of its
recording run. Of the twelve files of each of the seven, the LEF, the
netlist, the pin order, both modes' resolved constraints and the three
Liberty views are the same files byte for byte. Each SPEF differs only in
its date line (``diff`` gives that one line). Each GDS has the same size as
before and differs in 2,120 bytes (base, eco, fix and eco_fix), 2,168 (the
grade), 2,128 (the turned slot) or 1,044 (the four-bank derivative),
counted with ``cmp -l``; the streams were not compared record by record or
shape by shape.

Their sources, constraints and flow settings are those of release 1.4.
Shared files changed without effect on them, as the sums show:

* The synthesis and timing scripts and the proof jobs read the SRAM views
  from a list, whose default gives the same libraries in the same order.
* The procedures that the base's and the turned slot's macro and pin
  scripts shared moved into ``flow/macro_procs.tcl`` and
  ``flow/pin_procs.tcl``, which both source.
* The scan stitching step buffers bare input ports, and the routed repair
  pads only missed hold ends, each only where a layout sets
  ``AON_PORT_BUFFER_CELL`` or ``AON_ROUTED_HOLD_MISSED_ONLY``, which only the
  derivative sets.
* The check and report scripts read the macro views from a list, the path
  classes count the banks present, and the floorplan check takes
  ``--outline quad``. For the frozen layouts they print what they printed
  before.

Every figure of the six is release 1.4's, so their columns are not repeated
here (``runs/release_1_4.rst``).

Figures
-------

The derivative stands beside release 1.4's ``fix`` revision, whose
function it has. Its figures come from the release run's sign-off report of
``aon_matcher_quad`` and from ``make quad-checks`` in the same run.

==================================  ============  ============  ============
Figure                              Limit         1.5 four      1.4 ``fix``
                                                  banks
==================================  ============  ============  ============
Functional period                   1.25 ns       1.25 ns       1.25 ns
Macros                              .             8             12
Setup slack, SS                     +50 ps (aim)  +84.0 ps      +74.8 ps
Hold slack, FF                      0             +8.3 ps       +12.8 ps
Power at the workload               48 mW         40.8 mW       43.5 mW
Standard-cell area                  6,700 um2     6,283.2 um2   6,445.5 um2
Die area                            39,711 um2    39,710.7 um2  39,710.7 um2
IR drop, worst rail                 3%            1.28%         1.11%
Port registers from the mean        62.5 ps       9.4 ps        23.0 ps
Mean clock arrival, SS              .             332.9 ps      323.9 ps
Hold-repair cells                   2,000         299           1,185
SLVT share of cells                 35%           10.2%         11.2%
Spare cells, reach                  25 um         456, 20.2 um  540, 21.1 um
Standard cells as placed            about 50,000  40,991        43,005
Utilization by the netlist          53%           52.77%        52.93%
Core aspect ratio                   2:1           2.001         2.001
Event, judge interval, first leg    2.0, 1.0, 8   1.997, 1, 8   1.997, 1, 8
Mutants caught, all and control     85%, 70%      29 of 30,     29 of 30,
                                                  20 of 20      20 of 20
Line and branch coverage            90%           99.5%, 99.5%  99.5%, 99.5%
Outline and pins                    the base's    equal         .
==================================  ============  ============  ============

The fault that inverts the size patch's new compare was caught by the
derivative's bench on its own patched copy. The derivative's sign-off
report ends:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 89 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What changed and why
--------------------

* The derivative ``aon_matcher_quad`` for the first chip's cost-reduced
  product (Calamander-AON specification, Four-bank derivative). The patch
  ``quad/four_bank.patch``, applied after the size patch to a copy made by
  ``make quad-source``, holds the 32 levels in four slices of eight levels
  behind the new wrapper ``aon_sram_256x256``, so the shared RTL stays as
  it is (Calamander-AON design review, Q1). ``flow/config_quad.mk`` sets
  the flow variant ``quad`` and ``flow/macros_quad.tcl`` places the two
  depth pairs by query. The bench, coverage, mutants and the fault stand
  for the proof that the two memory shapes cannot have.
* The derivative's basic run is ``basic_large``, the basic case with fills
  of high-bit sizes and depths at every level, which catches a mutant of
  the derivative that no fix case caught.
* In the derivative the scan stitching step puts back the buffers that
  timing-driven global placement took off two input ports, and the routed
  hold repair pads only ends that miss its 10 ps margin, which took the
  hold cells from 2,245 to 299 (``runs/quad.rst``).
* The derivative's layout runs on 6 threads of its own beside the frozen
  layouts, and its sign-off beside the own checks.
* ``make release-defs`` checks release 1.4's six sums, the turned slot's
  included.
* A views target takes its own layout's DEF and GDS as they are
  (``VIEWS_DEF``, ``VIEWS_GDS``), so writing one layout's views cannot
  rebuild another's. This closes release 1.4's open item on ``FINAL_DEF``.
* ``make quad-outline`` shows that the derivative's abstract has the base's
  outline and pins, and ``make quad-markers`` sorts the router's markers by
  layer and distance from the macro pin edges.
* ``make ci`` runs the derivative's lock, design and bench checks, its
  synthesis and proof, its flow through placement, the floorplan check and
  its early sign-off beside the other sides. It took 9.7 minutes on a
  clean clone.

Open items
----------

* The SRAM views are typical only, so SRAM paths, power and IR drop, and
  the saving of gating their clocks, are estimates in every layout.
* A macro that is not clocked keeps its read data, so the bench cannot
  show a read of stale data (Calamander-AON design review, R18).
* The power feed pitch on the chip's M9 is an assumption, for both chips.
* The sign-off DRC deck samples 84 of 420 windows.
* Mutant 27 survives the bench, in every layout.
* The late change's timing repair changed no cell, so it ran with effect
  only in a trial with forced margins.
* Flat timing with the top level was not run, for any product or chip.
* The model's own tests (``make model-test``) run on the released model
  only.
* The layout proofs find the register relation only with the synthesis
  stages as hints.
* The derivative cannot be proved equal to the fix netlist. Its evidence is
  the bench, the coverage, the mutants and the fault.
* The derivative's sign-off hold slack is +8.3 ps at the fast corner,
  thinner than the other layouts', since its hold repair pads only missed
  ends.
