Late change on the grade and the four-bank derivative
=====================================================

Release 1.6 makes the late change of the 800 MHz base on the routed
900 MHz grade and on the routed four-bank derivative, so that every product
of the first chip has a revision for the book partition's next floorplan:

======================================  ===========================  ===========================
                                        ``aon_matcher_fast-eco``     ``aon_matcher_quad-eco``
======================================  ===========================  ===========================
Start layout                            ``aon_matcher_fast``         ``aon_matcher_quad``
Layout settings                         ``flow/config_fast.mk``,     ``flow/config_quad.mk``,
                                        1,111 ps                     256x256 views, 1,250 ps
Work folder                             ``build/fast_eco_layout``    ``build/quad_eco_layout``
Sign-off configuration                  ``signoff/aon_matcher_``     ``signoff/aon_matcher_``
                                        ``fast-eco.toml``            ``quad-eco.toml``
Locked limits                           those of the grade           those of the derivative
======================================  ===========================  ===========================

Both are made by the late change's one script, ``flow/eco_io.tcl``, which
also makes ``eco``. It takes the start database and its constraints by
variable, writes into the flow's results folder, and reads the period from
the constraints' ``AON_PERIOD_PS``. It raises the event input delay and the
leg output delay to 625 ps, moves the 130 pins of the leg link
(``leg_valid``, ``leg_ready`` and the 128 data bits) 1,250 M4 tracks south
with shape, layer, edge and bit order unchanged, locks every placed cell,
reroutes the leg nets, and repairs only the cells on the port nets.
``leg_ready`` keeps its 500 ps input budget. This record gives the first
run of each, made with the scripts and make rules of commit ``5fa1663`` on
the routed grade and derivative of release 1.5's clean run, which you
repeat with::

   make fast-eco signoff-fast-eco fast-eco-checks views-fast-eco
   make quad-eco signoff-quad-eco quad-eco-checks views-quad-eco
   make eco-outlines

The logs lie in ``build/fast_eco_layout/logs/asap7/aon_matcher/fast/5_eco.log``
and ``build/quad_eco_layout/logs/asap7/aon_matcher/quad/5_eco.log``. The
script's own slacks below are on global routes before the move and on
extracted routes after it, with the flow's constraints at 625 ps. Its
changes to report each corner and the worst path of each group left
``eco`` as it was: rerun on release 1.5's routed base, it wrote a final
DEF equal to release 1.5's.

Port groups
-----------

Setup slack at the slow corner and hold slack at the fast corner, in ps:

=========================  ==============  ==============  ==============
Port group                 ``eco``         Grade           Four banks
=========================  ==============  ==============  ==============
Event inputs, before       +208.2 / +24.4  +133.8 / +17.8  +243.0 / +6.0
Event inputs, after        +214.3 / +25.5  +131.6 / +26.6  +256.2 / +7.9
Leg outputs, before        +340.0 / +28.3  +55.6 / +37.1   +201.0 / +20.3
Leg outputs, after         +291.8 / +43.9  +79.1 / +47.5   +157.2 / +43.3
``leg_ready``, before      +247.4 / +36.0  +212.3 / +17.2  +320.7 / +20.3
``leg_ready``, after       +224.5 / +50.6  +179.0 / +41.6  +309.9 / +32.4
=========================  ==============  ==============  ==============

The other two slacks of each group, hold at the slow corner and setup at
the fast one, lie far above these:

=========================  ===============  ===============
Port group, after          Grade            Four banks
=========================  ===============  ===============
Event inputs               +74.7 / +295.5   +25.9 / +423.4
Leg outputs                +96.2 / +258.6   +100.2 / +391.7
``leg_ready``              +115.7 / +376.1  +83.2 / +505.7
=========================  ===============  ===============

The ``eco`` column comes from the script's rerun on release 1.5's base;
its record (``runs/eco.rst``) gives an older base's figures. The plan
expected the grade's groups near +114, +143 and +96 ps after the move, by
taking 139 ps from ``eco``'s older figures. Where the time goes on each
worst path at the slow corner, after the move:

