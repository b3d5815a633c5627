Table of runs
=============

Each row is one run that decided something. Slack is at the slow corner
with 5% derates, 10% on the SRAMs and 35 ps of setup uncertainty, and hold
at the worse corner. Overflow and DRC are given once the stage that
measures them has run. The run records beside this table give the paths,
the causes and the fixes.

=====================  ===========  ============  =========  ========  =========  ==========  ===  ==============================
Run                    Commit       Stage         WNS (ps)   TNS (ps)  Hold (ps)  Overflow    DRC  Area
=====================  ===========  ============  =========  ========  =========  ==========  ===  ==============================
First synthesis        ``7ceb302``  synthesis     +3 (est.)  .         .          .           .    40,329 cells, 5,575 um2
High effort            ``89d2f49``  synthesis     +1 (est.)  .         .          .           .    36,345 cells, 5,328 um2
Current netlist        ``ca9c43d``  synthesis     +1 (est.)  .         .          .           .    36,363 cells, 5,332 um2
First placement        ``07f596c``  placement     -147.7     .         .          .           .    .
Placement with repair  ``0acffad``  placement     +66.5      0         .          42 (trial)  .    core 137.6 x 275.4 um, 53.0%
Placement, record      ``796f355``  placement     +63.8      0         .          59 (trial)  .    cells 5,332 um2
First whole sign-off   ``9a8b785``  sign-off      +70.8      0         +8.1       .           0    IR drop 9.80%, failed
Tree and SRAM taps     ``c6888fb``  clock tree    +41.1      0         +10.0      .           .    cells 6,540 um2
Global route           ``c6888fb``  global route  +46.3      0         +10.0      0           .    cells 6,704 um2
Routed repair          ``d048260``  final         +58.9      0         +13.5      0           0    cells 6,744 um2
Whole sign-off, PASS   ``93c0fd2``  sign-off      +71.2      0         +13.4      0           0    46,660 cells, 6,744 um2, 57.1%
Late-change ECO, PASS  ``fe02a90``  ECO sign-off  +71.2      0         +13.4      0           0    0 cells changed, 130 nets
Clean rebuild, both    ``7b8812f``  sign-off      +71.2      0         +13.4      0           0    both revisions PASS, 1,746 s
Release trial, both    ``122c0dd``  sign-off      +71.2      0         +13.4      0           0    both revisions PASS, 1,568 s
Release, base          ``0315b95``  sign-off      +71.2      0         +13.4      0           0    46,660 cells, 6,744 um2, PASS
Release, late change   ``0315b95``  ECO sign-off  +71.2      0         +13.4      0           0    0 cells changed, PASS
Root branch, trial     .            final         +19.2      0         +13.2      0           0    4,729 hold buffers
Level 2 branch         ``0d60937``  sign-off (4)  +56.9      0         +13.0      .           .    43.3 mW, 4,688 hold buffers
Scan order by leaf     ``8abe07d``  sign-off      +56.4      0         +13.1      0           0    6,324.0 um2, record failed
Outline kept, trial    .            final         +46.4      0         +10.1      0           0    3,586 hold buffers
Setup margin 45        ``76822c8``  sign-off      +91.8      0         +10.2      0           0    6,370.8 um2, 43.4 mW, PASS
Release 1.1, both      ``908c897``  sign-off      +91.8      0         +10.0      0           0    both revisions PASS, 1,824 s
Spares, placed cells   .            final         .          .         .          0           0    spare reach 25.8 um, failed
Spares, buffer list    ``40f8e01``  sign-off      +66.7      0         +11.0      0           0    6,432.8 um2, 43.6 mW, PASS
Same, late change      ``40f8e01``  ECO sign-off  +66.7      0         +10.8      0           0    slew 365.7 ps of 320, failed
Tree on BUFx12f root   ``04d7511``  sign-off      +74.8      0         +12.8      0           0    6,445.5 um2, 43.5 mW, PASS
Same, late change      ``04d7511``  ECO sign-off  +74.8      0         +12.8      0           0    0 cells changed, PASS
Metal-only fix         ``04d7511``  ECO sign-off  +74.8      0         +12.8      0           0    0 cells changed, 5 nets, PASS
Same, on late change   ``04d7511``  ECO sign-off  +74.8      0         +12.8      0           0    0 cells changed, 5 nets, PASS
Release 1.2, four      ``7908529``  sign-off      +74.8      0         +12.8      0           0    four revisions PASS, 7,666 s
900 MHz, old netlist   .            global route  +26.0      0         -54.0      0           .    1.25 ns netlist, placed -64.6
900 MHz grade          ``d411eec``  synthesis     0 (est.)   .         .          .           .    37,280 cells, 5,400.8 um2
900 MHz grade          ``d411eec``  global route  +49.6      0         -63.0      0           .    placed -38.4 ps, SLVT 10.2%
900 MHz grade          ``d411eec``  final         +72.9      0         +12.6      0           .    hold repaired on routes
900 MHz grade, record  ``d411eec``  sign-off      +82.3      0         +11.5      0           0    6,482.6 um2, 48.6 mW, PASS
Release 1.3, five      ``d726e04``  sign-off      +74.8      0         +11.5      0           0    five PASS, 6,577 s; grade +82.3
Turned slot            ``6777a67``  placement     +65.9      0         .          .           .    41,007 cells, SLVT 10.2%
Turned slot            ``6777a67``  global route  +52.8      0         -55.9      0           .    judge loops +150 or more
Turned slot            ``6777a67``  final         +78.0      0         +13.0      0           0    hold repaired on routes
Turned slot            ``6777a67``  sign-off      +82.0      0         +12.8      0           0    6,405.8 um2, 43.5 mW, record
Release 1.4, first     ``a4deaad``  sign-off      +74.8      0         +11.5      0           0    make race in pair 3, stopped
Same, resumed          ``3ac5d26``  sign-off      +74.8      0         +11.5      0           0    six PASS, not a clean run
Release 1.4, second    ``d36d6d3``  sign-off      +74.8      0         +11.5      0           0    six PASS, two proofs no answer
Release 1.4, six       ``e3e95e4``  sign-off      +74.8      0         +11.5      0           0    six PASS, 6,219 s; slot +82.0
Four banks             ``d57a8be``  synthesis     +4 (est.)  .         .          .           .    36,484 cells, 5,321.8 um2
Four banks, first      ``f973cf2``  placement     +16.5      0         .          .           .    52.77%, judge loops +187 up
Four banks, first      ``f973cf2``  global route  +52.7      0         -66.1      0           .    judge loops +139 up
Four banks, first      ``f973cf2``  final         +72.3      0         +12.9      0           0    2,228 hold buffers
Four banks, first      ``f973cf2``  sign-off      +80.4      0         +12.8      0           0    ev_valid on a gate, failed
Four banks, second     ``57e55c9``  final         +74.1      0         +10.1      0           0    276 hold buffers
Four banks, record     ``57e55c9``  sign-off      +84.0      0         +8.3       0           0    6,283.2 um2, 40.8 mW, PASS
Release 1.5, seven     ``1686531``  sign-off      +74.8      0         +8.3       0           0    seven PASS, 7,274 s
Grade, late change     ``5fa1663``  ECO sign-off  +82.3      0         +11.5      0           0    23 cells resized, PASS
Four banks, late chg.  ``5fa1663``  ECO sign-off  +84.0      0         +7.9       0           0    5 cells resized, PASS
Release 1.6, nine      ``634e30d``  sign-off      +74.8      0         +7.9       0           0    nine PASS, 9,590 s
Mended RTL, base       ``5c649e0``  sign-off      .          .         .          0           .    run limit, scan_out[7], failed
Mended RTL, record     ``ffaa809``  sign-off (8)  +68.7      0         +8.2       0           .    nine recorded, 6,499.1 um2
Release 1.7, no lock   ``44b6685``  sign-off      +68.7      0         +8.2       0           0    nine PASS, 5,018 s
Release 1.7, nine      ``44b6685``  sign-off      +68.7      0         +8.2       0           0    nine PASS, 5,071 s
=====================  ===========  ============  =========  ========  =========  ==========  ===  ==============================

