Four RTL mends
==============

Release 1.7 mends four defects of the release 1.6 RTL, each at its cause,
and lays out all nine layouts again from the mended RTL. The defects held
on the released RTL, on the fix revisions' copy and on the four-bank
derivative's copy. This record gives each cause and fix, the bench results
before and after, and the development runs that followed. The release run
is ``runs/release_1_7.rst``.

The defects
-----------

==  =========================================  ===========================================
#   Defect and cause                           Fix
==  =========================================  ===========================================
1   An event without a walk right behind a     The job starts on the edge of the walk's
    walk on its own row started one cycle      last judge, like the next walk, and its
    after the walk's end was seen, because     take is undone when that judge fires, so
    the list manager took such a job at the    that the claim makes it stale and it is
    chained start only on another key          replayed (``rtl/aon_list_mgr.sv``)
2   An event replayed after a claim kept the   The write slot sets an event's code, and
    ``OVERFLOW`` code of its stale attempt,    a cancel's ``NOT_FOUND``, from the read
    which the write slot set and never         that loads it (``rtl/aon_sequencer.sv``)
    cleared
3   Each ready output was a register that the  Each ready output is its register gated
    synchronized reset clears on the same      by the synchronized reset
    edge as the capture registers, so both     (``rtl/aon_event_in.sv``,
    links took a transfer on that edge         ``rtl/aon_order_in.sv``)
4   The judge stalled while the four-pair      Pairs past the queue are counted, and
    unlink queue could overflow, so a walk     after the walk the list manager follows
    with more than five unlinks lost 10        the old chain from the first of them and
    cycles every four unlinks                  matches each link against the fired
                                               indices in the free ring
==  =========================================  ===========================================

The bench's case ``rates`` holds the phases of all four
(``tests/cases/README.rst``). On the released RTL it stops at its first
same-row status phase. Split into parts and run on the released RTL in the
simulator, each part failed as follows, and the whole case passes on the
mended RTL, on the fix copy, on the four-bank copy and at 1.111 ns:

=======================================  ==================  ==================
Phase                                    Release 1.6 RTL     Mended RTL
=======================================  ==================  ==================
Same-row pairs, ``event_interval``       2.468 (limit 2.0)   1.987
Rejected event behind a walk of 1 to 4,  10, 11, 12, 13      10, 10, 11, 12
same row, ``status_cycles``
The same on another series               10, 10, 11, 12      10, 10, 11, 12
Event 1 to 8 edges behind a resume       false ``OVERFLOW``  no record
                                         at 1 to 6 edges
``reset`` case with the current bench    ``ev_ready is 1 at  pass
                                         edge 3 after rst_n
                                         fell``
Walks with 6, 8, 12, 16, 24 and 255      2.000, 1.714,       1.000 each
unlinks, ``judge_interval``              1.909, 2.000,
                                         2.087, 2.235
=======================================  ==================  ==================

The first version of the repair of item 4 passed every phase above and
failed a random test of walks in a store that traffic had cycled: a
cancel gave ``NOT_FOUND`` for a resting order. The trace showed that the
last survivor of a walk was taken for a fired order, because the ring slot
after the walk's last push still held that entry's index from an earlier
free. Matching now stops at the ring's tail, and the end of ``rates``
repeats that test. With the guard removed, ``rates`` fails at record 304.

Development runs
----------------

All nine layouts were built from the mended RTL on 8 threads in 301 s.
Synthesis gave 36,888 cells (release 1.6: 36,288) with 7,459 flip-flops.
The first sign-off of the base revision failed two items:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]

The bench allows twelve runs, so ``rates`` replaced ``basic``, whose
stimulus it holds as a prefix, in every revision's list. Scan chain 7 of the
new base ended on a spare flop, which is kept out of repair, so its
``scan_out`` had no buffer. Chains now end on the nearest flop that is not
a spare, which changed the base and its three revisions, the grade and
the four-bank derivative, and left the turned slot's final DEF the same.
The run was stopped after its netlist simulations, because the layout
had changed. Every other check that it had finished passed, among them
slack, clocks, constraints, exceptions, power, coverage, the bench on RTL
and the netlist simulations. Its mutant, DRC and IR checks had not run.
