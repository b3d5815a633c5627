Calamander-AON interface
========================

The block ``aon_matcher`` keeps a copy of the executable depth of 128 option
series, rests up to 512 all-or-none (AON) orders and sends each fill to the
book partition as per-level leg records. This document gives every port,
every packet and record layout, the configuration registers and the outcome
wherever two requests meet. You can verify the block from it alone, together
with the data model, the reset and the rates in the specification.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.
Every output except ``ev_ready`` and ``ord_ready`` is driven straight from a
register. Each of those two is the AND of its own register and the
synchronized reset, which closes the link on the first edge on which the
reset acts. Every input except ``leg_ready`` goes first to a register.
``leg_ready`` enables the leg output and skid registers in the cycle in
which it is high, so its path ends on their clock-gate enables and on the
next state of ``leg_valid``.

=============  =====  =====  =====  ==================================================
Port           Dir    Width  Edge   Function
=============  =====  =====  =====  ==================================================
``clk``        in     1      north  Clock, 1.25 ns in functional mode (1.111 ns in the
                                    900 MHz grade)
``rst_n``      in     1      north  Reset request, active low, asynchronous
``scan_en``    in     1      north  Scan shift enable and clock-gate test enable
``scan_in``    in     8      north  Scan chain inputs
``scan_out``   out    8      north  Scan chain outputs
``ev_valid``   in     1      west   Event link valid
``ev_ready``   out    1      west   Event link ready
``ev_data``    in     96     west   Event packet
``ord_valid``  in     1      west   Order link valid
``ord_ready``  out    1      west   Order link ready
``ord_data``   in     96     west   Order packet
``leg_valid``  out    1      west   Leg link valid
``leg_ready``  in     1      west   Leg link ready
``leg_data``   out    128    west   Leg or status record
=============  =====  =====  =====  ==================================================

``scan_en`` must be low in functional mode. ``scan_out`` is tied low in the
RTL and connected to the chain ends by scan stitching. Its value is defined
only while ``scan_en`` is high. In functional mode each bit follows the last
register of its chain, which reset need not clear, so you must not use it.

Handshake
---------

A transfer takes place on a rising edge of ``clk`` where valid and ready are
both high. A sender that raises valid must hold it, with its data unchanged,
until the transfer. The receiver may raise and lower ready freely. An idle
block holds ``ev_ready`` and ``ord_ready`` high. The block follows the same
rule on the leg link. ``ev_ready`` and ``ord_ready`` never
depend combinationally on ``ev_valid`` or ``ord_valid``, and ``leg_valid``
never depends on ``leg_ready``.

Terms
-----

Liquidity side
  The side of a depth row: 0 for bid, 1 for ask.

Order side
  The side of an AON order: 0 for buy, 1 for sell. A buy order takes ask
  liquidity and a sell order takes bid liquidity, so the liquidity side
  that an order takes from is the inverse of its order side.

Row
  The ``LEVELS`` depth values of one series and liquidity side.

List
  The resting orders of one series and order side, in time priority.

Event packet
------------

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
31:0       quantity    Signed change of resting quantity at the level
63:32      sequence    Sequence number given by the book partition
68:64      level       Price level, counted from the most aggressive tick
69         side        Liquidity side
76:70      series      Option series
93:77      reserved    Must be zero
95:94      type        ``01`` for a depth event
=========  ==========  =====================================================

A depth event adds ``quantity`` to the depth of its row at ``level`` and at
every level beyond it. The sequence number is not interpreted, except that
the block reports the last applied event's sequence number in its records.

An event is rejected with a status record, and changes nothing, when its
type is not ``01`` or a reserved bit is set (``BAD_EVENT``), or when its
level is at or beyond ``LEVELS`` (``BAD_LEVEL``). When both apply, the
record is ``BAD_EVENT``. Every other event is applied.

Order packet
------------

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
47:0       order_id    Order identifier, echoed in every record of the order
79:48      size        Order size, unsigned
84:80      limit       Limit level on the liquidity side that the order takes
85         side        Order side
92:86      series      Option series
95:93      type        Packet type, from the table below
=========  ==========  =====================================================

