Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in the
control logic, and a mutant is caught when a bench run fails or hangs on it.
This record gives the survivors of that draw before the cases changed, the
stimulus that was added to the generated cases for them, and the run that
followed at commit ``dbe7b3d``::

   signoff run signoff/aon_matcher.toml --only coverage,mutants --out build/verif2/mut

The draw was the same in both runs, because it follows the text of each
expression and the RTL did not change. The design was not changed either.
The last section gives a later run, in which the bench measures the status
record figure and catches mutants 96 and 102.

Results
-------

=========================  ===============  ===============
Figure                     Before           ``dbe7b3d``
=========================  ===============  ===============
All modules, caught        26 of 30         29 of 30
Control logic, caught      18 of 20         18 of 20
Line coverage              99.54%           99.54%
Branch coverage            99.49%           99.49%
Simulated time, 12 runs    123 us           129 us
Verilator time, 12 runs    0.77 s           0.73 s
=========================  ===============  ===============

No new survivor appeared. The two runs of the mutant check took 93 s and
140 s.

=========  =========================================  ==========  ==============
Mutant     Change                                     Before      After
=========  =========================================  ==========  ==============
0          Bank 0 overflow sign test stuck at 0       survived    caught,
                                                                  ``r9_malformed``
8          Level 6 overflow stuck at 0 in the row     survived    caught,
           overflow                                               ``r9_malformed``
27         Bit 2 of ``finish_job.kind`` stuck at 0    survived    survived
29         Bit 2 of ``status_count`` inverted         survived    caught,
                                                                  ``workload``
96         ``!maint_busy`` stuck at 1 in              survived    survived
           ``list_idle``
102        ``job_taken_q`` inverted in                survived    survived
           ``stage_consume`` for a cancel
=========  =========================================  ==========  ==============

Overflow of one level
---------------------

Mutants 0 and 8 hide an overflow of bank 0 and of level 6. The malformed
case took levels past the signed 32-bit range only in groups that reached
into other banks, so the ``OVERFLOW`` record still came from another level.
The case now takes every level alone past the top of the range and back
below its bottom, each on a row of its own. It first raises the level to
``0x7FFFFFFF`` and gives the levels beyond it back, then sends a step of
+``n`` and -``n`` at that level. The generator checks against the model
that exactly that level wraps and that each step gives one ``OVERFLOW``
record. Both mutants now lose a record of this part (records 86 and 94).

Status room on alternate cycles
-------------------------------

Mutant 29 inverts the top bit of the status queue's count as its readers
see it. The count then adds 4 on every clock, so ``status_room`` is true
only on every other cycle and the list manager takes a job one cycle late
when the job arrives on the wrong parity. No record changes. The first-leg
figure sits exactly at its limit of 8 cycles, so a late take shows there,
but the workload had only one first-leg phase, and its event arrived on the
good parity. The workload now has three first-leg phases with idle waits of
16, 16 and 17 cycles before them. With the mutant the first and third
measure 9 cycles and the run fails. Without it all three measure 8.

Survivors that no record shows
------------------------------

Mutant 27 clears bit 2 of the kind of the finished job. Only
``JOB_CANCEL`` has that bit, and the kind is read in one place, a compare
with ``JOB_WALK`` in ``finish_event_clean``. Kind 4 and kind 0 both differ
from 1, and kinds 5 to 7 are never loaded, so the mutant changes no output
in any reachable state. The sign-off proof did not finish in its time, so
the mutant stays a survivor.

Mutant 96 lets ``list_idle`` ignore maintenance. It feeds only the wait of
a partition packet for an empty pipeline. Maintenance writes lists and the
depth row and pushes no record, and every record token is pushed in a cycle
where ``list_idle`` is low for another reason, so the partition number
still reaches exactly the records after the packet. The mutant applies the
partition up to the length of the maintenance earlier, and the packets
behind it are accepted earlier.

Mutant 102 delays by one cycle the first entry of a cancel that was taken
behind the last judge of a clean walk. When the walk's last order fires,
the flush that removes the entry is a separate term and still acts. The
cancel's search and its status record come one cycle later, and nothing
else changes.

Both change only the cycle on which later packets are accepted and records
leave. The bench compares records and measures the three figures, and no
figure covers partition packets or cancels, so no case within its rules
can catch them. Generated probe cases with clean walks followed at once by
cancels, and walks with unlink repairs followed by partition packets, were
run on the mutant bench of the sign-off command in 18 runs each. The traces
moved by a cycle in places, and every run passed with the same records.

Status record figure
--------------------

The bench now checks the status record figure of the specification and the
port timing rules of the interface. A phase ``F status_cycles begin n``
presents its packets back to back with ``leg_ready`` high and measures from
the acceptance edge of its first packet to the first edge with
``leg_valid`` high for its last record. The run fails when the value
differs from ``n``, which the generator takes from the reference model, or
when a packet of the phase is not accepted on the edge after the one before
it. 25 such phases follow the halt and resume part of ``cancel_halt``:
cancels alone and right behind walks that fire nothing, a rejected packet
alone, and set-partition packets behind walks with unlinks. The RTL and the
draw did not change.

The phases first stood in a thirteenth bench run, ``port_timing``. It
passed, and both mutants failed on it, but the design check of the
sign-off command refused the run::

   FAIL  design       13 of 14 items passed, 20 s
           fail bench/runs: 13 runs (at most 12)

The phases then moved to the end of ``cancel_halt``, on series that the
rest of that case does not use, and the function checks ran again on the
commit that adds the status record figure::

   signoff run signoff/aon_matcher.toml --only lock,design,bench,coverage,mutants -j 4 --out build/func_check

All five checks passed. ``cancel_halt`` printed ``FIGURE status_cycles
25``, the number of phases that measured exactly their ``n``.

=========================  ===============  ====================
Figure                     ``dbe7b3d``      Status record figure
=========================  ===============  ====================
All modules, caught        29 of 30         29 of 30
Control logic, caught      18 of 20         20 of 20
Line coverage              99.54%           99.54%
Branch coverage            99.49%           99.49%
Bench runs                 12               12
``cancel_halt`` cycles     1,341            79,021
=========================  ===============  ====================

Both mutants now fail on ``cancel_halt``. In the thirteenth run of the first
attempt their logs gave::

   96:  BENCH FAIL status_cycles phase of port_timing.stim line 154 measured 17 cycles, expected 18
   102: BENCH FAIL status_cycles phase of port_timing.stim line 74 measured 12 cycles, expected 11

Mutant 96 applies the partition during the claim of a walk that fired its
first two orders, so the rejected packet behind it leaves one cycle early.
Mutant 102 starts the search of a cancel behind a clean walk of two orders
one cycle late. In a copy of the case with one ``n`` raised from 22 to 23,
the run failed on that phase with ``measured 22 cycles, expected 23``, and
a phase whose packets were not accepted back to back failed with ``packet
3 accepted 2 edges after the one before it``. The mutant check took 136 s.

Mutant 27 is the only survivor. It changes no output in any reachable
state, as given above, and its proof again reached its conflict limit
without an answer.

Release 1.7
-----------

The mended RTL of release 1.7 (``runs/rtl_mends.rst``) changes the draw,
because the draw follows the text of each expression. CI's mutant check on
commit ``44b6685`` caught 29 of the 30 mutants over all modules and 20 of
the 20 in the control logic, with ``rates`` in place of ``basic`` among the
twelve runs. The one survivor, now mutant 29, is the same change as mutant
27 above, bit 2 of ``finish_job.kind`` stuck at 0, and the kind is still
read only in ``finish_event_clean``, so it changes no output in any
reachable state.
