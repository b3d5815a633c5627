Clean rebuild of both revisions
===============================

``make signoff`` rebuilds the block from the RTL in one command: synthesis,
the base layout to GDS, the late-change ECO on a copy of the routed base
database, the whole sign-off of variants ``base`` and ``eco``, the own
checks of each routed layout, the proof of the ECO against the frozen base
netlist, and the hand-off views of both revisions. It ran twice from a
fresh clone with ``build/`` pointing at an empty folder, at 8 threads for
the layout and the sign-off and 4 for synthesis and the views.

The release run is the record. It ran on commit ``0315b95`` with the
sign-off in release mode, which fails on any pending item::

   make signoff SIGNOFF_FLAGS=--release

It ended ``signoff-summary: both revisions SIGNOFF PASS and every own check
passed`` after 1,481 s. Two earlier runs passed in the same way. The first,
on commit ``7b8812f`` before the bench checked the status record figure,
took 1,746 s with its sign-off outside release mode. The second, on commit
``122c0dd`` in release mode, took 1,568 s. Its summary quoted the progress
lines of the equivalence targets, which then carried the checker's name, so
those lines were relabelled by target and the run was made again. The
figures of the three runs are the same.

Stages
------

================  ==============  ==============  ==============
Step              ``0315b95``     ``122c0dd``     ``7b8812f``
================  ==============  ==============  ==============
synthesis         29 s            38 s            48 s
base-layout       83 s            96 s            104 s
eco-layout        14 s            14 s            15 s
signoff-base      624 s           687 s           713 s
signoff-eco       637 s           626 s           756 s
base-checks       30 s            32 s            33 s
eco-checks        36 s            42 s            45 s
handoff           27 s            33 s            32 s
================  ==============  ==============  ==============

Synthesis includes its proof against the RTL and the cell report. In the
first run two bench and mutant runs of other work shared the machine with
the sign-off steps, and in the second the writing of these records, so
their times are longer.

Verdicts
--------

The sign-off reports of the release run end as follows.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``"release": true``. Every check of the command ran in
both, and none failed. The goals include the die area of at most
39,711 um2, which both revisions meet at 39,710.7 um2. The ECO's frozen
check found 0 changes in logic, ports, pins, pin order, outline, clock tree
and placement, the leg link's pins excepted.

Own checks
----------

.. code-block:: text

   base-checks:
     Every item passed
     scan: PASS: 8 chains, 7412 flops
     xprop: PASS: gates in 0 s
     standard_cells 46660
     slvt_share 0.082 limit 0.35 PASS
     equiv-layout: PASS
   eco-checks:
     Every item passed
     scan: PASS: 8 chains, 7412 flops
     xprop: PASS: gates in 0 s
     standard_cells 46660
     slvt_share 0.082 limit 0.35 PASS
     equiv-layout: PASS
     equiv-layouts: PASS

The first line of each is the floorplan and scan target check of the final
DEF, the late change's with 10 um left below the moved leg link. Then come
the scan shift through all eight chains, the four-state reset and traffic
check of the layout netlist, the cell report, the proof of the layout
against the RTL and, for the late change, the proof against the frozen base
layout with the scan chains included. The hand-off step wrote and checked
the views of both revisions, each against its own final DEF and port
budgets (``check_views: PASS`` twice).

Figures
-------

The record check compared every main figure with ``runs/signoff.csv`` and
found all within its bound. The layout figures came out exactly as
recorded for the earlier step-by-step runs, because the flow repeats at a
fixed thread count. Only the bench changed, and the new figure
``bench_status_cycles`` had been recorded before the run.

===============================  ==================  ==================
Figure                           Base                Late change
===============================  ==================  ==================
Setup slack, func, SS / TT / FF  +71.2 / +333.9 /    +71.2 / +333.9 /
                                 +459.6 ps           +433.6 ps
Hold slack, func, SS / TT / FF   +35.3 / +21.5 /     +35.3 / +21.5 /
                                 +13.4 ps            +13.4 ps
Port registers from the mean,    17.9 ps             17.9 ps
SS
IR drop, VDD / VSS               1.62% / 0.73%       1.62% / 0.73%
Power, workload at TT            65.2 mW             65.2 mW
Wire length                      475,500 um          482,320 um
Mutants caught, all / control    29 of 30, 20 of 20  29 of 30, 20 of 20
Line and branch coverage         99.54%, 99.49%      99.54%, 99.49%
Bench figures                    1.997, 1.000, 8,    1.997, 1.000, 8,
                                 25 phases exact     25 phases exact
===============================  ==================  ==================

The late change's fast setup slack is lower because its worst fast path is
now an event input at 625 ps (``ev_data[4]`` to
``u_event_in.capture_data[4]``).

Not run or not judged
---------------------

The DRC deck ran on 84 of the die's 420 windows in each revision, and the
13 rules that stock blocks also break were not judged (69,174 markers in
the base revision, 69,216 in the late change). The SRAMs were taken as
black boxes with their LEF pins.