====  ==============  =========================================================
Type  Packet          Fields used
====  ==============  =========================================================
1     Add             all
2     Cancel          ``series``, ``side``, ``order_id``
4     Set partition   ``size[4:0]`` gives the partition number
5     Halt series     ``series``
6     Resume series   ``series``
====  ==============  =========================================================

Fields that a packet type does not use are ignored. Types 0, 3 and 7 are
rejected with ``BAD_ORDER``.

An add is rejected with ``BAD_SIZE`` when its size is one that its
revision rejects, and with ``BAD_LIMIT`` when its limit is at or beyond
``LEVELS``. The size check comes first.

=========================  =============================================
Revision                   Sizes rejected with ``BAD_SIZE``
=========================  =============================================
Base and late change       0
``fix`` and ``eco_fix``    0, and every size above 16,777,215 (2^24 - 1)
=========================  =============================================

Leg record
----------

A fill of one order leaves as one leg record for every level with a
nonzero take, in increasing level order, with consecutive leg numbers from
0 and the last flag set on the final leg. The legs of one fill are never
interleaved with other records.

==========  ============  ===================================================
Bits        Field         Meaning
==========  ============  ===================================================
31:0        quantity      Take at this level, always positive
79:32       order_id      The filled order
101:80      stamp         Bits 21:0 of the last applied event's sequence number
106:102     leg           Leg number within the fill, from 0
107         last          Set on the fill's final leg
112:108     level         Level of the take
113         side          Order side of the filled order
120:114     series        Series of the filled order
125:121     partition     Partition number register
127:126     type          ``01``
==========  ============  ===================================================

The stamp is taken when the fill fires. An event is applied when it is
accepted and not rejected, and the stamp is 0 after reset until the first
event is applied.

Status record
-------------

==========  ============  ===================================================
Bits        Field         Meaning
==========  ============  ===================================================
31:0        quantity      Order size, or event quantity
79:32       order_id      Order identifier, or the event's sequence number
                          zero-extended
101:80      stamp         As in a leg record, at the time of the record
106:102     code          Status code, from the table below
107         overflow      Sticky depth overflow flag
112:108     level         Order limit, or event level
113         side          Order side, or the event's liquidity side
120:114     series        Series of the packet
125:121     partition     Partition number register
127:126     type          ``10``
==========  ============  ===================================================

====  =============  ===================================  =====================
Code  Name           Cause                                quantity and level
====  =============  ===================================  =====================
1     STORE_FULL     An add that does not fit finds no    from the packet
                     free entry
2     CANCELLED      A cancel removed a resting order     from the removed entry
3     NOT_FOUND      A cancel found no resting order      zero
4     BAD_SIZE       An add with a size that its          from the packet
                     revision rejects
5     BAD_LIMIT      An add with limit at or beyond       from the packet
                     ``LEVELS``
6     BAD_ORDER      An order packet of an unknown type   from the packet
7     BAD_EVENT      An event of an unknown type or with  from the packet
                     a reserved bit set
8     BAD_LEVEL      An event level at or beyond          from the packet
                     ``LEVELS``
9     OVERFLOW       An applied event took a level past   from the packet
                     the signed 32-bit range
====  =============  ===================================  =====================

An add that rests, a fill and every configuration packet produce no status
record. For order packets, ``order_id``, ``side`` and ``series`` come from
the packet. For events, ``order_id`` holds the event's sequence number. A
record for a rejected event carries the stamp from before it, while an
``OVERFLOW`` record carries the stamp of its own event. An ``OVERFLOW``
record has the overflow bit set.

Record types ``00`` and ``11`` are never sent.

Configuration registers
-----------------------

The registers are written only by order packets and are not readable. They
take effect in the packet's place in the processing order.

===========  =====  =====  ==================================================
Register     Width  Reset  Function
===========  =====  =====  ==================================================
partition    5      0      Copied into every leg and status record
halt         128    0      One bit for each series; a halted series fires
                           nothing
overflow     1      0      Set when an event or a deduction takes a level
                           past the signed 32-bit range, cleared only by reset
===========  =====  =====  ==================================================

Processing order
----------------

