Clean rebuild of every revision
===============================

``make signoff`` rebuilds the block from the RTL in one command: synthesis
of the RTL, of the fix revisions' patched copy and of the 900 MHz grade's
copy, the base layout to GDS, the late-change ECO on a copy of the routed
base database, the metal-only change on copies of both routed layouts, the
whole sign-off of variants ``base``, ``eco``, ``fix`` and ``eco_fix``, the
own checks of each routed layout with the proofs against the frozen layouts,
and the hand-off views of every revision. Since release 1.3 it also lays out
the grade and signs it off, since release 1.4 the turned slot too, and
since release 1.5 the four-bank derivative, whose synthesis and layout run
beside the frozen layouts and whose sign-off runs beside the own checks,
and since release 1.6 the late change on the grade and on the four-bank
derivative. Up to release 1.6 it compared the frozen final DEFs with the
last release's before any sign-off. Each release ran it from a fresh clone with ``build/`` pointing
at an empty folder, at 8 threads for the layout and 4 for synthesis and
the views. The sign-offs ran one at a time at 8 threads up to release 1.2,
two at a time on 7 threads each in release 1.3, and three at a time on 5
threads each in release 1.4.

Release 1.7
-----------

The release 1.7 runs ran on commit ``44b6685`` with the sign-off in
release mode, each from a fresh clone with ``build/`` linked to an empty
folder. They rebuilt every layout from the mended RTL, so no final DEF was
compared with an earlier release's. The first clone had no lock beside it
and took 5,018 s. The second clone stood beside the lock, so every lock check ran, and
took 5,071 s. Both ended ``signoff-summary: all four revisions, the 900 MHz
grade and its late change, the turned slot and the four-bank derivative and
its late change SIGNOFF PASS, every own check passed``, and every figure of
the nine sign-off reports was the same in both. The sign-offs of both runs took
about half the time of release 1.6's, 21 to 28 minutes each.

================  ==========  ==========
Step              First run   With lock
================  ==========  ==========
synthesis         58 s        52 s
fix-synthesis     60 s        38 s
fast-synthesis    67 s        53 s
quad-synthesis    43 s        45 s
base-layout       96 s        103 s
eco-layout        18 s        18 s
quad-layout       94 s        87 s
fix-layout        14 s        14 s
eco-fix-layout    14 s        14 s
quad-eco-layout   23 s        21 s
fast-layout       101 s       84 s
fast-eco-layout   18 s        18 s
wide-layout       97 s        88 s
signoff-base      1,350 s     1,331 s
signoff-eco       1,331 s     1,373 s
signoff-fast      1,469 s     1,451 s
signoff-wide      1,271 s     1,259 s
signoff-fix       1,255 s     1,300 s
signoff-eco-fix   1,274 s     1,320 s
base-checks       35 s        42 s
fix-checks        58 s        72 s
eco-checks        54 s        62 s
eco-fix-checks    77 s        88 s
fast-checks       64 s        71 s
wide-checks       76 s        74 s
fast-eco-checks   67 s        66 s
quad-checks       48 s        45 s
quad-eco-checks   44 s        50 s
signoff-fast-eco  1,593 s     1,650 s
signoff-quad      1,592 s     1,675 s
signoff-quad-eco  1,587 s     1,687 s
handoff           138 s       130 s
quad-outline      0 s         0 s
eco-outlines      1 s         1 s
================  ==========  ==========

Release 1.6
-----------

The release 1.6 run ran on commit ``634e30d`` with the sign-off in release
mode, from a fresh clone with ``build/`` linked to an empty folder. It
rebuilt the seven frozen layouts to the final DEFs of release 1.5 (``make
release-defs`` passed on all seven sums), built both late changes to the
final DEFs of their first runs, and ended ``signoff-summary: all four
revisions, the 900 MHz grade and its late change, the turned slot and the
four-bank derivative and its late change SIGNOFF PASS, every own check
passed`` after 9,590 s, 2,316 s more than release 1.5's. The derivative's
synthesis, layout and late change (308 s) ran beside the other layouts
(662 s). The first two groups of sign-offs ran three at a time on 5 threads
each, 42 to 45 minutes a group. The last three ran on 4 threads each beside
the two chains of own checks and took 51 to 54 minutes, which is most of
the run's growth (``runs/release_1_6.rst``).