Synthesis slack is the synthesis tool's own estimate after layout. The
placement runs use ideal clocks, and their overflow comes from a trial
global route outside the flow. The clock tree and route rows are the flow's
own figures, and the sign-off rows the sign-off command's, on extracted
parasitics. Sign-off (4) ran only the slack, clocks, electrical and power
checks. The rows from the clean rebuild to release 1.0, and release 1.1,
are whole
``make signoff`` runs from a fresh clone (``runs/clean_run.rst``), as are
releases 1.2 to 1.7. The release 1.2 rows before it are development runs of
``make signoff-base`` and the other revisions' targets
(``runs/spares.rst``).

The four-bank rows are the two layouts of ``aon_matcher_quad``
(``runs/quad.rst``). The first one's sign-off failed the electrical check on
a bare port and its own checks the hold-cell target. The second fixed both
and recorded the derivative's figures. The release 1.5 row is the release
run (``runs/clean_run.rst``, ``runs/release_1_5.rst``).

The turned-slot rows are the first and only layout of ``aon_matcher_wide``
(``runs/wide.rst``). Its first sign-off failed only the record check, which
has no row before a run with ``--record``. The release 1.4 rows are the
first release run and its resumed end, the second release run, which
stopped in the own checks, and the release run (``runs/clean_run.rst``,
``runs/release_1_4.rst``).

The 900 MHz rows are the grade's development runs at 1.111 ns
(``runs/fast.rst``). Its global route rows give hold before the routed
repair, and the old-netlist row placed the fix revisions' 1.25 ns netlist
with the grade's settings, by hand and outside make.

The mended-RTL rows are the development runs of release 1.7
(``runs/rtl_mends.rst``). The first sign-off of the new base failed on the
bench's run limit and on a scan chain that ended on a spare flop, and was
stopped after its netlist simulations. Sign-off (8) ran only the bench,
size, placement, slack, constrained, exceptions, power and routing checks
with ``--record`` on each of the nine layouts. The two release 1.7 rows
are the clean runs, the first from a clone with no lock beside it
(``runs/release_1_7.rst``).

The late-change rows are the first runs of ``aon_matcher_fast-eco`` and
``aon_matcher_quad-eco`` on the routed grade and derivative of release
1.5's clean run, whose sign-offs recorded their rows in
``runs/signoff.csv`` (``runs/late_change.rst``).