The block processes the packets of both links one at a time in the order of
acceptance, and an event and an order packet accepted on the same edge are
processed event first. The records on the leg link are exactly those that
processing the packets strictly one after another would give, in the same
order. The pipeline overlaps packets only where that gives the same records.

Processing an event
  1. A rejected event gives its status record.
  2. Otherwise the quantity is added to every level of the row from the
     event's level on, and an overflow gives an ``OVERFLOW`` record.
  3. If the quantity is positive and the series is not halted, the opposite
     order list (buy orders for an ask event, sell orders for a bid event)
     is walked from its head. Every order that fits on the row as it stands
     at that point fires, and its fill is deducted before the next order is
     judged.

Processing an add
  1. A malformed add gives its status record.
  2. If the series is not halted and the order fits on the row that it takes
     from, it fires at once and never rests.
  3. Otherwise it is appended at the list tail, or, when all 512 entries are
     in use, rejected with ``STORE_FULL``.

Processing a cancel
  The list is searched from its head for the first resting order with the
  packet's order identifier. That order is removed with ``CANCELLED``, or
  ``NOT_FOUND`` is reported.

Processing a halt and a resume
  A halt stops firing on both lists of the series. Adds to a halted series
  rest without being judged. A resume clears the bit and then walks the buy
  list against the ask row and after it the sell list against the bid row.
  A halt of a halted series and a resume of a running one change nothing,
  but the resume still walks both lists.

The fit rule and the deduction are given in the data model of the plan. Two
orders with the same identifier may rest at once; the block never compares
identifiers except in a cancel.

Where requests meet
-------------------

Each case follows from the processing order. The table lists those that an
implementation could get wrong.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
An event on the row of a walk in progress      Applied after the walk ends, so
                                               it cannot change the walk
An event accepted while an earlier event on    Both walks run, each on the row
the same row waits for its walk                after its own event
An add or cancel on a list being walked        Processed after the walk
A cancel of an order that fires in an earlier  ``NOT_FOUND``
walk
An add followed by an event that makes it fit  The add rests first, and the
                                               event's walk fires it
A fill and a later event on the leg link       The leg's stamp names the last
                                               event applied before the fill
Two fills of one walk                          Legs of the first fill, then
                                               those of the second
A status record and a fill                     In processing order
An add when the store is full                  Fires if it fits, else
                                               ``STORE_FULL``
An add with a rejected size and a limit        ``BAD_SIZE``
beyond ``LEVELS``
=============================================  ================================

Port timing
-----------

Processing order fixes which records you get. Two further rules fix when
some of them leave, so that a testbench can see a packet processed too
early or too late. Edges are counted as for the rates in the
specification (Rates and latencies): from the edge on which a packet is
accepted to the first edge on which ``leg_valid`` is high with the record.
The exact figures hold with ``leg_ready`` high, no reset, and no traffic
other than the packets named, in a block that has processed every earlier
packet completely when the first of them is accepted. Other traffic, a
low ``leg_ready`` or a stalled walk can only delay a record, so each figure
is also a bound that holds in every case. The record never has
``leg_valid`` high before that edge.

A set-partition packet waits for an empty pipeline. The block applies it
only once no earlier operation is in the slot, staged, walking, waiting for
its end or in list maintenance (the claim and every unlink after a walk
that fired, and the claim, unlink or append of a cancel or an add), and the
leg emitter has built every earlier record. In particular, a set-partition
packet is never applied while list maintenance is in flight. The packet
behind it is issued in the cycle after it is applied. A halt and a resume
do not wait in this way. A halt is applied as soon as every earlier packet
has been issued, because only packets issued after it read the halt bits,
and a resume is held only by the hazard rules of its two walks.

A cancel accepted behind an event on another list is also held back by
the event's walk when that walk fires nothing. Its search starts in the
cycle after the walk's last judge (see Hazard rules in the specification),
so the status record leaves on a fixed edge after the event.

In the table, ``A`` is the acceptance edge of the packet that gives the
record, ``E`` that of the event, and ``k`` the number of orders that the
event's walk judges. ``m`` is the number of orders that a cancel's search
compares, as defined with the status record figure. ``u`` is the number of unlinks, that is the runs of fired
orders with a surviving order before and after them in the list. A run at
the end of the list needs no unlink, and an unlinked run is one that
needs an unlink.

