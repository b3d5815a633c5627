Calamander-AON specification
============================

Calamander-AON is the all-or-none (AON) order unit of one partition of the
options matching chip. It keeps a copy of the executable depth that the book
partition reports for 128 option series, rests up to 512 AON orders in time
priority, and fires an order as one complete fill as soon as the depth at its
limit covers its size. Fills leave as per-level leg records to the book
partition. The block is one flat level, ``aon_matcher``, in ASAP7 at 800 MHz,
with twelve SRAM macros. Ports, packets and records are given in the
interface document.

Data model
----------

Levels count outward from the most aggressive tick of each liquidity side.
The block tracks ``LEVELS`` levels (a multiple of 4 from 24 to 32, 32 by
default). The depth ``D[l]`` of a row is the total resting quantity of the
book at levels 0 to ``l``, as a signed 32-bit value. An event of quantity
``q`` at level ``e`` adds ``q`` to ``D[l]`` for every ``l >= e``. Depth is
never clamped, because a copy that has run ahead of the book must come back
exactly when the book restores it. A sum past the signed 32-bit range wraps
and sets the sticky ``overflow`` register.

An order of size ``S`` (at least 1) and limit ``L`` fits a row when both
hold:

* ``S <= D[L]``, compared as signed values of 33 bits
* the row does not fall from level 0 to ``L``, so ``D[l] >= D[l-1]`` for
  every ``l`` from 1 to ``L``

When the order fires, define ``T[l] = min(max(D[l], 0), S)`` for ``l <= L``
and ``T[l] = S`` for ``l > L``. The take at level ``l <= L`` is
``T[l] - T[l-1]``, with ``T[-1] = 0``, and there is no take beyond ``L``.
Every level becomes ``D[l] - T[l]``. Because the row does not fall up to
``L`` and ``T[L] = S``, the takes are never negative and add up to ``S``.
A difference past the signed 32-bit range wraps and sets ``overflow``.

On a consistent row, one that never falls, every level simply becomes
``max(D[l] - S, 0)`` up to the limit and ``D[l] - S`` beyond it. Levels
beyond the limit always lose exactly ``S``, so a row that has run ahead of
the book keeps its error unchanged instead of passing it on to a leg.

Example. The row ``D = [0, 0, -5]`` after a crossing and an event of +10 at
level 0 becomes ``[10, 10, 5]``. An order of size 10 and limit 1 fits. The
takes are 10 at level 0 and 0 at level 1, and the row becomes ``[0, 0, -5]``,
so the book's later return of +5 at level 2 brings it back to 0.

A deduction keeps every pair of neighbouring levels in the same order, so it
never makes a row fall or stop falling. An order that did not fit before a
deduction does not fit after it, and a non-positive event cannot make any
order fit. After every walk, therefore, no resting order in the walked list
fits, and the block skips the walk of a non-positive event.

Fills and book events can cross on the two links. The book partition is the
authority on its own book. Each leg carries a stamp of the last event that
the block had applied when the fill fired. The book applies a fill whole, or
rejects it whole and sends the takes back as positive depth events. It
reports no depth event for a fill that it applied. The integration notes
state these rules for the book partition.

Units
-----

=====================  ==============================================================
Module                 Contents
=====================  ==============================================================
``aon_event_in``       Capture register and two-entry buffer on the event link,
                       decode, type, reserved-bit and level checks
``aon_order_in``       Capture register and two-entry buffer on the order link,
                       decode and rejection, partition and halt registers
``aon_sequencer``      Acceptance-order queue of both links, hazard checks, bank
                       slot schedule, replay of stale staged jobs, initialization
                       sweep
``aon_depth_slice``    One depth bank of four levels: SRAM, event adders, working
                       row ``W``, staged row ``W_next``, fall flags, deduction and
                       the two leg snapshots
``aon_judge``          Fire decision from the slices' partial results, snapshot
                       busy flags and turn
``aon_list_mgr``       Entry, head-tail-count and free-ring SRAMs, walk pointer
                       chain, unlink queue, append, cancel search
``aon_leg_out``        Next nonzero take, record build, status queue, output
                       register and skid register on the leg link
``aon_sram_256x128``,  Wrappers of the two SRAM macros, each with the clock gate
``aon_sram_256x32``    of its macro
``aon_clock_gate``     Wrapper of the kit's integrated clock gate, test enable
                       ``scan_en``
``aon_reset_sync``     Two-flop reset synchronizer
=====================  ==============================================================

Memories
--------

==============  ===================  =====  ============================  ====================
Instance        Macro                Count  Word                          Address
==============  ===================  =====  ============================  ====================
Depth banks     ``fakeram_256x128``  8      Levels ``4b`` to ``4b+3``,    {series, liquidity
                                            32 bits each                  side}