* Grade, event inputs, ``ev_valid`` to ``u_event_in.capture_valid``,
  +131.6 ps. Of the 1,111 ps, 625 are the budget, 35 the uncertainty and
  27.5 the register's setup. The port wire takes 21 ps, the input buffer,
  an ``HB1xp67`` delay cell, 144 ps with its wire, and the ``AND2x2`` in
  front of the register 69 ps. The capturing
  register's clock arrives 57 ps before that of the reference register,
  from which the budget counts.
* Grade, leg outputs, ``u_leg_out.out_data[3]`` to ``leg_data[3]``,
  +79.1 ps, the group that falls short of the plan. From the launching
  clock edge, the register's ``QN`` takes 160 ps into 10.8 fF at a 174 ps
  slew, the ``INVx1`` after it 95 ps, the port buffer 67 ps and the port
  wire 19 ps. The register is an RVT ``SDFHx1``; in ``eco`` the worst leg
  register is an LVT ``SDFHx1``, whose ``QN`` takes 103 ps into 8.2 fF.
  The 60 um longer wire cost the group 21.5 ps on global routes, and the
  repair won back 28.4 ps there by swapping the port buffers to SLVT
  (below).
* Grade, ``leg_ready`` to the enable of ``u_leg_out.u_skid_gate``,
  +179.0 ps. The path takes the 500 ps budget, the port wire 17 ps, an
  input buffer 53 ps, a ``NOR2`` 27 ps and an ``OA211`` 81 ps, against the
  clock gate's setup of 42.8 ps and the uncertainty. The gate's clock comes
  174 ps before the reference register's.
* Four banks, event inputs, ``ev_valid`` through its kept port buffer and
  two inverters to ``u_event_in.capture_valid``, +256.2 ps. The two
  ``INVx1`` take 176 ps with their wires.
* Four banks, leg outputs, ``u_leg_out.out_data[9]`` to ``leg_data[9]``,
  +157.2 ps. The register, three ``INVx1`` and the port buffer take 366 ps
  from the launching edge, the port wire 19 ps.
* Four banks, ``leg_ready`` to the skid gate's enable, +309.9 ps.

The repair step
---------------

The script repairs slew and load on the port nets on every run, and
timing only where a port path misses the flow's margins of 45 ps setup and
10 ps hold. Every cell off the port nets is held and locked.

* Grade: two leg output paths missed the setup margin after the move, at
  +34.1 ps on global routes. The repair swapped 23 of the leg link's port
  buffers from RVT or LVT ``BUFx2`` to SLVT, in place, and moved, added
  and removed nothing: 23 of 43,263 cells, 0.053% against the limit of 3%.
* Four banks: event input hold paths missed the 10 ps margin at the fast
  corner before the move already (+6.0 ps; the change does not touch the
  minimum input delay of 0). The repair resized five event input buffers to
  ``HB1xp67`` and ``HB2xp67`` delay cells, in place: 5 of 40,991 cells,
  0.012%. The worst end, ``ev_data[72]``, was not among them, since its
  input buffer is followed by a hold buffer already. The sign-off hold
  slack went from +8.3 to +7.9 ps on that same end; the cause of the
  0.4 ps was not traced.

The detailed router ended with no marker, after six rounds in the grade
(3, 3, 3, 1, 1, 0) and two in the derivative (5, 0). The sign-off's frozen
check counts 132 rerouted nets in the grade and 136 in the derivative: the
130 leg nets and the nets of the repaired cells. Signal wire grew from
466,687 to 473,545 um in the grade and from 414,625 to 422,018 um in the
derivative.

Sign-off
--------

Each ran the whole sign-off with its own configuration and ``--record``,
on 7 threads side by side::

   signoff run signoff/aon_matcher_fast-eco.toml --record -j 7 --out build/signoff_fast_eco
   signoff run signoff/aon_matcher_quad-eco.toml --record -j 7 --out build/signoff_quad_eco

Both ended in ``SIGNOFF PASS`` with 30 checks passed, in 31 and 32
minutes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 283 s
           note: pins: frozen.except allows 130 changes
   PASS  slack        36 of 36 items passed, 349 s
   figures: cells_added=0 cells_removed=0 cells_resized=23 cells_moved=0 nets_rerouted=132
   SIGNOFF PASS aon_matcher_fast-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

   PASS  frozen       8 of 8 items passed, 274 s
           note: pins: frozen.except allows 130 changes
   PASS  slack        36 of 36 items passed, 346 s
   figures: cells_added=0 cells_removed=0 cells_resized=5 cells_moved=0 nets_rerouted=136
   SIGNOFF PASS aon_matcher_quad-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen table of each holds the logic, ports, pins, pin order, outline,
