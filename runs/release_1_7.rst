Release 1.7
===========

Release 1.7 of ``aon_matcher`` is the design, flow and constraints of
commit ``44b6685``. It mends four defects of the release 1.6 RTL in every
revision and derivative (``runs/rtl_mends.rst``) and lays out all nine
layouts again from the mended RTL. The late changes and the fix revisions'
size change are made by the same scripts and patches as in release 1.6 on
the new routed databases, so no script or patch is left unused. The
commits after ``44b6685`` add records, pictures and documents only.

Clean runs
----------

Two runs of::

   make signoff SIGNOFF_FLAGS=--release

were made on ``44b6685``, each from a fresh clone with ``build/`` linked to
an empty folder. Both rebuilt the nine layouts from the RTL and ended
``signoff-summary: all four revisions, the 900 MHz grade and its late
change, the turned slot and the four-bank derivative and its late change
SIGNOFF PASS, every own check passed``.

The first clone stood in a folder with no lock beside it, so every
configuration's lock check was not applicable. It took 5,018 s. The second
clone stood beside the lock, so its lock checks compared the locked limits,
bench and cases. It took 5,071 s, and every figure of
its nine sign-off reports equals the first run's. Its verdicts were:

.. code-block:: text

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_fast-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_quad: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher_quad-eco: 31 passed; not applicable: antenna, rebuilt, levels

Each of the nine gave ``goals 6 of 6`` and ``record 20 of 20`` against the
figures recorded before the run (``runs/signoff.csv``). The nine final DEFs
of both runs and of the development build are the same files, whose sums
are in ``runs/release_1_7.sha256``.

Figures
-------

==============================  ===========  ===========  ===========  ===========  ===========
Figure                          800 MHz      Grade        Turned slot  Four banks   Release 1.6
                                                                                    800 MHz
==============================  ===========  ===========  ===========  ===========  ===========
Setup slack, SS                 +68.7 ps     +67.3 ps     +79.3 ps     +85.9 ps     +74.8 ps
Hold slack, FF                  +12.3 ps     +12.0 ps     +10.3 ps     +8.2 ps      +12.8 ps
Power at the workload           43.7 mW      48.7 mW      43.5 mW      40.9 mW      43.5 mW
Standard-cell area              6,499.1 um2  6,525.8 um2  6,440.0 um2  6,307.8 um2  6,445.5 um2
Synthesized cells               36,876       37,731       36,850       36,582       36,288
Standard cells as placed        43,285       43,937       42,796       41,079       43,005
Hold-repair cells               1,227        840          538          471          1,185
SLVT share                      13.7%        21.5%        13.0%        10.5%        11.2%
IR drop, worst rail             1.12%        1.25%        1.04%        1.28%        1.11%
Port registers from the mean    6.9 ps       8.8 ps       8.9 ps       7.6 ps       23.0 ps
Spare group reach               21.1 um      19.4 um      20.7 um      20.2 um      21.1 um
Mutants, all and control        29 of 30,    29 of 30,    29 of 30,    29 of 30,    29 of 30,
                                20 of 20     20 of 20     20 of 20     20 of 20     20 of 20
Line and branch coverage        99.4, 99.3%  99.4, 99.3%  99.4, 99.3%  99.4, 99.3%  99.5, 99.5%
==============================  ===========  ===========  ===========  ===========  ===========

The 800 MHz column holds for ``base``, ``eco``, ``fix`` and ``eco_fix``,
and each late change has its start's figures (port registers 6.8 ps in
``eco``, 8.7 ps in the grade's late change and 7.1 ps in the derivative's).
The grade is held to its own power and area limits (54 mW, 6,800 um2), and
the turned slot and the four-bank derivative to 6,700 um2. The 800 MHz
revisions' cell area is 0.9 um2 under their 6,500 um2 limit. Every bench
figure is the same in all nine: event interval 1.997 in the workload and
1.987 in the same-row pairs of ``rates``, judge interval 1.000 in every
judge phase, first leg 8 cycles.

Late changes and the size change
--------------------------------

None of the three late changes added, resized or moved a cell. After the
move, on extracted wires, the flow's margins of 45 ps setup and 10 ps hold
held on every port path of ``eco`` and of the grade's late change, whose
leg outputs kept +45.1 ps of setup at SS. In the four-bank derivative's
late change one event input kept +9.5 ps of hold at FF, under the flow's
margin but above sign-off's limit, and the repair changed nothing for it.
The fix revisions' size change used the spare NAND2 and inverter of group
4 and rerouted five nets, as in release 1.6, and changed no cell.

Continuous integration
----------------------

The first CI run on a clean clone of ``44b6685`` with an empty ``HOME``,
made while the first release run shared the machine, failed the base
revision's mutant check:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 26 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=r1_append.sh: Text file busy

The same check run again in the same clone passed (``mutants 2 of 2``, 29
of 30 caught), and every other part of that CI run passed. A second CI run, on a
clean clone of ``28fddde``, whose design, flow and cases are those of
``44b6685``, passed every step in 401 s while the second release run
shared the machine, and a third, on ``fda9dfb`` with the machine to itself,
in 409 s.
