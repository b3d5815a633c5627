Calamander-AON integration notes
================================

In the first chip ``aon_matcher`` abuts the book partition on its west edge.
The second chip's floorplan turns the partition's slot a quarter turn
clockwise, and in that turned slot the block abuts the book partition on its
north edge. The book partition sends depth events and AON orders to the
block and receives its fills and status records. This document states what
the book partition and the chip top level must do so that the block's depth
copy stays exact. The ports, packets and pin order are given in the
interface specification.

Links
-----

All three links are valid/ready links on ``clk``. The sender holds valid and
its data until the transfer. The block registers every input except
``leg_ready`` before any logic, and drives every output except ``ev_ready``
and ``ord_ready`` straight from a register. ``leg_ready`` enables the leg
output and skid registers in the cycle in which it is high, so its path ends
on their clock-gate enables. Each ready output is the AND of its register and
the synchronized reset.

========  ==========  ===================================================
Link      Direction   Carries
========  ==========  ===================================================
Event     into block  Every change of resting depth of the book, in the
                      order the book applies them, with its sequence number
Order     into block  AON adds, cancels and configuration packets
Leg       out         Fill legs and status records
========  ==========  ===================================================

The book partition must report every change of resting depth within the
block's price window, including the depth it restores after a rejected fill.
It must not report a depth event for a fill that it applied, because the
block has already deducted that fill from its copy.

Fills and crossings
-------------------

A fill can cross book events on the links. The book partition is the
authority on its own book, and handles each fill as follows:

* It applies the fill whole, at the levels and quantities of its legs, or
  rejects it whole. It never applies part of a fill.
* When it rejects a fill, it sends each leg's quantity back as a positive
  depth event at the leg's level. This restores the block's copy exactly.
* It may compare a leg's stamp with its own sequence numbers to decide
  whether the fill crossed one of its events.
* It may send a rejected order again as a new add.

The block cannot stop a fill once it has fired, so the book partition must
accept legs independently of the other links. ``leg_ready`` must never wait
for ``ev_ready`` or ``ord_ready``. While legs are waiting, the block stops
accepting events as soon as its internal buffers are full, so a book that
needs ``ev_ready`` before it takes the next leg would stop both partitions.
The book partition must therefore be able to hold every return that it
creates while it cannot send it. In the worst case that is one rejected fill
for every resting order (512) and for every add that the block has already
accepted, each with at most ``LEVELS`` legs.

Reset of the block alone
------------------------

A reset of ``aon_matcher`` clears its depth copy, every resting order and its
configuration registers, and cuts off any fill whose last leg has not left.
The book partition must then do the following, in this order:

1. Lower ``ev_valid`` and ``ord_valid`` while ``rst_n`` is low, and discard
   every depth event, return and order packet that it had queued for the
   block and not yet transferred.
2. Discard any fill whose leg with the last flag has not arrived. Its legs
   are neither applied nor returned.
3. Settle every fill that arrived completely before the reset, by applying
   it or by dropping it. A rejected fill sends no return, because the copy
   that it would restore no longer exists.
4. Treat every AON order that rested in the block as cancelled. The block
   sends no status record for them.
5. Once ``ev_ready`` rises after the initialization sweep, send its whole
   resting depth as positive depth events, one for each price level with
   resting quantity, before any other event.
6. Send the configuration packets (partition number, halted series) again
   on the order link, before any add.

Steps 1 and 3 must be complete before step 5 starts. Otherwise a queued
event, a return of a fill that left before the reset, or a fill applied
after the depth was sent would be counted twice or not at all.

``rst_n`` must stay low for at least 4 cycles of ``clk``. Both ready outputs
are low from the third rising edge after ``rst_n`` falls (the fourth when it
falls too close to the first edge to be captured) until the sweep ends, so
no packet is transferred while the block is in reset. A packet transferred on
an earlier edge is dropped by the reset. Both ready outputs are first high on
one of the 256th to 264th rising edges after ``rst_n`` rises.

Timing budgets
--------------

============================  ========  ==============  ==============  ============  ============
Item                          Base      Late changes    900 MHz grade   Turned slot   Four banks
============================  ========  ==============  ==============  ============  ============
Event link input delay        500 ps    625 ps          500 ps          500 ps        500 ps
Order link input delay        500 ps    500 ps          500 ps          500 ps        500 ps
``leg_ready`` input delay     500 ps    500 ps          500 ps          500 ps        500 ps
Leg link output delay         500 ps    625 ps          500 ps          500 ps        500 ps
Clock period, functional      1.25 ns   1.25 ns,        1.111 ns        1.25 ns       1.25 ns
                                        1.111 ns for
                                        the grade's
Clock period, scan shift      10 ns     10 ns           10 ns           10 ns         10 ns
Port driver                   BUFx4     BUFx4           BUFx4           BUFx4         BUFx4
Port load                     5 fF      5 fF            5 fF            5 fF          5 fF
============================  ========  ==============  ==============  ============  ============

The late changes are ``eco`` and ``eco_fix`` of the 800 MHz block,
``aon_matcher_fast-eco`` of the grade and ``aon_matcher_quad-eco`` of the
four-bank derivative. Delays count from the mean arrival of ``clk`` at the
block's registers.
``scan_en`` is high only in scan shift mode and must be held low in
functional mode.

Revisions and the largest add size
----------------------------------

In the first chip the 800 MHz block is delivered as four routed revisions.
Two questions pick the one you take: whether the book partition's next
floorplan is approved, and whether the chip rejects adds above 16,777,215
(2^24 - 1).

