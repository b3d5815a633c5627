Release 1.3
===========

Release 1.3 of ``aon_matcher`` is the design, flow and constraints of
commit ``d726e04``. It adds the 900 MHz grade ``aon_matcher_fast``,
a base-layer build of its own at a period of 1.111 ns in the slot of the
800 MHz base, with the size rule of the fix revisions. The four 800 MHz
revisions of release 1.2 are rebuilt unchanged. ``runs/fast.rst`` gives the
runs that decided how the grade is built and closed.

From a fresh clone of ``d726e04`` with an empty ``build/``, one run
of::

   make signoff SIGNOFF_FLAGS=--release

rebuilt the four revisions and the grade from the RTL and ended
``signoff-summary: all four revisions and the 900 MHz grade SIGNOFF PASS,
every own check passed`` in 6,577 s (``runs/clean_run.rst``). The five
sign-off reports were release runs with no pending item, every goal and
every recorded figure met::

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each of the five gave ``goals 6 of 6`` and ``record 20 of 20``.

The 800 MHz revisions
---------------------

Before any sign-off started, the run compared the four 800 MHz final DEFs
with release 1.2's (``make release-defs``, sums in
``runs/release_1_2.sha256``)::

   build/flow/results/asap7/aon_matcher/base/6_final.def: OK
   build/eco/results/asap7/aon_matcher/eco/6_final.def: OK
   build/fix_layout/results/asap7/aon_matcher/fix/6_final.def: OK
   build/eco_fix_layout/results/asap7/aon_matcher/eco_fix/6_final.def: OK

Their hand-off views were then compared with those of the release 1.2 run,
file by file. The LEF, netlist, pin order, both modes' resolved constraints
and the three Liberty views of each revision are the same files byte for
byte, and each SPEF differs only in its date line. The grade's final DEF
also came out the same as in the development run that recorded its
figures.

Their sources, constraints as resolved and flow settings are those of
release 1.2. The constraints now take the functional period from one
variable, ``AON_PERIOD_PS``, and derive the reset input's bound from it,
which gives 1,250 ps and 750 ps as before. Every figure of the four
revisions is release 1.2's, so their columns are not repeated here
(``runs/release_1_2.rst``).

Figures
-------

The grade stands beside release 1.2's base, whose figures all four
800 MHz revisions of release 1.3 keep.

==================================  ============  ============  ============
Figure                              Grade limit   1.3 grade     1.2 base
==================================  ============  ============  ============
Functional period                   1.111 ns      1.111 ns      1.25 ns
Power at the workload               54 mW         48.6 mW       43.5 mW
Standard-cell area                  6,800 um2     6,482.6 um2   6,445.5 um2
Hold-repair cells                   2,000         891           1,185
Standard cells as placed            about 50,000  43,263        43,005
Setup slack, SS                     +50 ps (aim)  +82.3 ps      +74.8 ps
Hold slack, FF                      0             +11.5 ps      +12.8 ps
Port registers from the mean        55.5 ps       9.0 ps        23.0 ps
Mean clock arrival, SS              .             338.3 ps      323.9 ps
IR drop, worst rail                 3%            1.25%         1.11%
SLVT share of cells                 35%           18.2%         11.2%
Spare cells, reach                  25 um         480, 19.6 um  540, 21.1 um
Die area                            39,711 um2    39,710.7 um2  39,710.7 um2
Utilization by the netlist          53%           53.15%        52.94%
Reset input bound                   .             611 ps        750 ps
Mutants caught, all and control     85%, 70%      29 of 30,     29 of 30,
                                                  20 of 20      20 of 20
Line and branch coverage            90%           99.5%, 99.5%  99.5%, 99.5%
Event, judge interval, first leg    2.0, 1.0, 8   1.997, 1, 8   1.997, 1, 8
==================================  ============  ============  ============

The grade's pin file (``aon_matcher_fast_pins.txt``) is the same file as
the base revision's, byte for byte, so its pins stand exactly where the
base's do. Its netlist is proved equal to the RTL of the fix revisions, its
bench runs on the fix cases, and the ``[[fault]]`` that inverts the new
size compare is caught by its bench.

What changed and why
--------------------

* The grade ``aon_matcher_fast``, for the chip's 900 MHz product. Its
  sources are a copy of the released RTL and model with the size patch,
  synthesized at 1.111 ns, and it is laid out by the same flow with
  ``flow/config_fast.mk``, which changes only the netlist and the period.
  Synthesis at the grade's period took the placed event update from
  -60.0 to -25.8 ps and global routing from +26.0 to +49.6 ps, so no speed
  patch, floorplan change or useful skew was needed.
* One variable gives the functional period to the constraints, synthesis,
  the flow and the views, so the 800 MHz constraints resolve as before.
* The sign-off configurations share their power feed, macros, scan and
  reset entries through ``signoff/block.toml``.
* ``make signoff`` compares the 800 MHz final DEFs with release 1.2's
  before any sign-off, and runs the sign-offs two at a time on 7 threads
  each. ``make ci`` runs the grade's early checks beside the 800 MHz ones.

The setup of release 1.2
------------------------

Release 1.2 gave up 17 ps of setup against release 1.1. Timed again with
the same extraction, the worst path moved from an event update to a judge
loop. On the register pair that limits release 1.2 the clock tree costs
16.9 ps, because a slice's entry and snapshot clock gates now part at the
second buffer (98.2 ps) instead of the third (153.7 ps), which cut the
common path credit from 20.7 to 13.1 ps. Its data path costs 36.4 ps more
in cell delays, with the same stages and wires. Over 46 pairs timed in both
releases, the data path took 14.1 ps on average and the tree 3.6 ps
(``runs/fast.rst``). The grade keeps the tree settings, since it closed
with 82.3 ps to spare.

Hold estimates
--------------

``make hold-compare`` ran on the release's routed base revision after the
release run. It compares the flow's hold estimates at the fast corner with
sign-off's, endpoint by endpoint, for the 11,750 endpoints under 50 ps::

   estimate       endpoints    mean  median     p99   worst flow worst
   placement          11750    -0.4    +0.2   +11.4   +49.8       10.4
   global_route       11750    -0.4    +0.2    +4.8   +13.7       12.7
   extracted          11750    -0.1    +0.4    +4.2    +7.6       12.9

A positive gap is a flow estimate more hopeful than sign-off's. The
extracted estimate, on which the flow repairs hold to 10 ps, is at most
7.6 ps more hopeful, so the repair margin covers it. The base revision is
release 1.2's layout, so these are release 1.2's figures too. The grade was
not compared, since the target reads the base revision only.

Open items
----------

* The SRAM views are typical only, so SRAM paths, power and IR drop, and
  the saving of gating their clocks, are estimates in every revision and
  in the grade.
* A macro that is not clocked keeps its read data, so the bench cannot
  show a read of stale data (Calamander-AON design review, R18).
* The power feed pitch on the chip's M9 is an assumption.
* The sign-off DRC deck samples 84 of 420 windows.
* Mutant 27 survives the bench, in the grade too.
* The late change's timing repair changed no cell, so it ran with effect
  only in a trial with forced margins.
* Flat timing with the top level was not run, for either product.
* The model's own tests (``make model-test``) run on the released model
  only. On the patched copy that the fix revisions and the grade use, the
  three tests of the released size rule fail as they must, and the fix
  cases are checked against the patched model instead.
