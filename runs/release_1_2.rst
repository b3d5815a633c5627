Release 1.2
===========

Release 1.2 of ``aon_matcher`` is the design, flow and constraints of
commit ``7908529``. It puts spare cells into the base layers and adds two
revisions, ``fix`` and ``eco_fix``, in which an add whose size is above
2^24 - 1 is rejected with ``BAD_SIZE``. That change is made in metal only
on the routed base and late-change databases, by one script, and changes
no cell. ``runs/spares.rst`` gives the runs that decided how. The commits
after ``7908529`` add records and documents, and move the name of one
proof job from the Makefile into the tools include, which leaves every
command of the build the same.

From a fresh clone of ``7908529`` with an empty ``build/``, one run of::

   make signoff SIGNOFF_FLAGS=--release

rebuilt the block from the RTL and ended ``signoff-summary: all four
revisions SIGNOFF PASS and every own check passed`` in 7,666 s
(``runs/clean_run.rst``). The four sign-off reports were release runs with
no pending item, six goals of six and every recorded figure met::

   SIGNOFF PASS aon_matcher-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aon_matcher-fix: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS aon_matcher-eco_fix: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1's record is ``runs/release_1_1.rst`` and release 1.0's is
``runs/release_1_0.rst``. You rebuild either from its own commit in the
same way::

   git checkout 908c897
   make signoff SIGNOFF_FLAGS=--release

Figures
-------

The base column is release 1.2's base revision. The other revisions have
its figures except where the table gives their own.

==================================  ============  ============  ============  ============
Figure                              Limit         1.2 base      1.2 other     1.1 base
==================================  ============  ============  ============  ============
Power at the workload               48 mW         43.5 mW       .             43.4 mW
Standard-cell area                  6,500 um2     6,445.5 um2   .             6,370.8 um2
Hold-repair cells                   2,000         1,185         .             1,270
Standard cells as placed            about 50,000  43,005        .             42,426
Setup slack, SS                     +50 ps (aim)  +74.8 ps      .             +91.8 ps
Hold slack, FF                      0             +12.8 ps      .             +10.2 ps
Port registers from the mean        62.5 ps       23.0 ps       .             13.8 ps
IR drop, worst rail                 3%            1.11%         .             1.11%
SLVT share of cells                 35%           11.2%         .             14.7%
Die area                            39,711 um2    39,710.7 um2  .             39,710.7 um2
Mean clock arrival, SS              .             323.9 ps      .             305.2 ps
Leg link free span                  70, 10 um     70.08 um      10.08 um      70.08 um
                                                                (eco)
Utilization by the netlist          53%           52.94%        52.93% (fix)  52.94%
Mutants caught, all and control     85%, 70%      29 of 30,     same (fix)    29 of 30,
                                                  20 of 20                    20 of 20
Line and branch coverage            90%           99.5%, 99.5%  same (fix)    99.5%, 99.5%
==================================  ============  ============  ============  ============

Spare cells
-----------

==================================  ==========================================
Figure                              Base layers, every revision
==================================  ==========================================
Groups                              45, each of 12 cells
Cells                               540: 90 ``INVx1``, 90 ``NAND2x1``, 90
                                    ``NOR2x1``, and 45 each of ``BUFx2``,
                                    ``AOI21x1``, ``OAI21x1``, ``XOR2x1``,
                                    ``SDFHx1`` and ``TIELOx1``
Area                                59.7 um2, 0.93% of the standard cells
Farthest standard cell from a       21.1 um (limit 25 um)
group
==================================  ==========================================

The metal-only change
---------------------

==================================  ===============  ===============
Figure                              ``fix``          ``eco_fix``
==================================  ===============  ===============
Spares used                         NAND2x1, INVx1   the same
Nets rerouted                       5                5
Wire added                          25.0 um          25.1 um
Changed paths, setup at SS          +693.6 ps        +693.6 ps
Changed paths, hold at FF           +61.6 ps         +61.6 ps
Cells added, removed, moved,        0                0
resized (frozen check)
Layers changed                      M1 to M7         M1 to M7
==================================  ===============  ===============

Both fix revisions use the same two spares, one ``NAND2x1`` and one
``INVx1`` of group 4, beside the order link's capture registers. The
patch drives the size compare's loads with ``NAND(INV(size == 0), upper
byte == 0)``. Each fix revision is proved equal to the changed RTL by the
sign-off command's equivalence and RTL checks, and its chains are proved
equal to its start layout's with ``scan_en`` held at 1. Its scan shift
simulation and four-state check pass, the latter on the fix cases with the
patched model. The ``[[fault]]`` that inverts the new compare is caught by
the bench in both fix configurations.

What changed and why
--------------------

* Spare cells, so that a logic fix after the base layers are frozen can be
  made in metal only. They are placed over the standard-cell area rather
  than the placed cells, since routed repair places cells where placement
  left none.
* The clock tree reaches the spare flops, which are scan flops in the
  chains. The tree builder is given buffers alone, rooted on ``BUFx12f``,
  because with the spares it put inverters into the trunk. The registers'
  mean arrival at SS moved from 305.2 to 323.9 ps.
* The late change repairs its moved port nets' slew and load on every run.
  A first late change on the new base failed sign-off's slew check on ten
  leg drivers. The repair changed no cell in the release, whose leg
  drivers were within their limits.
* The project's own proofs of a layout against the RTL start from a reset
  of three ticks, since without it the spare flops left the proof without
  an answer.

Margins that moved
------------------

* Setup at SS fell from +91.8 to +74.8 ps on the judge loop. The flow
  repairs setup to 45 ps, so margin above that is not held from one layout
  to the next. The tree changed with the spares and the buffer list, and
  the cause of the 17 ps was not traced further.
* Hold at FF rose from +10.2 to +12.8 ps and the hold-repair cells fell
  from 1,270 to 1,185.
* The SLVT share fell from 14.7 to 11.2%.
* Power rose from 43.4 to 43.5 mW and the standard-cell area from 6,370.8
  to 6,445.5 um2, of which 59.7 um2 are the spares, leaving 54.5 um2 below
  the goal.

Open items
----------

* The SRAM views are typical only, so SRAM paths, power and IR drop, and
  the saving of gating their clocks, are estimates.
* A macro that is not clocked keeps its read data, so the bench cannot
  show a read of stale data (Calamander-AON design review, R18).
* The power feed pitch on the chip's M9 is an assumption.
* The sign-off DRC deck samples 84 of 420 windows.
* Mutant 27 survives the bench.
* The late change's timing repair changed no cell, so it ran with effect
  only in a trial with forced margins.
* Flat timing with the top level was not run, and ``make hold-compare`` was
  not run on this release.