===========================  =====================  =====================
Largest add size             Present floorplan      Next floorplan
===========================  =====================  =====================
2^32 - 1, as released        ``base``               ``eco``
2^24 - 1                     ``fix``                ``eco_fix``
===========================  =====================  =====================

``fix`` and ``eco_fix`` are made in metal only from ``base`` and ``eco``.
Each has exactly the cells, placement, pins, port budgets, clock tree and
power grid of its start revision, so moving to it replaces only the metal
layers M1 to M7 and the views. Never mix the views of two revisions.

With ``fix`` or ``eco_fix`` the block answers an add above 2^24 - 1 with a
status record with code ``BAD_SIZE``, exactly as it answers an add of size
0: the record echoes the packet's size, nothing rests, nothing fires and no
depth is deducted. The book partition must therefore treat such an add as
rejected and never as resting. It sends no depth event for it, since the
block took nothing from its copy. Cancels and configuration packets are not
affected, whatever their size field holds. If the book partition never sends
an add above 2^24 - 1, the two pairs of revisions behave the same at the
ports.

The faster product runs the partition at 900 MHz and takes the grade
``aon_matcher_fast``. It is a separate base-layer build at 1.111 ns in the
same slot: the outline, macros, pin positions, pin order and port budgets
of ``base``, on the present floorplan of the book partition. It rejects an
add above 2^24 - 1 with ``BAD_SIZE`` exactly as ``fix`` does, and behaves
cycle for cycle as ``fix`` at every port. Its cells, placement and clock
tree are its own, so none of its views may be mixed with those of the
800 MHz revisions. On the next floorplan of the book partition the faster
product takes ``aon_matcher_fast-eco``, the late change made on the routed
grade by the same script as ``eco``: the event input and leg output
budgets at 625 ps, the leg link 60 um further south with ``leg_ready`` and
the bit order, and everything else of the grade, clock tree included. Its
outline and pins are those of ``eco``, and it runs at 1.111 ns.

The second chip's 800 MHz product takes the derivative
``aon_matcher_wide``. It is a separate base-layer build at 1.25 ns for the
turned slot, with an outline, macro placement, pins and power feed of its
own, and the port budgets of ``base`` and ``fix``. It rejects an add above
2^24 - 1 with ``BAD_SIZE`` exactly as ``fix`` does, and behaves cycle for
cycle as ``fix`` at every port. Its cells, placement and clock tree are its
own, so none of its views may be mixed with those of another revision. The
second chip has no late change, so the derivative has no late-change
revision. No 900 MHz grade exists for the turned slot yet.

The cost-reduced product of the first chip takes the four-bank derivative
``aon_matcher_quad``. It holds the depth store in four ``fakeram7_256x256``
macros instead of eight ``fakeram_256x128``, so its macro list differs
(eight macros instead of twelve), but its outline and pins are those of
``base``: the same die, the same pin positions, layers and order, and the
same port budgets, so it drops into the first chip's slot on the present
floorplan of the book partition. It rejects an add above 2^24 - 1 with
``BAD_SIZE`` exactly as ``fix`` does, and behaves cycle for cycle as
``fix`` at every port. Its cells, placement, clock tree and power figures
are its own, so none of its views may be mixed with those of another
revision. On the next floorplan of the book partition the cost-reduced
product takes ``aon_matcher_quad-eco``, the late change made on the routed
derivative by the same script, with the outline, pins and budgets of
``eco`` and the derivative's eight macros.

=============  ======================  ========================  ======================
Product        First chip, present     First chip, next          Second chip, turned
               floorplan               floorplan                 slot
=============  ======================  ========================  ======================
800 MHz        as in the table above   as in the table above     ``aon_matcher_wide``
900 MHz        ``aon_matcher_fast``    ``aon_matcher_fast-eco``  none
Cost-reduced   ``aon_matcher_quad``    ``aon_matcher_quad-eco``  none
800 MHz
=============  ======================  ========================  ======================

The second chip has no 900 MHz or cost-reduced product, so no revision is
built for them in the turned slot. Each late-change revision is only taken
once the top level approves the next floorplan. Until then the product
keeps the revision of the present floorplan, whose views differ in the leg
link's pins and the two 625 ps budgets.

Top level of the second chip
----------------------------

The derivative meets its budgets and its IR drop only if the second chip's
top level provides the following:

* The book partition's pins on the block's north edge in the derivative's
  pin order, the event, order and leg links from east to west (interface
  specification, Pin order).
* One M9 strap for each rail every 43.2 um or finer, with VSS half a pitch
  from VDD, crossing the block's M8 straps. These run east to west every
  21.6 um for each rail. Sign-off fed the grid only at those crossings
  (Calamander-AON hand-off, Power).
* The clock, reset and scan connections at the block's east edge, beside
  the logic band that runs along the north of the block. The derivative's
  own tree starts there.
* A budget of 500 ps on every link, as for ``base`` and ``fix``
  (Timing budgets).

Pin position
------------

In the first chip the west edge carries the event link, the order link and
the leg link from north to south, in the pin order of the interface
specification, on M4. The late change moves the leg link 60 um south with
its order unchanged. The clock, reset and scan pins are on the north edge
on M5. The 900 MHz grade and the four-bank derivative have the pins of
``base``, and their late changes the pins of ``eco``.

In the derivative for the turned slot the north edge carries the three
links on M5 from east to west, in the same order. The clock, reset and scan
pins are on the east edge on M4, beside the logic band. Every position is
given in the Calamander-AON hand-off (Pins).

Hand-off views
--------------

Each routed revision is delivered with its GDS, netlist, parasitics for the
slow, typical and fast corners, constraints for both modes, LEF, Liberty
timing views for each corner and this pin order.