================  ==========
Step              ``634e30d``
================  ==========
synthesis         81 s
fix-synthesis     80 s
fast-synthesis    82 s
quad-synthesis    79 s, beside the other layouts
quad-layout       178 s
quad-eco-layout   51 s
base-layout       177 s
eco-layout        41 s
fix-layout        25 s
eco-fix-layout    22 s
fast-layout       171 s
fast-eco-layout   44 s
wide-layout       182 s
release-defs      3 s
signoff-base      2,449 s, beside signoff-eco and signoff-fast
signoff-eco       2,422 s
signoff-fast      2,685 s
signoff-fix       2,458 s, beside signoff-eco-fix and signoff-wide
signoff-eco-fix   2,507 s
signoff-wide      2,513 s
signoff-quad      3,088 s, beside signoff-fast-eco, signoff-quad-eco and
                  the own checks
signoff-fast-eco  3,212 s
signoff-quad-eco  3,191 s
base-checks       71 s, beside fix-checks
fix-checks        124 s
eco-checks        124 s, beside eco-fix-checks
eco-fix-checks    167 s
fast-checks       132 s, beside wide-checks
wide-checks       120 s
fast-eco-checks   108 s
quad-checks       94 s
quad-eco-checks   83 s
handoff           268 s
quad-outline      1 s
eco-outlines      1 s
================  ==========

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

All nine reports are release runs with ``goals 6 of 6`` and ``record 20 of
20``.

Release 1.5
-----------

The release 1.5 run ran on commit ``1686531`` with the sign-off in release
mode, from a fresh clone with ``build/`` linked to an empty folder. It
rebuilt the six frozen layouts to the final DEFs of release 1.4 (``make
release-defs`` passed on all six sums), built the four-bank derivative to
the final DEF of its recording run, and ended ``signoff-summary: all four
revisions, the 900 MHz grade, the turned slot and the four-bank derivative
SIGNOFF PASS, every own check passed`` after 7,274 s. The derivative's
synthesis and layout (192 s) ran beside the six frozen layouts and
``release-defs`` (489 s). The sign-offs ran three at a time on 5
threads each, 32 to 36 minutes a group, and the derivative's sign-off took
34 minutes beside the own checks (``runs/release_1_5.rst``).

================  ==========
Step              ``1686531``
================  ==========
synthesis         58 s
fix-synthesis     60 s
fast-synthesis    62 s
quad-synthesis    58 s, beside the frozen layouts
quad-layout       134 s
base-layout       135 s
eco-layout        27 s
fix-layout        21 s
eco-fix-layout    20 s
fast-layout       150 s
wide-layout       134 s
release-defs      2 s
signoff-base      1,935 s, beside signoff-eco and signoff-fast
signoff-eco       1,901 s
signoff-fast      2,175 s
signoff-fix       2,161 s, beside signoff-eco-fix and signoff-wide
signoff-eco-fix   2,179 s
signoff-wide      2,166 s
signoff-quad      2,042 s, beside the own checks
base-checks       54 s, beside fix-checks
fix-checks        87 s
eco-checks        73 s, beside eco-fix-checks
eco-fix-checks    100 s
fast-checks       82 s, beside wide-checks
wide-checks       73 s
quad-checks       64 s
handoff           208 s
quad-outline      0 s
================  ==========

.. code-block:: text

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All seven reports are release runs with ``goals 6 of 6`` and ``record 20 of
20``.

Release 1.4
-----------

The release 1.4 run ran on commit ``e3e95e4`` with the sign-off in release
mode, from a fresh clone with ``build/`` linked to an empty folder. It
rebuilt the five frozen layouts to the final DEFs of release 1.3 (``make
release-defs`` passed on all five sums), built the turned slot to the final
DEF of its recording run, and ended ``signoff-summary: all four revisions,
the 900 MHz grade and the turned slot SIGNOFF PASS, every own check passed``
after 6,219 s. The sign-offs ran three at a time on 5 threads each, which
took each group 38 to 44 minutes (``runs/release_1_4.rst``).

================  ==========
Step              ``e3e95e4``
================  ==========
synthesis         73 s
fix-synthesis     67 s
fast-synthesis    79 s
base-layout       171 s
eco-layout        35 s
fix-layout        27 s
eco-fix-layout    28 s
fast-layout       176 s
release-defs      1 s
wide-layout       170 s
signoff-base      2,336 s, beside signoff-eco and signoff-fast
signoff-eco       2,354 s
signoff-fast      2,657 s
signoff-fix       2,280 s, beside signoff-eco-fix and signoff-wide
signoff-eco-fix   2,293 s
signoff-wide      2,300 s
base-checks       57 s, beside fix-checks
fix-checks        88 s
eco-checks        69 s, beside eco-fix-checks
eco-fix-checks    95 s
fast-checks       79 s, beside wide-checks
wide-checks       84 s
handoff           167 s
================  ==========