Entries         ``fakeram_256x128``  2      Size [31:0], limit [36:32],   Entry index bits
                                            link [45:37], order ID        7:0, bit 8 selects
                                            [93:46], rest zero            the macro
Head-tail-      ``fakeram7_256x32``  1      Head [8:0], tail [17:9],      {series, order
count                                       count [27:18]                 side}
Free ring       ``fakeram7_256x32``  1      Free indices at [8:0] and     Ring slot / 2
                                            [24:16]
==============  ===================  =====  ============================  ====================

The macros have one read-write port and no write mask, so every partial
update is a read-modify-write. A read returns its word one cycle after the
address. The list order gives time priority, so an entry holds no time
stamp. The end of a list is found from its count, so the link field of a
tail is never read. The sweep writes every word of the depth banks, the
head-tail-count macro and the free ring, and leaves the entry macros as
they are, because no entry is read before it is written.

Pipeline
--------

Cycles are counted from the acceptance edge 0 of a packet, and cycle ``n``
ends at edge ``n``.

===========  ===============================================================
Cycle        Event
===========  ===============================================================
0            Capture register
1            Decode into the link buffer and the acceptance-order queue
2            Issue by the sequencer
3            Read slot: every depth bank at {series, side}, and the
             head-tail-count word of the opposite list
4            Write slot: adders, write-back to the banks, ``W_next`` and its
             fall flags load, head entry address from the head-tail-count
             output
5            ``W`` loads from ``W_next`` together with the head entry's size,
             one-hot limit and beyond-limit flags
6            The head entry is judged, then one order every cycle
7            The first leg is built, and ``leg_valid`` is high from edge 7
===========  ===============================================================

An event with no walk (a quantity of 0 or less, a halted series or an empty
list) ends at its write slot. An ``OVERFLOW`` record comes before the fills
of the event's walk.

A sustained stream of events takes two cycles an event. The next event's
write slot fetches its head entry in the cycle in which the last entry of
the current walk is on the macro output, so no judge cycle is idle between
walks.

A walk whose last order is judged in cycle ``J`` and that fired is ended as
follows. Its end is seen in cycle ``J+1``. In cycle ``J+2`` one claim writes
``W`` back to the banks and writes the list's new head-tail-count word
(first survivor, last survivor, count less the fires). Each queued unlink
then takes two cycles, a read of the predecessor and a write of it with its
new link. The next job starts after that.