clock tree and placement against its start's final DEF and excepts only
the 130 leg link pins, ``leg_ready`` among them.

=================================  ==========  ==========  ==========  ==========
Figure                             Grade       Its late    Four banks  Its late
                                               change                  change
=================================  ==========  ==========  ==========  ==========
Setup slack, func, SS              +82.3 ps    +82.3 ps    +84.0 ps    +84.0 ps
Setup slack, func, TT / FF         +290.3 /    +227.6 /    +344.8 /    +344.8 /
                                   +361.5 ps   +287.7 ps   +478.7 ps   +426.5 ps
Hold slack, func, FF               +11.5 ps    +11.5 ps    +8.3 ps     +7.9 ps
Port registers from the mean, SS   9.0 ps      8.9 ps      9.4 ps      9.4 ps
Clock latency, skew                338.3,      338.4,      332.9,      332.9,
                                   26.0 ps     25.9 ps     21.2 ps     21.2 ps
Power at the workload              48.6 mW     48.6 mW     40.8 mW     40.8 mW
Standard-cell area                 6,482.6     6,482.6     6,283.2     6,283.2
                                   um2         um2         um2         um2
IR drop, worst rail                1.25%       1.25%       1.28%       1.28%
Router and DRC markers             0, 0        0, 0        0, 0        0, 0
=================================  ==========  ==========  ==========  ==========

The worst setup slack at the slow corner is the start's in both, on a
path inside the block. The setup slack at the typical and fast corners
fell by 63 and 74 ps in the grade and by 52 ps at the fast corner in the
derivative, as the event input budget grew by 125 ps; the paths behind
those figures were not read. The SRAM views are typical only, so every
path through an SRAM is an estimate.

Own checks
----------

``make fast-eco-checks`` and ``make quad-eco-checks`` run the start
layout's own checks at the late change's free span of 10 um: floorplan,
pin side, layer, track and order, scan chains and shift, four-state, cell
shares, hold-repair and spare targets, the proof of the layout against its
own RTL copy, and the proof against its start layout with ``scan_en`` free
and the scan outputs compared. Both passed every item:

=================================  ===================  ===================
Check                              Grade's late change  Four banks' late
                                                        change
=================================  ===================  ===================
Free span below the leg link       10.080 um            10.080 um
SLVT share of cells                18.3% (limit 35%)    10.2% (limit 35%)
Hold-repair cells                  891 (limit 2,000)    299 (limit 2,000)
Spare groups, reach                40, 19.6 um          38, 20.2 um
Scan chains                        8, 7,452 flops       8, 7,322 flops
Proof against own RTL              PASS                 PASS
Proof against start layout         PASS                 PASS
=================================  ===================  ===================

The proofs ran in ``build/checks_fast_eco/proofs`` and
``build/checks_quad_eco/proofs``, which no other job of ``make signoff``
empties.

Views and outline
-----------------

``make views-fast-eco`` and ``make views-quad-eco`` wrote the hand-off
views of each from its own layout and sign-off extraction, at its own
period and at the 625 ps budgets, and checked them at that period: both
passed. Written from the grade's late change with no period set, that is
at the constraints' default of 1,250 ps, and checked at 1,111 ps, the
views failed the period check and passed everything else:

.. code-block:: text

   check_views: constraints of both modes: PASS
     func constraints: clk period 1250.0 ps, expected 1111 ps
     FAIL func constraints give clk a period of 1250 ps, expected 1111 ps
     shift constraints: clk period 10000.0 ps, expected 10000 ps
     timing views' constraints: clk period 1250.0 ps, expected 1111 ps
     FAIL timing views' constraints give clk a period of 1250 ps, expected 1111 ps
   check_views: clock period 1111 ps: FAIL, 2 faults
   check_views: FAIL, 2 faults

``make eco-outlines`` compared each abstract with ``eco``'s: the same
size, origin and all 347 pins with their directions, uses, layers and
rectangles (``check_outline: PASS``).
