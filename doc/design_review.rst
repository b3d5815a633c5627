Calamander-AON design review
============================

The plan was reviewed before design work by working concrete cases through
it. A second review of the plan added R12 to R15, and a review of the gated
SRAM clocks, their tree branches and the chains stitched by clock leaf
added R16 to R19. A review of release 1.2's spare cells and its change of
the largest add size, made in metal only, added R20 to R22. A review of the
plan for the 900 MHz grade added R23 to R26, and a review of the plan for
the block in the turned slot added W1 and W2, and a review of the plan for
the four-bank derivative added Q1, and a review of the plan for the late
change on the grade and the four-bank derivative added L1 to L4. Each row
gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their plusargs. The bench runs are
those of the sign-off command's bench check, which ``make signoff`` runs for
every revision. The fix revisions run them on the cases in
``tests/cases/fix``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - An add that does not fit starts an append to a list. An event on the
       same list reads the old head-tail-count word, fires the old head and
       writes a stale count over the append, losing the new entry.
     - High
     - The sequencer holds a packet whose list has a head-tail-count or
       entry write in flight, or an unlink queue draining.
     - ``+test=r1_append``
   * - R2
     - Back-to-back positive events on one row were held until the first
       walk ended, giving 4 to 5 cycles an event.
     - High
     - The second event on the row is staged while the first walk runs,
       and is read again only if that walk fires. See also R13.
     - ``+test=r2_same_row``, the same-row phase of ``+test=workload``
       (``FIGURE event_interval``)
   * - R3
     - The head entry was fetched only when the staged row moved into the
       working row, leaving an idle judge cycle after each walk.
     - Medium
     - The head entry is fetched in the event's write slot.
     - ``FIGURE event_interval`` of ``+test=workload``
   * - R4
     - With one leg snapshot, a second fit depended on the first fill's
       last leg leaving in the same cycle, a path through the leg emitter.
     - Medium
     - Two snapshots used in turn, each with a registered busy flag.
     - ``FIGURE judge_interval`` of ``+test=workload``, and the setup
       slack of every routed revision at sign-off
   * - R5
     - Unlinking a fired order rewrote its predecessor on the single-port
       entry macros while the walk read the next entry, giving 1.5 cycles
       an order.
     - High
     - The first four unlinks of a walk wait in a queue that drains after
       the walk. Later ones are found again after the walk by following
       the old chain against the fired indices in the free ring, so the
       judge never stalls for an unlink.
     - ``+test=r5_unlink``, the judge phases of ``+test=rates``,
       ``FIGURE judge_interval``
   * - R6
     - Three macro rows and a west column did not fit the outline at 53%
       utilization.
     - High
     - Macro rows fixed, channels and column sized from the computed
       outline, the fallback dropped.
     - The floorplan check of the placed design in CI and of every routed
       revision in ``make signoff``
   * - R7
     - A cell ceiling of 100,000 could be read as the size target.
     - Medium
     - No change. The ceiling guards against a runaway netlist, and the
       size follows the cell report and the ``LEVELS`` rule.
     - The cell report of the synthesized netlist and of every routed
       revision in ``make signoff``
   * - R8
     - A fill and a book event cross, and clamping at 0 lost quantity, so
       the restore could not be exact.
     - High
     - Signed depth, never clamped. A fit needs a row that does not fall up
       to the limit. Legs carry the last applied event's stamp.
     - ``+test=r8_crossing``
   * - R9
     - An add of size 0 fitted any row and left a snapshot busy for ever,
       and a limit beyond ``LEVELS`` gathered a missing level.
     - High
     - Order decode rejects both with status codes. A snapshot is free once
       no nonzero take is left.
     - ``+test=r9_malformed``
   * - R10
     - A reset of the block alone left the copy behind the book and cut a
       fill after its first leg.
     - Medium
     - The reset clears everything and cuts unfinished fills. The book
       discards them and sends its depth again.
     - ``+test=reset``
   * - R11
     - Leg pins on M6 could not move exactly 60 um.
     - Medium
     - All west-edge pins on M4, with 60 um plus the corner keep-out free
       below the leg link.
     - The floorplan check in CI, and in ``make signoff`` with 10 um left
       below the moved leg link of the late change
   * - R12
     - An order fits while a level beyond its limit is below its size. The
       take beyond the limit came out negative, a negative leg left, and
       the copy kept a phantom depth after the book's return.
     - High
     - Every level beyond the limit loses exactly the order's size and
       gets no take.
     - ``+test=r8_crossing``
   * - R13
     - Alternating +100 and -100 events on one row restarted the walk at
       the head every two cycles, so an order further down never fired.
     - High
     - Each walk finishes on its own event's row. One later event on the
       row is staged and read again if the walk fires.
     - ``+test=r2_same_row``
   * - R14
     - A book that takes one fill at a time keeps ``leg_ready`` low until
       its returns are sent, while the returns wait for the walk, which
       waits for ``leg_ready``. Both partitions stop.
     - High
     - Integration rule: ``leg_ready`` never waits for ``ev_ready`` or
       ``ord_ready``, with return storage stated.
     - Integration notes. ``+test=backpressure`` shows that the block keeps
       every record across long ``leg_ready`` stalls.
   * - R15
     - After a reset of the block alone, a queued event or the return of a
       fill from before the reset is applied on top of the resent depth.
     - Medium
     - Integration rule: the book discards queued events and returns and
       settles finished fills before it sends its depth.
     - Integration notes. ``+test=reset`` shows that nothing is accepted
       until the sweep ends.
   * - R16
     - The RTL's ``ICGx1`` drives a macro clock pin of 25 fF with a
       transition near 300 ps at the slow corner, beyond the macro view's
       227 ps limit, on all twelve macros.
     - High
     - The layout sizes every SRAM clock gate to ``ICGx8DC`` where it
       places it beside the pin.
     - Sign-off's electrical and clocks checks on every revision.
   * - R17
     - The entry macros' gate enable holds ``entry_addr[8]``, which comes
       from the link read out of the entry macro, so the walk hop now ends
       at a gate clocked about 37 ps before the macro, with 50 ps of setup.
       The timing budget did not list that path.
     - Medium
     - The budget lists the SRAM gate enable at 885 ps. The entry gates'
       enables had +175 ps of setup slack at the slow corner in the flow's
       extracted timing of the first routed layout, so the RTL is kept.
     - Sign-off's slack check on every revision.
   * - R18
     - A macro that is not clocked keeps its read data, where its model
       leaves the data unknown after a cycle without access, so the bench
       can no longer show a read of stale data.
     - Low
     - Every read data consumer was traced through the RTL and uses the
       data only in the cycle after its access. No check covers it, and
       the locked bench has no assertion for it.
     - None. Listed as open.
   * - R19
     - The chains stitched again after the tree exist only from the clock
       tree stage on, so the placed design's checks see the chains by
       location.
     - Low
     - The floorplan and scan targets and the shift simulation run again on
       each routed revision.
     - The layout checks of ``make signoff`` for every revision.
   * - R20
     - Not every upper size bit was tested. A decode of ``size[30:24]``,
       which accepts an add of 0x8000_0000, passed all twelve fix cases, as
       did decodes that leave out bit 27 or bit 30.
     - Low
     - ``r9_malformed`` of the fix cases sends an add of size 2^k for every
       k from 24 to 31, each of which must give ``BAD_SIZE``.
     - ``+test=r9_malformed`` on the fix revisions, which fails the decode
       of ``size[30:24]``. The proof of each fix layout against the changed
       RTL.
   * - R21
     - No fix case held a cancel, halt or set-partition packet whose size
       field had upper bits set, so a change that also rejected those
       packets passed every case.
     - Low
     - The fix cases give those packets sizes above 2^24 - 1. The halt must
       give no record, the cancel must succeed and the set-partition
       number must show in the next record.
     - ``+test=r9_malformed`` on the fix revisions, which fails a decode
       that rejects such a cancel or halt.
   * - R22
     - The add of 2^24 sent as the first packet after a reset was cut off
       by the next reset, so its record was never checked.
     - Low
     - The case follows the add with a cancel of its own order and waits
       for both records before the next reset.
     - ``+test=reset`` on the fix revisions, which fails a decode of
       ``size[31:25]``.
   * - R23
     - A speed change in the shared RTL makes ``make signoff`` synthesize
       and route the 800 MHz base again, so the metal-only fixes land on a
       base that was never frozen, and a speed edit beside the size patch's
       hunks stops that patch from applying.
     - High
     - The 800 MHz RTL, constraints and flow settings stay as they are. The
       grade has its own copy of the sources, made by ``make fast-source``,
       and flow settings of its own in ``flow/config_fast.mk``. It needed
       no speed patch.
     - ``make release-defs`` in ``make signoff``, which compares the four
       800 MHz final DEFs with release 1.2's sums before any sign-off. The
       grade's proof against the size-patched RTL.
   * - R24
     - With a pending row for the grade, a release-mode run of its sign-off
       fails and the step runner stops before the later checks and views.
     - Medium
     - While the grade has a pending row its sign-off runs without
       ``--release`` (``SIGNOFF_FAST_FLAGS``), and the release says that the
       grade is not signed off. The grade closed, so no row was needed.
     - The step log of the release run.
   * - R25
     - The floorplan check holds the synthesized netlist to 53% of the core
       within half a point, about 217 um2 above the fix netlist, while the
       grade's cell-area goal allows more, so a netlist that meets every
       goal could fail the check.
     - Medium
     - The check stays as it is, so the grade's synthesized cells must stay
       within about 5,530 um2. The 6,800 um2 goal bounds the placed cells.
     - ``make fast-check`` in CI, and the grade's routed checks (53.15% with
       5,400.8 um2).
   * - R26
     - The fix revisions' design file gives 1.25 ns, synthesis reads the
       constraints without a mode, and the reset input's bound of 750 ps is
       written as a number, so the grade would be benched, synthesized and
       constrained at 1.25 ns.
     - Medium
     - The grade has its own design file at 1.111 ns. ``AON_PERIOD_PS``
       gives the period to the constraints, synthesis, the flow and the
       views, and the reset bound is the period less the link budget.
     - The grade's power check, its synthesis log (``FLOW-040`` at
       1,111 ps) and the reset bound of 611 ps in its sign-off.
   * - W1
     - Every pin of both macro types lies on one long edge on M4, and the
       macros keep R0 or MY. The stacked 256x32 pair at the west end of the
       macro row faced the core's west edge or the back of an entry macro,
       with no rows for its 150 signal pins. With a channel for it the row
       needed 105.4 um against the 99.8 um left.
     - High
     - The two 256x32 macros sit face to face at the west end of the logic
       band, above the entry pair and west of the leg link's pins. The row
       then leaves four depth channels at the base's width and a wider walk
       channel. Every macro's pin edge must face a channel or the band.
     - ``make wide-check`` in CI, whose items ``pair of narrow pair``,
       ``narrow pair place`` and ``macro pin edges`` check the derivative's
       placed floorplan. The channel widths in ``runs/wide.rst`` (24.0 um
       and a walk channel of 11.9 um).
   * - W2
     - Release 1.2 signed off the judge loop at +74.8 ps against the aim of
       +50 ps at the slow corner. In one row the outer depth channels stand
       about 84 um from the middle of the depth span instead of 29 um, so an
       outer slice's loop was expected to lose about 55 ps and land near
       +20 ps.
     - Medium
     - The +50 ps aim is a target of the derivative, and the judge loop is
       read by slice at the first placement. If it missed, the derivative
       would take the grade's netlist, then a speed patch of its own. Every
       slice kept at least +150 ps after the tree, so neither was needed.
     - ``runs/wide.rst`` (judge loop by slice at placement and after the
       tree), and the setup slack of the derivative's sign-off.
   * - Q1
     - A parameter for the levels a bank edits the shared slice and top,
       which the base and late-change revisions synthesize directly and the
       fix, grade and turned-slot builds patch without fuzz. The frozen base
       would be synthesized and proved again, and an edit near the size
       patch's hunks would stop four builds, with a changed DEF seen only
       late in a release run.
     - Medium
     - The shared RTL stays as it is. The four-bank shape is the patch
       ``quad/four_bank.patch``, applied after the size patch to a copy made
       by ``make quad-source``, with its own design file and a fault that
       rebuilds that copy. Shared scripts take the derivative through a
       variable only it sets or through procedures shared from one file.
     - ``make release-defs`` in ``make signoff`` (the six final DEFs against
       release 1.4's sums), the fix, grade and turned-slot source steps of
       the release run, and the derivative's fault check.
   * - L1
     - The plan moved the 130 leg pins but listed ``leg_ready`` among the
       pins that keep their place. The late change's script moves all 130,
       ``leg_ready`` included, and ``eco``'s frozen table excepts it. An
       except list written from the plan would fail the frozen pin check,
       and keeping ``leg_ready`` in place would break the link's pin order
       and the match with ``eco``'s abstract.
     - High
     - ``leg_ready`` moves with the link and keeps its 500 ps input
       budget. Both new frozen tables except the same 130 pins as
       ``eco``'s.
     - The frozen check of both new sign-offs (``frozen.except allows 130
       changes``), the pin order check at the 10 um free span, and ``make
       eco-outlines``, which finds all 347 pins of both abstracts equal to
       ``eco``'s (``runs/late_change.rst``).
   * - L2
     - The grade's and the derivative's layout settings stop make for any
       flow variant but their own, and the late change's rule runs under
       the base's settings, whose Liberty and LEF lists lack
       ``fakeram7_256x256``. The derivative's late change would time its
       four depth banks as black boxes and stream a GDS without them.
     - High
     - Each late change runs under its start layout's settings and flow
       variant, in a work folder of its own (``build/fast_eco_layout``,
       ``build/quad_eco_layout``). Only the sign-off names are new. The
       derivative's views and proofs take its macro list.
     - The sign-off of ``aon_matcher_quad-eco``, whose slack, LVS and DRC
       checks read the 256x256 macros, and its views check.
   * - L3
     - The late change's views rule passes only the two 625 ps budgets,
       and the views' constraints fall back to 1,250 ps where the period is
       unset. The views check read the budgets and the clock's presence but
       not the period, so 800 MHz views of the 900 MHz revision would be
       handed off.
     - High
     - The grade's late-change views are written at 1,111 ps, and the views
       check takes the expected period of every revision and fails on
       another.
     - ``make views-fast-eco``, and the views of the grade's late change
       written at 1,250 ps, which failed the check
       (``runs/late_change.rst``). ``make views-period-test`` in CI.
   * - L4
     - Each new revision reuses its start's netlist, so its proofs would
       run in the start's synthesis folder, which the start's checks empty
       while ``make signoff`` runs sign-offs and chains of checks side by
       side. Release 1.4's first clean run failed this way.
     - Medium
     - The proofs of each new revision run in a folder of its own
       (``EQUIV_WORK``), and its checks run in the same chain as its
       start's.
     - The release run of 1.6 from a fresh clone (``runs/release_1_6.rst``).