.. code-block:: text

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All six reports are release runs with ``goals 6 of 6`` and ``record 20 of
20``.

Release 1.4, second run
-----------------------

The second release 1.4 run ran on commit ``d36d6d3`` from a fresh clone
with ``build/`` linked to an empty folder. It rebuilt all six layouts,
``make release-defs`` passed on the five sums of release 1.3, the turned
slot's final DEF came out with the SHA-256 of its recording run, and all
six sign-offs passed in release mode, each with ``goals 6 of 6`` and
``record 20 of 20``, three at a time on 5 threads each. The own checks
then stopped: the proofs of the routed base and fix layouts against their
RTL, which had taken about a minute in every earlier run, both gave no
answer after the job's whole budget of 3,600 s::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2966 s; no-proof no relation between the registers was found; ...
   signoff-step: base-checks FAILED with exit 2 after 3033 s, log in build/signoff_steps/base-checks.log
   signoff-step: fix-checks FAILED with exit 2 after 3055 s, log in build/signoff_steps/fix-checks.log

The same job on copies of the same inputs proved the base layout in 66 s
in three runs and gave no answer in two more, so the proof's search is not
the same from run to run. Guided by the synthesis stages of the same RTL,
which the checker takes as hints and does not believe, it proved each
routed layout in under 25 s. Commit ``e3e95e4`` makes the layout proofs
use those hints and gives every proof a budget of 900 s (``tools/``).

================  ==========
Step              ``d36d6d3``
================  ==========
synthesis         71 s
fix-synthesis     61 s
fast-synthesis    63 s
base-layout       127 s
eco-layout        31 s
fix-layout        22 s
eco-fix-layout    22 s
fast-layout       146 s
release-defs      1 s
wide-layout       139 s
signoff-eco       2,245 s, beside signoff-base and signoff-fast
signoff-base      2,326 s
signoff-fast      2,531 s
signoff-fix       2,854 s, beside signoff-wide and signoff-eco-fix
signoff-wide      2,871 s
signoff-eco-fix   2,898 s
base-checks       3,033 s, failed, beside fix-checks
fix-checks        3,055 s, failed
================  ==========

.. code-block:: text

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.4, first run
----------------------

The first release 1.4 run ran on commit ``a4deaad`` with the sign-off in
release mode, from a fresh clone with ``build/`` linked to an empty folder.
It rebuilt the five frozen layouts to the final DEFs of release 1.3
(``make release-defs`` passed on all five sums) and the turned slot to the
final DEF of its recording run. The sign-offs of ``base`` and the grade,
then of ``eco`` and ``fix``, passed in release mode. The third pair
stopped after one second, when the equivalence step of each could not copy
its inputs into the proof's working folder under ``build/fix/synth``
because the other had just written them::

   make[2]: *** [tools/tools.mk:41: equiv] Error 1
   signoff-step: signoff-eco-fix FAILED with exit 2 after 1 s, log in build/signoff_steps/signoff-eco-fix.log
   signoff-step: signoff-wide FAILED with exit 2 after 1 s, log in build/signoff_steps/signoff-wide.log

Both targets depended on the phony ``fix-synth``, whose proof empties and
fills one working folder, so the two copies ran into each other. In
release 1.3 only one target of each pair depended on it. Commit
``3ac5d26`` makes the three sign-offs of the fix netlist depend on the
netlist file, which the ``fix-synthesis`` step has already built and
proved, and runs the sign-offs three at a time on 5 threads each.

================  ==========
Step              ``a4deaad``
================  ==========
synthesis         93 s
fix-synthesis     89 s
fast-synthesis    89 s
base-layout       208 s
eco-layout        39 s
fix-layout        33 s
eco-fix-layout    32 s
fast-layout       218 s
release-defs      2 s
wide-layout       192 s
signoff-base      1,841 s, beside signoff-fast
signoff-fast      2,177 s
signoff-eco       1,846 s, beside signoff-fix
signoff-fix       2,015 s
signoff-eco-fix   1 s, failed
signoff-wide      1 s, failed
================  ==========