Unlinks during a walk never take the entry port, and the judge never waits
for them. Each run of fired orders with a surviving order before and after
it needs one unlink (predecessor, new link). A run at the tail needs none,
because the link of a tail is never read. Every fired order's index goes
into the free ring in walk order. The first 4 unlinks of a walk go into the
unlink queue, which drains after the claim at two cycles a pair. Later ones
are only counted, with the survivor before the first of them and the ring
slot of that run's first fire. After the queue has drained, the list
manager follows the old chain from that survivor, two cycles an entry. A
link that equals the next fired index in the ring (up to the ring's tail)
is a fired order and is skipped, and each survivor after a run is written
into the survivor before the run, in two more cycles.

An add reads the row that it takes from and its list's head-tail-count word
in its read slot, and is judged in the cycle ``J`` after it. If it fires,
the write-back claim follows in ``J+2``. If it does not fit, the free ring
and the old tail are read in ``J+2``, the old tail gets its new link and the
free index is popped in ``J+3``, and the new entry and the list word are
written in ``J+4``. With no free entry, ``STORE_FULL`` is made in ``J+1``. An
add to a halted series reads no row and is appended or rejected at once.

A cancel searches its list from the head, one entry a cycle, on the 48-bit
identifier. A match gives ``CANCELLED`` in the next cycle with the entry's
size and limit, then a list-word claim, and one unlink of two cycles when
the match was neither the head nor the tail. The end of the list gives
``NOT_FOUND``, as does an empty list at once.

A resume runs two walk jobs, each like an event of quantity 0 that writes no
bank: the ask row with the buy list, then the bid row with the sell list.

Hazard rules
------------

The sequencer checks each packet at issue against every operation in
flight. The key of an event is {series, liquidity side}, and the key of an
order packet is {series, the side it takes from}.

* A rejected packet is never held.
* An add, a cancel or a resume half is held while any operation on its key
  is in the slot, staged, walking, waiting for its end, or in list
  maintenance.
* An event may follow an event or resume walk on its key unless that walk
  has already fired or is in maintenance. It is held behind any add or
  cancel on the key.
* One operation is in the slot at a time, and its write slot waits for the
  staged job to move into ``W``.
* A write-back or list-word write to a key marks a staged job of that key
  stale, and the job is read again (replayed) one cycle after its key is
  free. An operation in the slot that loses the bank port reads again.
* The bank port goes first to the sweep, then to the list manager's claims,
  then to a replay, then to the slot.
* The next walk, or a job without a walk (an event that does not walk, or a
  status record), starts on the edge of the current walk's last judge only
  if the current walk has not fired. The start of a walk, and of a job
  without a walk on the walked key, is cancelled if that last judge fires.
  The job then waits for the claim, which makes a job on the walked key
  stale, so that it is replayed.

Leg snapshots
-------------

Each slice holds two snapshots of its takes, used in turn. The judge fires
only into the snapshot of the current turn, and only when that snapshot is
not busy. The busy flags and the turn are flops in ``aon_judge``, so the fire
decision reads no signal from the emitter. A fire sets its snapshot busy and
toggles the turn. The emitter clears a snapshot's busy flag when it sends
that fill's last leg. An idle emitter takes a fill straight from the judge,
so a cascade of single-leg fills reuses each snapshot two judges later and
runs at one order a cycle. A third fit waits while both snapshots are busy.

Reset
-----

``rst_n`` is sampled by a two-flop synchronizer of plain rising-edge flops,
and the synchronized reset clears every control register on the following
edges. No other flop samples ``rst_n``. The synchronized reset is active
after the second rising edge that follows the fall of ``rst_n``, or after
the third when ``rst_n`` falls too close to the first edge to be captured.
Each ready output is its register gated by the synchronized reset, so
``ev_ready`` and ``ord_ready`` are low on every edge on which the
synchronized reset acts, from the third rising edge after ``rst_n`` falls
(the fourth in the late case) until the initialization sweep ends, and no
packet is accepted while the block is in reset. A packet accepted on an
earlier edge is dropped by the reset. ``leg_valid`` is a register that the
synchronized reset clears, so it is low from the fifth rising edge after
``rst_n`` falls until the sweep ends, and a leg transferred on an earlier
edge stands.

You must hold ``rst_n`` low for at least 4 cycles of ``clk``. The
synchronized reset is then active on at least two rising edges, which
clears every register that it resets. After ``rst_n`` rises, the block runs
an initialization sweep of 256 cycles that clears every depth row and list.
Both ready outputs are first high on one of the 256th to 264th rising edges
after ``rst_n`` rises, and a packet offered then is accepted on the first
edge on which ready is high.

A reset of this block alone clears the depth copy, every resting order and
the configuration registers, and cuts off any fill whose last leg has not
left. A transfer completed before the reset takes effect is not undone. The
integration notes give the book partition's part.

Rates and latencies
-------------------

The figures hold with ``leg_ready`` high and no other traffic than stated.

================  ============  ================================================
Figure            Limit         Condition
================  ============  ================================================
Event interval    2 cycles      Sustained valid events, nothing fires, at most
                                two orders on each walked list, same-row bursts
                                included
Judge interval    1 cycle       A walk that mixes fits and misses, every fill
                                with one leg, whatever the number of unlinks
First leg         8 cycles      From the event's acceptance edge to the first
                                edge with ``leg_valid`` high, with no other
                                traffic, when the head of the walked list
                                fits. An order judged j-th has its first leg
                                on edge E + 7 + j
Status record     8 + m cycles  From the acceptance edge of a rejected packet or
                                a cancel to the first edge with ``leg_valid``
                                high for its status record, with no other
                                traffic
================  ============  ================================================

For the status record, ``m`` is the number of resting orders that a
cancel's search compares. It is the position of the removed order counted
from 1 at the head, or the length of the list for ``NOT_FOUND``, and 0 for
an empty list and for a rejected packet. A rejected packet is one answered
with ``BAD_SIZE``, ``BAD_LIMIT``, ``BAD_ORDER``, ``BAD_EVENT`` or
``BAD_LEVEL``. ``STORE_FULL`` and ``OVERFLOW`` records have no figure. The
interface document gives, under Port timing, the records that wait for
earlier work.

Other traffic can only delay a record, so no leg of an event's walk has
``leg_valid`` high before edge E + 8.

A walk costs one cycle for each order judged, so sustained events on lists
of ``k`` orders take ``max(2, k)`` cycles each. A cancel searches one entry
each cycle.

Clocking and modes
------------------

There is one clock, ``clk``. Mode ``func`` runs it at 1.25 ns (1.111 ns
in the faster grade) with ``scan_en`` low. Mode ``shift`` runs it at 10 ns with ``scan_en`` high, so
every flop loads its scan input and every clock gate is open.

Every flop is a scan flop of the kit's ``SDFH`` family, swapped in after
the floorplan. Eight chains of about equal length run from ``scan_in[i]``
to ``scan_out[i]``, and none ends on the first stage of the reset
synchronizer. The kit's scan flop has only an inverted output, so a chain
may invert its data.

The chains are stitched twice. After global placement they are stitched by
location, so that placement sees every scan input loaded and the early
checks see the scan ports driven. Once the clock tree is built they are stitched again by clock leaf:
each leaf's flops form one run, and a run is left for the next leaf only
where the hold check allows the hop. A shift hop between flops on one leaf
needs no hold buffer, while a hop between leaves needs one whenever the
second leaf is clocked later. The leaves are only known once the tree is
built, so the chains are stitched after it rather than the leaves planned
before it. The chain targets and the shift simulation are checked again on
the routed layout.

The wide registers (``W``, ``W_next``, the snapshots, the entry stage, the
leg output and skid registers) are clocked through ``aon_clock_gate``.

Each SRAM wrapper gates its macro's clock with ``aon_clock_gate``. The
enable is the macro's chip enable, so the macro is clocked only in cycles
that access it, and the test enable is ``scan_en``, so every macro is
clocked in shift mode. The chip enable still drives ``ce_in``. A macro
that is not accessed keeps its read data, where the macro's model leaves it
unknown, and no logic reads the data after such a cycle.

Each gate stands beside its macro's clock pin, and the layout sizes it up
to ``ICGx8DC``, because the RTL's ``ICGx1`` would drive the pin's 25 fF
with a transition near 300 ps at the slow corner, beyond the macro view's
227 ps limit. The gates of one macro row share a branch of the tree: a
buffer beside the gate nearest the row's middle, fed from a trunk buffer
through a chain of delay buffers. The trunk buffer is chosen to leave the
least clock delay unshared with the registers, since on-chip variation is
charged on every unshared picosecond, and the chain is sized so that the
macros are clocked at the registers' mean arrival at the slow corner.

Floorplan
---------

The die is a rectangle twice as high as it is wide, so the west edge, which
carries all three links, is the long one. The core is the synthesized cell
area plus the macro area (14,747 um2), divided by 0.53. The floorplan script
computes it from the netlist and places every macro by query.

==============  =======================  ==================================================
Region          Position                 Contents
==============  =======================  ==================================================
Depth row A     top 84 um, east side     Banks 0 to 3 as two face-to-face pairs, their
                                         slices in the channel of each pair
Judge channel   below row A              Judge, fire drivers, limit gather
Depth row B     next 84 um               Banks 4 to 7 as two face-to-face pairs
South row       bottom 84 um, east side  Entry macros face to face, the two 256x32 macros,
                                         walk logic
West column     the width left, full     Ingress buffers, sequencer, list manager control,
                height                   leg emitter and leg output registers
==============  =======================  ==================================================

Face to face means that the left macro of a pair is mirrored (MY), so that
the pins of both, which lie on one edge of the macro, face the shared
channel. Each slice channel is sized from the synthesized slice area at no
more than 60% local density, with room for five hold buffers on every SRAM
input. The two horizontal channels take what is left of the core height
after the three macro rows, and the west column the width left after the
macro pairs and their channels. The placement run record gives the figures
of the current netlist.

The outline follows from the netlist. At ``LEVELS = 32`` synthesis gives
about 36,400 standard cells of 5,330 um2, so the core is (5,330 + 14,747) /
0.53 = 37,880 um2, or 137.6 x 275.4 um at 2:1. The three macro rows take 252
um of the height, which leaves two horizontal channels of 11 um. Two macro
pairs take 66.9 um of the width, and the slices of a pair (about 900 um2
each) fill a channel of 24 um at 60% density with room for hold buffers. The
west column keeps the remaining 22.5 um. The cell count is 27% below the
planned 50,000, and ``LEVELS`` cannot rise above 32, so the planned size is
corrected here and the design is not padded.

All west-edge pins are on M4, whose 48 nm pitch divides the 60 um move of
the late change exactly (1,250 tracks). Below the leg link, 60 um of the
west edge plus the pin placer's corner keep-out stay free of pins. The
north-edge pins are on M5. Signals are routed on M1 to M7.

Timing budget
-------------

The clock leaves 1,215 ps a cycle after 35 ps of setup uncertainty, less 5%
of every delay for on-chip variation. The SRAM views are typical only, so
their delays are derated by 10%, which makes the clock-to-output 240 ps and
the setup 55 ps. An SRAM's clock gate is clocked one gate delay, about
37 ps at the slow corner, before its macro, and its enable needs 50 ps of
setup.

==================  ===============================================  ==========
Path                Budget                                           Available
==================  ===============================================  ==========
Judge loop          ``W`` through the limit gather, the 33-bit       1,215 ps
                    compare and the fire fan-out to every level
                    of ``W``, across both depth rows
Event update        Bank output through the adders to the bank       920 ps
                    inputs and ``W_next``
Walk hop            Entry macro output through the link select       920 ps
                    to the entry macro address
SRAM gate enable    Entry or head-tail-count macro output through    885 ps
                    the fetch select to the enable of an entry
                    macro's clock gate
Port input          Pin to the first register, after 500 ps          715 ps
                    outside (590 ps after 625 ps)
Port output         Register to pin, before 500 ps outside           715 ps
                    (590 ps after 625 ps)
==================  ===============================================  ==========

The judge loop holds no SRAM and is the binding path. Each fit depends on
the row that the previous fill left, so it cannot be pipelined without
losing the one-order-a-cycle rate. The slices therefore compute every
level's difference from the size and each level's partial fit in parallel
with the compare, and the fire decision only selects.

Sign-off must read at least +50 ps of setup slack at the slow corner in
functional mode in every revision, grade and derivative, although the specification's limit
is 0. The margin is kept for two reasons. A metal-only change is made on
the routed database with no new repair, so its rerouted nets and
reconnected spares must fit in the slack that is already there. The chip's
flat timing also reads the block's paths with the top level's clock and
extraction, which differ from the block's own by some picoseconds. The
flow therefore repairs setup to 45 ps, and the records give this aim as
"+50 ps (aim)" beside the specification's limit.

Power
-----

The grid uses M1 and M2 rails under every row, M5 and M6 straps every
5.4 um over the core, M7 straps every 5.4 um and M8 straps every 21.6 um,
both of which also cross the macros. Each macro's M4 supply pins are tied up
to the M7 straps through a macro grid on M5 and M6. The block's supply pins
are its M8 straps.

The chip is taken to run each rail on M9 every 43.2 um, twice the block's M8
pitch, with VSS half a pitch from VDD. Every M8 strap then has three
crossings with its own rail wherever the block lands, and sign-off feeds
the block only at those 39 points a rail. The integrator must confirm that
the chip's M9 pitch is no coarser than this.

Each 256x128 macro is taken as 3 mW and each 256x32 macro as 1 mW on top of
its Liberty power. The static drop must stay within 3% of the supply on each
rail, which is the block's share of the chip's budget.

The block's power is measured at the workload and must not exceed 48 mW.
The macros' Liberty views charge 1.345 pJ on every rising and every
falling edge of the clock pin, whatever ``ce_in`` is, about 2.15 mW a macro
at 800 MHz. Gating each
macro's clock in its wrapper removes that charge in the cycles without an
access. In the workload the depth banks are accessed in 23% of the cycles,
the head-tail-count macro in 18%, the entry macros in 4.5% and the free
ring in 3.9%. The saving is measured on these views, so it is an estimate
like every SRAM figure.

Spare cells
-----------

The base layers carry spare cells, so that a logic fix after the base
layers are frozen can be made in metal only. They are added in groups after
global placement, before the chains are stitched. Every group holds the
same twelve cells.

=================  ========================  =====  =============================================
Cell               Kit cell                  Count  Use in a fix
=================  ========================  =====  =============================================
Inverter           ``INVx1``                 2      Invert a term, or re-drive a net
Buffer             ``BUFx2``                 1      Re-drive a long net
NAND2, NOR2        ``NAND2x1``, ``NOR2x1``   2, 2   Any two-input term with the inverters
AND-OR invert      ``AOI21x1``               1      A term gated into an existing decision
OR-AND invert      ``OAI21x1``               1      The same in the other sense
Exclusive OR       ``XOR2x1``                1      A compare bit
Scan flop          ``SDFHx1``                1      A state bit, or a pipeline stage
Tie low            ``TIELOx1``               1      Holds every gate input of the group
=================  ========================  =====  =============================================

The gates are LVT cells, like the logic they would join. Their outputs stay
open and every input sits on the group's tie cell, so an unused spare
neither switches nor floats. The flop's data input is tied low too, and its
clock, scan enable and scan input are connected like every other flop's: it
hangs on a leaf of the tree and sits in a chain, so that full scan holds
and a fix that uses it changes neither the tree nor the chains. Spare
names start with ``spare_``, so they are never counted as repair cells.

The groups are placed over the standard-cell area, not over the placed
cells, because the routed hold repair puts buffers beside the macros' pins,
where placement leaves no cell. The area outside the macros and their halos
is sampled every 2 um. A group is seeded in each 30 um tile at the free
point nearest the tile's centre, and more groups are added at the farthest
point until every point has a group within 21 um. That leaves 4 um of the
25 um target to the sampling and to the detailed placer, and the
floorplan check measures the largest distance from a standard cell to the
centre of its nearest group on every layout. The groups are spread evenly,
since no part of the logic is more likely than another to need a fix. At
the 2:1 outline this gives about 45 groups of 1.33 um2, near 1% of the
standard-cell area.

Every spare is ``dont_touch``, so that repair neither sizes, buffers nor
removes it. The tree builder stops on a ``dont_touch`` sink, so the spare
flops are freed only while the tree is built and the chains are ordered by
leaf, and are held again before the repair that follows. The tree builder is
given buffers alone, because with the spares in place it put inverters into
the trunk, which the SRAM branches cannot tap.

A fix in metal only is a script on the routed database. It finds the nets
of the logic to change by the registers that they depend on and by their
cells' functions, takes the nearest unused spares of each needed kind
within 30 um, disconnects them from their tie, connects them, and routes the
touched nets again. It stops with a message when no spare of a kind is in
reach. No cell is added, moved or resized, fill included.

Revisions
---------

The base revision is routed from the RTL, and the late change is an I/O ECO
of it. Both take every add size from 1 to 2^32 - 1. The revisions ``fix``
and ``eco_fix`` also reject an add above 16,777,215 (2^24 - 1) with
``BAD_SIZE``, so the size check becomes ``size == 0`` or ``size[31:24]`` not
zero. They make that change in metal only, on the routed databases of the
base revision and the late change, and change nothing else. Their RTL and
model are the released ones with one patch applied to a copy, so the frozen
sources still rebuild the base, and their bench cases are generated with the
same rule.

Faster grade
------------

The chip's faster product runs this partition at 900 MHz, so the block has
a second grade, ``aon_matcher_fast``, with ``clk`` at 1.111 ns in mode
``func``. Scan shift stays at 10 ns. The grade takes the same slot in the
chip as the 800 MHz block: the same outline, macros, pin positions and pin
order, the same 500 ps budgets on every link, and the same corners,
on-chip variation and uncertainty. It is a base-layer build of its own,
with spare cells, full scan and clock gating as in the base revision, and
it rejects an add above 2^24 - 1 with ``BAD_SIZE`` exactly as ``fix`` and
``eco_fix`` do.

Its RTL and model are the released ones with the size patch of the fix
revisions, applied to a copy of their own, so the 800 MHz sources and
settings stay as they are. One
variable, ``AON_PERIOD_PS``, gives the functional period to the
constraints, synthesis, layout and views. The reset input's bound follows
from it as the period less the 500 ps link budget, 611 ps at 1.111 ns.

At 1.111 ns the clock leaves 1,076 ps a cycle after the setup uncertainty,
and every path of the timing budget above loses 139 ps, the port paths
keeping 576 ps inside the block. The judge loop, the event update and the
leg record are the paths that bind. Synthesis at the grade's own period
rebuilds their carries and compares for speed, which cost 83 um2 of
standard cells, so no change to the RTL's structure is needed.

=================================  =================================
Item                               Faster grade
=================================  =================================
Period, functional mode            1.111 ns
Macro power, 256x128 and 256x32    3.375 mW and 1.125 mW
Power at the workload              at most 54 mW
Standard-cell area as placed       at most 6,800 um2
Netlist fill of the core           53% within half a point, so at
                                   most about 5,530 um2 synthesized
Port registers from the mean       at most 55.5 ps (5% of the period)
clock arrival
=================================  =================================

Turned slot
-----------

The chip's second floorplan turns this partition's slot a quarter turn
clockwise, so the book partition abuts the block on the north and the long
edges run east and west. The derivative ``aon_matcher_wide`` lays out the
function of the fix revisions at 800 MHz in that slot. It is a base-layer
build of its own with the fix revisions' synthesized netlist, the same
constraints at 1.25 ns, the same corners, margins and 500 ps budgets on
every link, and the same twelve macros. Spare cells, full scan in eight
chains, clock gating, the power grid and signals on M1 to M7 are as in the
base revision. The flow variant ``wide`` holds its settings
(``flow/config_wide.mk``), so no frozen revision changes.

The core is 275.40 x 137.43 um (5,100 sites by 509 rows), with the die
279.72 x 141.75 um (39,650 um2). The fix netlist fills 53.01% of it. Each
macro keeps R0 or MY, since the kit's macros have every pin on M4 along one
long edge, so the floorplan is drawn anew rather than turned. Each 256x128
macro is 84 um high, so the core holds one row of them, and the band above
the row is 53.4 um high.

==============  ========================  ================================================
Region          Position                  Contents
==============  ========================  ================================================
Macro row       south edge, full width    From east to west, banks 0 and 1, 2 and 3,
                                          4 and 5, 6 and 7 as face-to-face pairs with
                                          their slices in the channels, then the entry
                                          pair with the walk logic in its channel
Narrow pair     north edge, west end,     The head-tail-count and free-list macros face
                over the entry pair       to face, their logic in the channel between
Logic band      north 53.4 um, the rest   Ingress buffers under the event and order
                of the width              links, sequencer, judge and fire drivers,
                                          list manager control, leg emitter and leg
                                          output registers under the leg link
==============  ========================  ================================================

The depth channels are sized by the base's rule, so they are 24.0 um wide.
The entry pair takes the west end of the row, and its walk channel is what
the four depth pairs leave (11.9 um). The narrow pair's channel is sized by
the same rule from its own logic (5.7 um), and an 11 um passage stays free
between the narrow pair and the row, where the walk channel opens into the
band. The floorplan script reports every width.

===========================  =================================================
Pins                         Place
===========================  =================================================
Event, order and leg links   North edge on M5, every tenth track, from the
                             east in the base's north-to-south order, 5 um
                             between links, each bus in the interface's pin
                             order
``clk``, ``rst_n``,          East edge on M4, every fortieth track, from the
``scan_en``, scan ports      north in the base's west-to-east order, beside
                             the logic band
===========================  =================================================

The second chip has no late change, so the leg link needs no free span
beside it. The SRAM clock branches follow the row: a branch drives the
gates within 60 um of its westernmost one, so no branch spans more than
two channels.

The M8 straps still run east to west every 21.6 um for each rail. Sign-off
feeds them where the chip's M9 straps, every 43.2 um for each rail with VSS
half a pitch from VDD, would cross them. In this outline that gives 49
points on VDD and 42 on VSS (``signoff/feed_wide.toml``, written from the
layout by ``scripts/feed_points.py``).

=================================  =====================================
Item                               Turned slot
=================================  =====================================
Core                               275.40 x 137.43 um, width twice the
                                   height within 5%
Die area                           at most 39,711 um2
Power at the workload              at most 48 mW
Standard-cell area as placed       at most 6,700 um2
Setup slack, SS                    +50 ps (aim)
Port registers from the mean       at most 62.5 ps (5% of the period)
clock arrival
Hold-repair cells                  at most 2,000
Spare group reach                  25 um
=================================  =====================================

The judge loop was expected to bind. In one row the outer depth channels
stand about 84 um from the middle of the depth span, against 29 um in the
base, and an outer slice's loop through the judge was estimated to lose
about 55 ps. The derivative's fallback, in order, was the grade's netlist
(the same sources synthesized at 1.111 ns and proved equal to them), then
a speed patch of its own. The first placement showed neither to be needed
(``runs/wide.rst``).


Four-bank derivative
--------------------

A cost-reduced product of the first chip takes its depth store from the
memory compiler's wider instance. The derivative ``aon_matcher_quad`` holds
the 32 levels in four ``fakeram7_256x256`` banks instead of eight
``fakeram_256x128`` banks, so the block has eight macros. Its function and
port behaviour are those of the fix revisions, cycle for cycle, and it
drops into the first chip's slot with the base revision's outline, pins,
constraints, corners, margins and 500 ps budgets on every link. Nothing at
the ports changes. Spare cells, full scan in eight chains, clock gating, the
power grid, the feed points of the base and signals on M1 to M7 are as in
the base revision. The flow variant ``quad`` holds its settings
(``flow/config_quad.mk``), so no frozen revision changes.

==============  ======================  =====  ============================  ====================
Instance        Macro                   Count  Word                          Address
==============  ======================  =====  ============================  ====================
Depth banks     ``fakeram7_256x256``    4      Levels ``8b`` to ``8b+7``,    {series, liquidity
                                               32 bits each                  side}
Entries         ``fakeram_256x128``     2      As in the base                As in the base
Head-tail-      ``fakeram7_256x32``     1      As in the base                As in the base
count
Free ring       ``fakeram7_256x32``     1      As in the base                As in the base
==============  ======================  =====  ============================  ====================

The 256x256 macro is 33.25 x 84 um, with one read-write port, no write mask
and its 523 signal pins on M4 along one long edge at 144 nm pitch. Every
depth write (event, write-back and clear) writes the whole row, so no mask
is needed. The depth row is still read and written whole in the two bank
slots of an event, so the pipeline, the hazards, the initialization sweep
and every rate are those of the base. Each slice holds eight levels and one
copy of the order's size, which drives the eight levels' judges.

The shared RTL stays as it is. The four-bank shape (the wrapper
``aon_sram_256x256``, the eight-level slice, the four-bank top and the
emitter's gather of eight levels a bank) is the patch
``quad/four_bank.patch``, which ``make quad-source`` applies after the size
patch to a copy of the RTL and the model. The design file
``quad/design.json`` lists that copy and the three macros. The derivative's
netlist holds the state in another shape than the fix netlist, so no proof
relates the two. The bench on the fix cases, the coverage, the mutants and
a fault that inverts the size patch's compare stand for it.

==============  ========================  ================================================
Region          Position                  Contents
==============  ========================  ================================================
Depth row A     top 84 um, east side      Banks 0 (MY) and 1 (R0) face to face, their
                                          slices in the channel between the pin edges
Judge channel   between rows A and B      Judge, fire drivers, limit gather
Depth row B     next 84 um                Banks 2 (MY) and 3 (R0) face to face
South row       bottom 84 um, east side   Entry pair face to face with the walk logic in
                                          its channel, the two 256x32 macros stacked
                                          west of it, pins to the west
West column     the width left            As in the base
==============  ========================  ================================================

The depth channel is sized by the base's rule (both slices' logic and a
hold allowance of five BUFx2 a macro input at 60%, plus the halos). With
the derivative's netlist it is 44.1 um wide, the pair spans 110.6 um and
the west column is 27.0 um. The walk channel is as wide as a depth channel.
The floorplan script reports every width, and the netlist fills 52.77% of
the core.

=================================  =====================================
Item                               Four-bank derivative
=================================  =====================================
Core and die                       as the base, 137.646 x 275.400 um
                                   core, 141.966 x 279.720 um die
Pins                               as the base, positions, layers and
                                   order
Macro power                        6 mW a 256x256, 3 mW a 256x128,
                                   1 mW a 256x32 (32 mW in all)
Die area                           at most 39,711 um2
Power at the workload              at most 48 mW
Standard-cell area as placed       at most 6,700 um2
Setup slack, SS                    +50 ps (aim)
Port registers from the mean       at most 62.5 ps (5% of the period)
clock arrival
Hold-repair cells                  at most 2,000
Spare group reach                  25 um
=================================  =====================================

Late change on the grade and the four-bank derivative
-----------------------------------------------------

The late change belongs to the first chip's next floorplan of the book
partition, not to one product. When the top level approves that
floorplan, every product of the first chip needs a revision with the moved
leg link and the 625 ps budgets. The late change is therefore made on the
routed 900 MHz grade and on the routed four-bank derivative as well, each
on its own final database, and both revisions of every product are
delivered.

=============  ======================  ==========================  ======================
Product        First chip, present     First chip, next            Second chip
               floorplan               floorplan
=============  ======================  ==========================  ======================
800 MHz        ``base``, ``fix``       ``eco``, ``eco_fix``        ``aon_matcher_wide``
900 MHz        ``aon_matcher_fast``    ``aon_matcher_fast-eco``    none
Cost-reduced   ``aon_matcher_quad``    ``aon_matcher_quad-eco``    none
800 MHz
=============  ======================  ==========================  ======================

==================  ==========================================================
Item                Late change on the grade and on the derivative
==================  ==========================================================
Sign-off names      ``aon_matcher_fast-eco`` and ``aon_matcher_quad-eco``, each
                    in a configuration of its own that includes the locked
                    limits of its level; the grade's and the derivative's own
                    configurations keep their names
Layout settings     the start layout's: the grade's period of 1,111 ps, the
                    derivative's 256x256 views among the macros, each in a
                    work folder of its own
Start database      the routed final database of the grade and of the
                    derivative
Change              as in ``eco``: event input delay (``ev_valid``,
                    ``ev_data``) and leg output delay (``leg_valid``,
                    ``leg_data``) to 625 ps; the 130 pins of the leg link
                    (``leg_valid``, ``leg_ready``, ``leg_data``) 1,250 M4
                    tracks (60 um) south, shape, layer, edge and bit order
                    unchanged; ``leg_ready`` keeps its 500 ps input budget;
                    ``ord_*``, clock, reset and scan keep pins and budgets
Held                clock tree (no clock cell added, moved or resized),
                    macros and every pin outside the leg link; at most 3% of
                    the start layout's standard-cell instances added,
                    resized or moved; the repair may only buffer and resize
                    cells on the port nets
Proofs              each layout's netlist equal to its start layout's and to
                    its own RTL copy, in folders of its own
Pins                the outline and pins of ``eco``
Views               at the revision's own period and the 625 ps budgets,
                    checked at that period
Own targets         as the start layout's, at the free span of 10 um below
                    the leg link
==================  ==========================================================

One script makes every late change (``flow/eco_io.tcl``). The start
database and the results folder come in by variable, and the period through
the constraints' ``AON_PERIOD_PS``, so ``eco``'s own run stays as it is.
At 1.111 ns the event inputs keep 1,111 - 625 - 35 = 451 ps inside the
block before derates, against 590 ps at 1.25 ns.
