Sign-off of the base revision
=============================

The whole sign-off ran once on the routed base revision, with the layout of
commit ``93c0fd2`` and the tree of commit ``3d17a09``, and recorded its main
figures in ``runs/signoff.csv``::

   signoff run signoff/aon_matcher.toml --record --out build/signoff_full

It ended in ``SIGNOFF PASS``. The verdict lines of its report follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  bench        15 of 15 items passed, 44 s
   PASS  macros       11 of 11 items passed, 62 s
   PASS  crossings    3 of 3 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  corners      11 of 11 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 184 s
   PASS  gatesim      24 of 24 items passed, 292 s
   PASS  routing      5 of 5 items passed, 313 s
   PASS  power        3 of 3 items passed, 405 s
   PASS  drc          3 of 3 items passed, 419 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  exceptions   3 of 3 items passed, 479 s
   PASS  constrained  19 of 19 items passed, 479 s
   PASS  clocks       10 of 10 items passed, 480 s
   PASS  sdc          20 of 20 items passed, 480 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aon_matcher-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

===============================  ==============  ==============
Figure                           Value           Limit
===============================  ==============  ==============
Setup slack, func, SS / TT / FF  +71.2 / +333.9  +50 ps (aim)
                                 / +459.6 ps     at SS, else 0
Hold slack, func, SS / FF        +35.3 / +13.4   0
                                 ps
Setup slack, shift, SS           +559.1 ps       0
Clock latency, skew              311.3 ps,       .
                                 49.9 ps
Port registers from the mean     17.9 ps         62.5 ps
Clock pin slew, typical          26.8 ps         60 ps
IR drop, worst rail              1.62%           3%
Power at the workload            65.2 mW         .
Router and DRC markers           0, 0            0
Line and branch coverage         99.5%, 99.5%    90%
Mutants caught, all / control    29 of 30, 18    85%, 70%
                                 of 20
Placed cells, utilization        46,660, 57.1%   .
===============================  ==============  ==============

The SRAM views are typical only, so every path through an SRAM is timed
with a 10% derate and is an estimate, as are the macros' share of power and
IR drop. The DRC deck checked 84 of the die's 420 windows.