.. code-block:: text

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The remaining steps then ran in the same clone on ``3ac5d26``, with the
same commands, targets and thread counts as in ``make signoff``: the two
failed sign-offs side by side on 7 threads each, the own checks in two
streams, the hand-off views and the summary. They ended
``signoff-summary: all four revisions, the 900 MHz grade and the turned
slot SIGNOFF PASS, every own check passed``. Since the run was resumed,
it does not count as the release run of 1.4.

================  ==========
Step              ``3ac5d26``
================  ==========
signoff-eco-fix   1,806 s, beside signoff-wide
signoff-wide      1,815 s
base-checks       94 s
eco-checks        129 s
fast-checks       121 s
fix-checks        127 s
eco-fix-checks    145 s
wide-checks       144 s
handoff           195 s
================  ==========

.. code-block:: text

   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All six reports are release runs with ``goals 6 of 6`` and ``record 20 of
20``. The hand-off views of the five frozen layouts are the same files as
in the release 1.3 run except the GDS streams and the SPEF date lines. The
turned slot's LEF, netlist, pin order, constraints and Liberty views are the
same files as in its development run.

Release 1.3
-----------

The release 1.3 run ran on commit ``d726e04`` with the sign-off in release
mode, from a fresh clone with ``build/`` linked to an empty folder. It
rebuilt the four 800 MHz revisions to the final DEFs of release 1.2, built
the grade to the final DEF of its recording run, and ended
``signoff-summary: all four revisions and the 900 MHz grade SIGNOFF PASS,
every own check passed`` after 6,577 s. The sign-offs ran two at a time on
7 threads each, which took each pair 28 to 32 minutes, against 25 to 28
minutes for one run alone.

================  ==========
Step              ``d726e04``
================  ==========
synthesis         73 s
fix-synthesis     73 s
fast-synthesis    73 s
base-layout       172 s
eco-layout        31 s
fix-layout        25 s
eco-fix-layout    26 s
release-defs      1 s
fast-layout       145 s
signoff-base      1,641 s, beside signoff-fast
signoff-fast      1,892 s
signoff-eco       1,745 s, beside signoff-fix
signoff-fix       1,884 s
signoff-eco-fix   1,755 s, beside the next three
base-checks       118 s
eco-checks        124 s
fast-checks       140 s
fix-checks        125 s
eco-fix-checks    139 s
handoff           161 s
================  ==========

.. code-block:: text

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2
-----------

The release 1.2 run was the record of that release. It ran on commit ``7908529`` with the
sign-off in release mode and rebuilt the four revisions: synthesis of the
RTL and of the patched copy, the base layout with its spare cells, the late
change, and the metal-only change on copies of both routed layouts, then
the whole sign-off, the own checks and the views of each. It ended
``signoff-summary: all four revisions SIGNOFF PASS and every own check
passed`` after 7,666 s. Each final DEF came out byte for byte as in the
development runs that recorded ``runs/signoff.csv``.

================  ==========
Step              ``7908529``
================  ==========
synthesis         92 s
fix-synthesis     98 s
base-layout       206 s
eco-layout        43 s
fix-layout        30 s
eco-fix-layout    36 s
signoff-base      1,505 s
signoff-eco       1,514 s
signoff-fix       1,629 s
signoff-eco-fix   1,695 s
base-checks       132 s
eco-checks        159 s
fix-checks        182 s
eco-fix-checks    184 s
handoff           161 s
================  ==========

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels

Each sign-off step took over 20 minutes, against 12 to 14 in release 1.1.
The cause was not looked into.

Release 1.1
-----------

The release 1.1 run was its record. It ran on commit ``908c897`` with the
sign-off in release mode, which fails on any pending item::

   make signoff SIGNOFF_FLAGS=--release

It ended ``signoff-summary: both revisions SIGNOFF PASS and every own check
passed`` after 1,824 s. Every figure that the record check holds came out as
the development runs of commit ``76822c8`` had recorded it, so none moved. The figures of release 1.0 come from its own release run on commit
``0315b95``, which took 1,481 s. Two earlier runs of release 1.0 passed in
the same way. The first, on commit ``7b8812f`` before the bench checked the
status record figure, took 1,746 s with its sign-off outside release mode.
The second, on commit ``122c0dd`` in release mode, took 1,568 s. Its
summary quoted the progress lines of the equivalence targets, which then
carried the checker's name, so those lines were relabelled by target and
the run was made again. The figures of the three release 1.0 runs are the
same.

Stages
------