==============================================  ==============================
Packets in acceptance order                     First edge with ``leg_valid``
                                                high for the last record
==============================================  ==============================
A rejected packet or a cancel on edge ``A``     The status record figure,
                                                counted from ``A``
An event on edge ``E`` whose walk judges ``k``  The later of the status record
orders and fires nothing, then a cancel on      figure counted from ``A`` and
edge ``A`` of another list that is not empty    ``E + 8 + max(k, 2) + m``
An event on edge ``E`` whose walk judges ``k``  The later of the status record
orders and fires nothing, then a rejected       figure counted from ``A`` and
packet on edge ``A``                            ``E + 8 + max(k, 2)``
An event on edge ``E`` whose walk judges ``k``  The later of the status record
orders and fires nothing, a set-partition       figure counted from ``A`` and
packet, then a rejected order packet on edge    ``E + 14 + k``
``A``
The same with a walk that fires, with every     The later of the status record
fill of one leg and ``u`` at most 4             figure counted from ``A`` and
                                                ``E + 15 + k + 2u``
The same with ``u`` above 4                     The later of the status record
                                                figure counted from ``A`` and
                                                ``E + 15 + k + 2u + 2r``
==============================================  ==============================

Here ``r`` is the number of orders from the survivor before the fifth
unlinked run up to the last fired order of the last unlinked run, which the
list manager reads again after the walk (see Pipeline in the
specification).

Example. Three buy orders rest on series 60, and only the middle one fits
the ask row. An event on series 60 accepted on edge 0 judges all three and
fires the middle one, which needs one unlink. A set-partition packet
follows on edge 1 and a packet of type 7 on edge 2. The ``BAD_ORDER``
record has ``leg_valid`` high first on edge 20 (0 + 15 + 3 + 2), and it
carries the new partition number. A block that applied the partition while
the unlink was still in flight would send it earlier.

Pin order
---------

The west edge carries, from north to south, the event link, the order link
and the leg link. Within each link the order is valid, ready, then data from
bit 0 up. All west-edge pins are on M4. The leg link ends at least 60 um plus
the corner keep-out above the south edge, so that it can move 60 um south with
its order unchanged.

=========  =================================================================
Link       Pins, north to south
=========  =================================================================
Event      ``ev_valid``, ``ev_ready``, ``ev_data[0]`` to ``ev_data[95]``
Order      ``ord_valid``, ``ord_ready``, ``ord_data[0]`` to ``ord_data[95]``
Leg        ``leg_valid``, ``leg_ready``, ``leg_data[0]`` to ``leg_data[127]``
=========  =================================================================

The north edge carries, from west to east, ``clk``, ``rst_n``, ``scan_en``,
``scan_in[0]`` to ``scan_in[7]`` and ``scan_out[0]`` to ``scan_out[7]``, on
M5.

The derivative ``aon_matcher_wide`` is laid out for the second chip, whose
floorplan turns the slot a quarter turn clockwise, so its edges differ from
those in the port table. Its north edge carries the three
links on M5, from east to west in the order that the base has from north to
south. Within each link the order is again valid, ready, then data from
bit 0 up.

=========  =================================================================
Link       Pins, east to west
=========  =================================================================
Event      ``ev_valid``, ``ev_ready``, ``ev_data[0]`` to ``ev_data[95]``
Order      ``ord_valid``, ``ord_ready``, ``ord_data[0]`` to ``ord_data[95]``
Leg        ``leg_valid``, ``leg_ready``, ``leg_data[0]`` to ``leg_data[127]``
=========  =================================================================

Its east edge carries, from north to south, ``clk``, ``rst_n``,
``scan_en``, ``scan_in[0]`` to ``scan_in[7]`` and ``scan_out[0]`` to
``scan_out[7]``, on M4.

The four-bank derivative ``aon_matcher_quad`` changes nothing at the ports.
Its ports, packets, records, handshakes, latencies and rates are those of
the fix revisions, and its pins stand where the base revision's stand, on
the same edges, layers and tracks and in the same order. Only the macros
inside differ.