================  ==============  ==============  ==============  ==============
Step              ``908c897``     ``0315b95``     ``122c0dd``     ``7b8812f``
================  ==============  ==============  ==============  ==============
synthesis         35 s            29 s            38 s            48 s
base-layout       71 s            83 s            96 s            104 s
eco-layout        14 s            14 s            14 s            15 s
signoff-base      737 s           624 s           687 s           713 s
signoff-eco       828 s           637 s           626 s           756 s
base-checks       45 s            30 s            32 s            33 s
eco-checks        58 s            36 s            42 s            45 s
handoff           36 s            27 s            33 s            32 s
================  ==============  ==============  ==============  ==============

Synthesis includes its proof against the RTL and the cell report. In the
``7b8812f`` run two bench and mutant runs of other work shared the machine
with the sign-off steps, in the ``122c0dd`` run the writing of these
records, and in the ``908c897`` run the CI run of the same commit, so their
times are longer.

Verdicts
--------

The sign-off reports of the release 1.1 run end as follows.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed, 157 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``"release": true``. Every check of the command ran in
both, and none failed. The goals include the die area of at most
39,711 um2, met at 39,710.7 um2, the power of at most 48 mW, met at 43.4
and 43.5 mW, and the standard-cell area of at most 6,500 um2, met at
6,370.8 um2. The ECO's frozen check found 0 changes in logic, ports, pins,
pin order, outline, clock tree and placement, the leg link's pins excepted.

Own checks
----------

.. code-block:: text

   base-checks:
     Every item passed
     scan: PASS: 8 chains, 7412 flops
     xprop: PASS: gates in 1 s
     standard_cells 42426
     slvt_share 0.147 limit 0.35 PASS
     hold_cells 1270 limit 2000 PASS
     equiv-layout: PASS
   eco-checks:
     Every item passed
     scan: PASS: 8 chains, 7412 flops
     xprop: PASS: gates in 1 s
     standard_cells 42426
     slvt_share 0.147 limit 0.35 PASS
     hold_cells 1270
     equiv-layout: PASS
     equiv-layouts: PASS

The first line of each is the floorplan and scan target check of the final
DEF, the late change's with 10 um left below the moved leg link, on the
chains as stitched by clock leaf. Then come the scan shift through all
eight chains, the four-state reset and traffic check of the layout
netlist, the cell report with its hold-repair cells, the proof of the
layout against the RTL and, for the late change, the proof against the
frozen base layout with the scan chains included. The hand-off step wrote
and checked the views of both revisions, each against its own final DEF
and port budgets (``check_views: PASS`` twice).

Figures
-------

The record check compared every main figure with ``runs/signoff.csv`` and
found all within its bound. The layout figures came out exactly as the
development runs of commit ``76822c8`` had recorded them, because the flow
repeats at a fixed thread count.

===============================  ==================  ==================  ==================
Figure                           1.1 base            1.1 late change     1.0 base
===============================  ==================  ==================  ==================
Setup slack, func, SS / TT / FF  +91.8 / +343.8 /    +91.8 / +335.2 /    +71.2 / +333.9 /
                                 +465.1 ps           +407.4 ps           +459.6 ps
Hold slack, func, SS / TT / FF   +37.0 / +22.1 /     +37.0 / +21.7 /     +35.3 / +21.5 /
                                 +10.2 ps            +10.0 ps            +13.4 ps
Port registers from the mean,    13.8 ps             13.8 ps             17.9 ps
SS
IR drop, VDD / VSS               1.11% / 0.49%       1.11% / 0.49%       1.62% / 0.73%
Power, workload at TT            43.4 mW             43.5 mW             65.2 mW
Standard-cell area               6,370.8 um2         6,370.8 um2         6,743.9 um2
Wire length                      479,670 um          486,600 um          475,500 um
Mutants caught, all / control    29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20
Line and branch coverage         99.54%, 99.49%      99.54%, 99.49%      99.54%, 99.49%
Bench figures                    1.997, 1.000, 8,    1.997, 1.000, 8,    1.997, 1.000, 8,
                                 25 phases exact     25 phases exact     25 phases exact
===============================  ==================  ==================  ==================

The late change's fast setup slack is lower because its worst fast path is
an event input at 625 ps (``ev_valid`` to ``u_event_in.capture_valid``).

Not run or not judged
---------------------

The DRC deck ran on 84 of the die's 420 windows in each revision, and the
15 rules that stock blocks also break were not judged (68,602 markers in
the base revision, 68,649 in the late change). The SRAMs were taken as
black boxes with their LEF pins.
