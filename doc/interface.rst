.. ============================================================================
.. interface.rst : ports, records, registers and ordering rules
.. ============================================================================

=========================================
Sweep engine interface specification
=========================================

1. Overview
===========

The sweep engine ``mfe`` keeps the order book of one symbol group and matches
each incoming order against it. Orders arrive on a 128-bit valid/ready link
from the sequencer, fills and order status leave on a 16-lane credit-based
fill bus, and every change of a price level is published on a 64-bit
valid/ready link. Configuration and counters are reached over AHB-Lite on a
separate, asynchronous clock.

This document gives everything that can be seen at the ports and registers.
Internal timing is free except where a latency is stated here.

2. Ports
========

The ports of ``mfe`` are listed in the following table. Edges are those of the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.176 ns (west edge)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous (west)
   * - ``ord_valid``
     - in
     - 1
     - ``clk``
     - Order word valid (west)
   * - ``ord_data``
     - in
     - 128
     - ``clk``
     - Order word, section 3 (west)
   * - ``ord_ready``
     - out
     - 1
     - ``clk``
     - Engine can take an order word (west)
   * - ``fill_valid``
     - out
     - 16
     - ``clk``
     - Lane valid, one bit per lane (east)
   * - ``fill_data``
     - out
     - 768
     - ``clk``
     - Lane ``i`` in bits ``48*i+47`` to ``48*i`` (east)
   * - ``fill_credit``
     - in
     - 1
     - ``clk``
     - One-cycle pulse returns one beat credit (east)
   * - ``md_valid``
     - out
     - 1
     - ``clk``
     - Level update valid (east)
   * - ``md_data``
     - out
     - 64
     - ``clk``
     - Level update, section 6 (east)
   * - ``md_ready``
     - in
     - 1
     - ``clk``
     - Publisher can take a level update (east)
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to ``clk`` (west)
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, released synchronously (west)
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs (west)
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs (west)
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, low in functional operation (west)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation (west)
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs (west)
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs (east). In functional mode each follows the last
       flip-flop of its chain and is undefined

Both valid/ready links follow the usual rule: a transfer happens on a rising
edge of ``clk`` where valid and ready are both high. A source must hold valid
and data stable until the transfer. ``ord_ready`` does not depend on
``ord_valid`` in the same cycle, and ``md_valid`` does not depend on
``md_ready``.

3. Order word
=============

An order word has the fields in the following table. Fields outside those named
for an opcode are ignored, except the reserved bits, which must always be zero.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - 1 NEW, 2 CANCEL, other values rejected
   * - 4
     - ``side``
     - 0 buy, 1 sell
   * - 5
     - ``ioc``
     - Immediate or cancel: no remainder rests (NEW)
   * - 6
     - ``hidden``
     - Resting displayed quantity is left out of published totals (NEW)
   * - 7
     - ``reserve``
     - Reserve order: shows at most ``peak`` and refreshes (NEW)
   * - 8
     - ``stp``
     - Self-trade opt-in flag, stored in the record spare flag (NEW)
   * - 15:9
     - reserved
     - Must be zero
   * - 47:16
     - ``price``
     - Limit price in ticks, unsigned
   * - 71:48
     - ``quantity``
     - Order quantity (NEW)
   * - 83:72
     - ``peak``
     - Display size of a reserve order (NEW with ``reserve`` set)
   * - 93:84
     - ``owner``
     - Owner ID, compared for self-trade (NEW)
   * - 107:94
     - ``handle``
     - Order handle, given by the sequencer; carried in every record
   * - 127:108
     - reserved
     - Must be zero

The price level of an order is ``level = price - BAND_BASE``, computed modulo
2\ :sup:`32`. The checks below are made in this order, and the first that
fails rejects the order with the code given (section 5.3). A rejected order
leaves the book and the registers unchanged, apart from the counters.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Order
     - Check
     - Code on failure
   * - 1
     - ``opcode`` is 1 or 2
     - ``REJ_OPCODE``
   * - 2
     - Both reserved fields are zero
     - ``REJ_RESERVED``
   * - 3
     - ``level`` lies in 0 to 63
     - ``REJ_BAND``
   * - 4
     - NEW only: ``quantity`` is above zero
     - ``REJ_QUANTITY``
   * - 5
     - NEW with ``reserve`` only: ``peak`` is above zero
     - ``REJ_PEAK``

4. The book and matching
========================

4.1 Book
--------

The book has two sides. Each side has 64 price levels, and level ``L`` stands
for the price ``BAND_BASE + L``. A higher level is a better bid and a worse
ask. Each level holds up to 32 resting orders in time priority. A resting
order keeps the fields of the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - handle
     - 14
     - From the order
   * - owner
     - 10
     - From the order
   * - displayed
     - 12
     - Quantity that can trade now, 1 to 4,095
   * - peak
     - 12
     - From a reserve order, else zero
   * - reserve
     - 13
     - Quantity held back by a reserve order, 0 to 8,191
   * - hidden
     - 1
     - From the order
   * - reserve flag
     - 1
     - From the order
   * - opt-in
     - 1
     - From the order's ``stp`` flag

The published total of a level is the sum of the displayed quantities of its
resting orders that are not hidden. The book is empty after a core reset.

4.2 Crossing
------------

A NEW buy crosses when the sell side holds an order at or below its level,
and a NEW sell crosses when the buy side holds an order at or above its level.
A crossing NEW sweeps the opposite side. A NEW that does not cross is treated
as a sweep of no steps, and its whole quantity is the remainder (section 4.5).

In revision B1, a crossing NEW that is taken while ``CTRL.HALT`` is set does
not sweep. It is rejected with ``REJ_HALTED`` after the checks of section 3,
so an order that fails one of them keeps that check's code. The rejected
order gives no fill, changes no book state, sends no level update and is
counted in ``CNT_REJECTS``. Its status record is its only beat and carries
quantity 0. Every crossing NEW is rejected alike, IOC, hidden, reserve and
opt-in orders included, under either self-trade rule. A NEW that does not
cross, and every CANCEL, are handled as in revision B. ``CTRL.HALT`` is
sampled when the order is taken, with the rule of section 4.3 for a write of
``CTRL.STP_RULE``: orders whose status record was sent before the write's
address phase see the old value, orders transferred after its OKAY see the
new one, and no order after one that saw the new value sees the old one.

4.3 Sweep
---------

The sweep visits the opposite side from its best level towards the order's
own level, including that level, and each level in time priority. The
quantity that remains of the aggressor before a resting order is reached
decides what happens to it. A resting order is reached only while that
quantity is above zero. A reached resting order is handled as follows.

* If it is a self-trade under the rule in force (below), it is cancelled
  whole, displayed and reserve quantity alike. A self-trade record (section
  5.2) carries its displayed quantity. The aggressor's quantity is unchanged.
* Otherwise it trades ``min(displayed, remaining)``, and a fill record is
  sent. The aggressor's remaining quantity drops by that amount.
* If it traded less than its displayed quantity, it stays at the head of its
  level with the rest of its displayed quantity, and the sweep ends.
* If its displayed quantity is used up and its reserve is above zero, it is
  refreshed: ``displayed = min(peak, reserve)`` and ``reserve`` drops by the
  same amount. The refreshed order goes to the tail of its level and loses
  time priority. Several refreshes in one window go to the tail in window
  order. If the aggressor still has quantity, the sweep continues with the
  level as it now stands, so that the refreshed order can trade again behind
  the orders that were behind it.
* Otherwise it leaves the book.

A reached resting order is a self-trade when its owner equals the
aggressor's owner and, under rule B, both the aggressor's ``stp`` flag and the
resting order's own ``stp`` flag, stored when it rested, are set. Rule A
applies in revision A, and in revision B while ``CTRL.STP_RULE`` is 0, its
reset value. Under rule B a resting order of the same owner that is not a
self-trade trades and is refreshed like any other.

Each order is matched under one rule from start to end. A write of
``CTRL.STP_RULE`` changes the rule at one point of the order stream. Orders
whose status record was sent before the write's address phase keep the old
rule, and orders transferred after its OKAY take the new one. Each order
between these takes one rule or the other, and no order after one that took
the new rule takes the old one.

Reserve quantity never trades before it is refreshed. Hidden orders trade
like other orders. The sweep ends when the remaining quantity is zero, or when
the order's own level has been swept.

4.4 Fills on the bus
--------------------

The sweep reads a level in windows of 16 consecutive resting orders, the first
starting at the level's oldest order. Each window that holds a fill or a
self-trade record gives one beat on the fill bus, and lane ``i`` of the beat
carries the record of the ``i``-th resting order of the window, counted from
zero in time priority. Lanes of orders that were not reached, or that lie
beyond the level's orders, are not valid. After a refresh the level is read
again from its new oldest order, so a new window starts there.

4.5 Remainder
-------------

After the sweep, a NEW with quantity left is handled by the first rule of the
following table that applies. The status code is that of section 5.3.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - ``ioc`` is set
     - Remainder cancelled, ``IOC_CANCELLED``
   * - It does not fit one record: without ``reserve``, more than 4,095; with
       ``reserve``, ``remainder - min(peak, remainder)`` above 8,191
     - Remainder cancelled, ``SIZE_CANCELLED``
   * - Its own level already holds 32 orders
     - Remainder cancelled, ``LEVEL_FULL``
   * - Otherwise
     - Rests at the tail of its own level, ``RESTED``

A resting reserve order shows ``displayed = min(peak, remainder)`` and keeps
the rest as reserve. A NEW that is filled whole ends with ``FILLED``.

4.6 Cancel
----------

A CANCEL names side, price and handle. It removes the oldest resting order of
that level and side that carries the handle, with all its quantity, and ends
with ``CANCEL_DONE``. Orders behind it keep their time priority. With no such
order it ends with ``NOT_FOUND`` and changes nothing. A CANCEL sends no fill
record.

4.7 Order of processing
-----------------------

Orders are processed one at a time, in the order of their transfers on the
order link. Every effect of an order on the book, the fill bus and the level
updates comes before any effect of the next order. Fill beats and level updates
are separate streams, and no order is defined between the two. In particular:

* A CANCEL that follows the NEW that filled its order finds nothing and ends
  with ``NOT_FOUND``. A CANCEL that follows a partial fill cancels what is
  left.
* Orders at one level keep the order of their transfers.
* Handles are not checked for uniqueness. A handle that is reused after its
  order left the book is a new order. Two resting orders of one level with one
  handle are cancelled oldest first.

5. Fill bus
===========

5.1 Beats and credits
---------------------

A beat is a cycle in which at least one bit of ``fill_valid`` is high. Each
lane with its ``fill_valid`` bit high carries one 48-bit record in its slice of
``fill_data``. Other lanes carry zero. There is no ready signal: the consumer
must take every beat, and the engine sends a beat only while it holds a
credit for it.

The credit counter is loaded with ``FILL_CREDITS`` (section 7) by a core
reset, when the consumer is reset too. Each beat takes one credit, and each
cycle with ``fill_credit`` high returns one. A pulse that would take the
counter above ``FILL_CREDITS`` is ignored and counted in
``CNT_CREDIT_ERRORS``. With fewer than 9 credits the sweep cannot issue a step
in every cycle, and throughput falls. Correct results never depend on the
number of credits, provided it is at least 1.

Every order ends with exactly one status record. It is sent on lane 0 of a
beat of its own, after the last beat of the order's fill and self-trade
records and before any beat of the next order. The status beat takes its
credit when it is sent, and waits for one if none is held, so a consumer of
depth 1 works one beat at a time.

5.2 Records
-----------

Bits 1:0 of a record give its type. The record formats are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Bits
     - Fill (type 0)
     - Self-trade (type 1)
     - Status (type 2)
     - Type 3
   * - 1:0
     - 0
     - 1
     - 2
     - never sent
   * - 15:2
     - resting handle
     - resting handle
     - order handle
     -
   * - 29:16
     - aggressor handle
     - aggressor handle
     - 19:16 status code, 29:20 quantity bits 9:0
     -
   * - 41:30
     - quantity traded
     - displayed quantity removed
     - quantity bits 21:10
     -
   * - 47:42
     - level of the resting order
     - level of the resting order
     - 43:42 quantity bits 23:22, 47:44 zero
     -

The status quantity is a 24-bit field in bits 43:20. For a NEW that is not
rejected it is the quantity that did not trade: the quantity that rests, the
quantity cancelled, or zero for ``FILLED``. For ``CANCEL_DONE`` it is the
removed order's displayed plus reserve quantity. For every other code it is
zero, so every reject, ``REJ_HALTED`` included, carries zero.

5.3 Status codes
----------------

The status codes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Name
     - Meaning
   * - 0
     - ``RESTED``
     - NEW rests, after any fills
   * - 1
     - ``FILLED``
     - NEW filled whole
   * - 2
     - ``IOC_CANCELLED``
     - Remainder of an IOC NEW cancelled
   * - 3
     - ``SIZE_CANCELLED``
     - Remainder does not fit one record, cancelled
   * - 4
     - ``LEVEL_FULL``
     - Remainder cancelled, its level holds 32 orders
   * - 5
     - ``CANCEL_DONE``
     - CANCEL removed an order
   * - 6
     - ``NOT_FOUND``
     - CANCEL found no order
   * - 8
     - ``REJ_OPCODE``
     - Rejected, opcode not NEW or CANCEL
   * - 9
     - ``REJ_RESERVED``
     - Rejected, a reserved bit is set
   * - 10
     - ``REJ_BAND``
     - Rejected, level outside 0 to 63
   * - 11
     - ``REJ_QUANTITY``
     - Rejected, NEW with zero quantity
   * - 12
     - ``REJ_PEAK``
     - Rejected, reserve NEW with zero peak
   * - 13
     - ``REJ_HALTED``
     - Revision B1 only: rejected, a crossing NEW taken while ``CTRL.HALT``
       is set (section 4.2)

5.4 Latency
-----------

Cycle 0 is the cycle of the order's transfer. When the engine is idle, holds
at least two credits and has a free update entry, the first beat of a
crossing NEW comes no later than cycle 8. The first window of a sweep always
holds a record, because the oldest order of a level is always reached.

6. Level updates
================

An order sends exactly one level update for each level whose resting orders it
changed, after its last change to that level, with the level's state after
that change. The updates of a sweep come in sweep order. The update of a
resting remainder comes after them, and a CANCEL that finds its order sends
one. A rejected order, a ``NOT_FOUND`` CANCEL and a NEW that neither changes
a resting order nor rests send none. Self-trade cancels change a level, so a
NEW that only cancels resting orders of its own owner still sends their
updates. An update is sent even when the published total
did not change (a hidden order, say). Updates of one order come before those
of the next.

The fields of an update are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``price``
     - ``BAND_BASE + level``, with ``BAND_BASE`` as it was when the order
       made the change
   * - 37:32
     - ``level``
     - Level index
   * - 38
     - ``side``
     - 0 buy, 1 sell
   * - 39
     - reserved
     - Zero
   * - 56:40
     - ``total``
     - Published total of the level, zero when it is empty
   * - 63:57
     - reserved
     - Zero

The engine buffers up to 16 updates. While ``md_ready`` is low and the buffer
is full, the engine stops taking every order that needs an update entry (a
NEW that passes the IOC and size rules and can rest, a CANCEL whose level is
occupied, found or not, and a sweep entering a level), and nothing is lost.
An order rejected by a field check, a NEW that does not cross and is
cancelled by the IOC or size rule, a CANCEL of an empty level, and in
revision B1 a crossing NEW rejected with ``REJ_HALTED``, need no entry and
are still taken.

7. Registers
============

7.1 Access
----------

Registers are 32 bits wide at word addresses. The slave takes 32-bit
transfers only. A transfer gets an ERROR response, and a write has no effect,
in each of the following cases:

* ``hsize`` is not 2, or ``haddr[1:0]`` is not zero;
* the address is not in the register map;
* a write to a read-only register, or a write that the register refuses;
* the core is in reset, or leaves reset while the transfer is waiting.

Each transfer waits with ``hreadyout`` low while it crosses to the core clock
and back, for the number of cycles that section 7.4 gives. Transfers with
``hsel`` low, or with ``htrans`` IDLE or BUSY, get a zero-wait OKAY and do
nothing.

7.2 Register map
----------------

The registers are listed in the following table. Reserved bits read as zero
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D464531
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - Bit 0 ``ENABLE``: orders are taken while set. Bit 1 ``STP_RULE``:
       revision A reserved, reads zero. Revisions B and B1 select self-trade
       rule B when set (section 4.3), reset 0. Bit 2 ``HALT``: revisions A
       and B reserved, reads zero. Revision B1 rejects crossing NEW orders
       when set (section 4.2), reset 0. The ID is the same in every
       revision. With ``ENABLE`` clear and ``STATUS.IDLE`` set, a write of
       0x00000006 reads back as 0 in revision A, 0x00000002 in revision B
       and 0x00000006 in revision B1. Software then writes the wanted value,
       since an order taken in between would see ``HALT`` set
   * - 0x008
     - ``BAND_BASE``
     - RW
     - 0x00000000
     - Price of level 0, in ticks
   * - 0x00C
     - ``FILL_CREDITS``
     - RW
     - 0x00000010
     - Bits 5:0, the consumer's depth in beats, 1 to 63. Bits 31:6 are
       ignored on write
   * - 0x010
     - ``STATUS``
     - RO
     - 0x00001003
     - Bit 0 ``BOOK_EMPTY``, bit 1 ``IDLE``, bits 13:8 credits held less
       those taken by steps whose beats are not yet sent (at most 5 fewer,
       equal while ``IDLE`` is set), bits 20:16 updates buffered, the one
       offered on ``md_data`` included
   * - 0x020
     - ``CNT_ORDERS``
     - RO
     - 0
     - Order words taken
   * - 0x024
     - ``CNT_FILLS``
     - RO
     - 0
     - Fill records sent
   * - 0x028
     - ``CNT_SELF_TRADES``
     - RO
     - 0
     - Self-trade records sent
   * - 0x02C
     - ``CNT_REJECTS``
     - RO
     - 0
     - Orders rejected with a ``REJ_`` code
   * - 0x030
     - ``CNT_UPDATES``
     - RO
     - 0
     - Level updates taken by the publisher
   * - 0x034
     - ``CNT_CREDIT_ERRORS``
     - RO
     - 0
     - ``fill_credit`` pulses ignored

Counters are 32 bits, wrap at 2\ :sup:`32` and clear on a core reset. A read
returns the value at the moment the core performs it.

``IDLE`` means that no order is held in the intake or anywhere in the matching
pipeline and write-back. ``BOOK_EMPTY`` means that no order rests on either
side. Clearing ``ENABLE`` lowers ``ord_ready`` after any order words already
taken, which are still processed.

7.3 Writes that can be refused
------------------------------

The book stores levels, not prices, so ``BAND_BASE`` can only move while the
book is empty. A write to ``BAND_BASE`` is performed only while ``IDLE`` and
``BOOK_EMPTY`` are both set. Otherwise it is refused with ERROR and the
register keeps its value. To move the band, software cancels or lets trade
the resting orders, clears ``ENABLE``, waits until ``IDLE`` and ``BOOK_EMPTY``
are both set, writes ``BAND_BASE``, and sets ``ENABLE`` again.

A write to ``FILL_CREDITS`` is performed only while ``IDLE`` is set and the
credits held equal ``FILL_CREDITS``, that is, when every beat has been
returned. It then loads the credit counter with the new value. A value of zero
is refused with ERROR.

7.4 Wait states
---------------

A transfer that reaches the core waits while its request crosses to ``clk``
and the core's answer crosses back, each through a two-stage synchronizer.
The number of ``hclk`` cycles with ``hreadyout`` low therefore follows from the
rising edges of both clocks. The rules below give it exactly for a simulation
without delays. In silicon a crossing can differ from them by one cycle of its
receiving clock when a synchronizer samples its input as it changes.

All edges below are rising edges, and an edge that falls on the same instant
as a change in the other clock domain samples the value from before the
change. The address phase of the transfer is taken at ``hclk`` edge A, and the
slave raises its request at ``hclk`` edge Q. The core answers at the third
``clk`` edge after Q. The request falls at the ``hclk`` edge at which the
response starts (``hreadyout`` rising for OKAY, ``hresp`` rising for ERROR),
or at the first ``hclk`` edge at which ``hresetn`` is low if that comes first.
A request that reaches the core in the first six ``clk`` cycles after a core
reset is not answered this way (section 8.3). The core withdraws its answer at
the third ``clk`` edge after the request falls, or earlier at the first
``clk`` edge after its logic enters reset (section 8.1). The slave samples the
answer at every ``hclk`` edge.

``hreadyout`` is then low for N cycles of ``hclk``, where N is 3 plus the
number of ``hclk`` edges that come after A and no later than the core's
answer. An ERROR answer from the core adds one cycle, the first cycle of the
two-cycle ERROR response.

Q is the first ``hclk`` edge after A at which both of the following hold:

1. The last ``hclk`` edge that sampled the answer to an earlier request high
   lies at least three edges before Q.
2. For the first request after ``hresetn`` has been low, ``hresetn`` was high
   at the three ``hclk`` edges before Q, and the last edge that sampled an
   answer high lies at least six edges before Q. This is the guard of section
   8.3. When the slave drops a request because it sees the core in reset, the
   guard restarts in the same way, with the edge after the drop in place of
   the first edge at which ``hresetn`` is high.

Transfers that never reach the core have fixed counts. A bad ``hsize`` or
``haddr[1:0]`` gives 1 cycle, the first cycle of the ERROR response. A
transfer gets ERROR after 2 cycles when the core logic was in reset at the
``hclk`` edge before A.

At the functional periods of 1.176 ns and 2.5 ns the rules give the counts of
the following table. Where two counts are given, the phase of ``clk`` decides
between them. In the first row the lower count comes when the first ``clk``
edge after Q follows Q within 0.148 ns, about one eighth of the ``clk``
period, so that the core answers within one ``hclk`` cycle of Q.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Condition
     - Cycles with ``hreadyout`` low
     - Response
   * - Address phase one or more idle cycles after the last cycle of the
       previous transfer
     - 4 or 5
     - OKAY
   * - As above, refused by the core (address not in the register map, write
       refused)
     - 5 or 6
     - ERROR
   * - Address phase in the cycle after the last cycle of a previous
       transfer answered OKAY
     - 5 or 6
     - OKAY
   * - Address phase in the last cycle of a previous transfer answered OKAY
     - 6 or 7
     - OKAY
   * - Bad ``hsize`` or ``haddr[1:0]``
     - 1
     - ERROR
   * - Core logic in reset at the ``hclk`` edge before A
     - 2
     - ERROR
   * - First transfer after a core reset, core logic out of reset at the
       ``hclk`` edge before A
     - 4 or 5
     - OKAY
   * - Address phase in the last cycle of an ERROR response that dropped a
       request at a core reset, core logic out of reset at the ``hclk`` edge
       before A
     - 5 or 6
     - OKAY
   * - First transfer after ``hresetn``, no answer high, address phase in
       the first cycle after the release
     - 6 or 7
     - OKAY
   * - As above, address phase in the second cycle after the release
     - 5 or 6
     - OKAY
   * - As above, address phase in the third cycle or later
     - 4 or 5
     - OKAY
   * - First transfer after an ``hresetn`` that fell while a request was
       raised or its answer was still high, address phase in the first cycle
       after the release
     - 6 to 10
     - OKAY

8. Resets and modes
===================

8.1 Core reset
--------------

``rst_n`` may fall at any time. It is synchronized to ``clk`` in both
directions by a two-stage synchronizer and a register after it, so the core
logic enters reset on the third rising edge of ``clk`` after ``rst_n`` falls
and leaves it on the third rising edge after ``rst_n`` rises. ``ord_ready``, ``fill_valid`` and
``md_valid`` are low during the whole of that reset, from the same edge at
which the logic enters it, so no transfer on a core port completes while the
logic behind it is in reset. An order word taken before that edge is lost
with the rest of the book. ``clk`` must run during reset, and ``rst_n`` must stay low for at least
two rising edges of ``clk``.

After a core reset the book is empty, the registers hold their reset values,
the update buffer is empty and the credit counter holds ``FILL_CREDITS`` (16).
``ord_ready`` rises within 4 cycles after the reset ends, and an order word
offered in the first cycle after the reset ends is taken without loss.
In revision B the reset selects self-trade rule A (``CTRL`` = 0x00000001), and
orders offered before software has written ``CTRL`` again are matched under
it. In revision B1 the reset also clears ``CTRL.HALT``, so the block trades
from the first order taken after the reset.

8.2 AHB-Lite reset
------------------

``hresetn`` is asserted at any time and released synchronously to ``hclk``.
While it is low, ``hreadyout`` is high, ``hresp`` is OKAY and transfers are
ignored. A transfer in the first cycle after its release is taken normally.
A transfer that was waiting when ``hresetn`` fell gets no response. Its write
may or may not be performed in the core, but is never performed with other
data or at another address.

8.3 One domain alone
--------------------

A core reset does not disturb the AHB-Lite side, and a transfer that is
waiting when the core enters reset, or that arrives while it is in reset, ends
with ERROR and has no effect. A transfer that the core answered before its
logic entered reset ends with that answer or with ERROR; a write so answered
is cleared by the reset.

After its own reset the core side performs no request that reaches it in the
first six cycles of ``clk``. It answers such a request with ERROR after 15
cycles if it is still raised, so that an answer given just before the reset
is never replaced while the ``hclk`` side reads it, and lets it end without
an answer if the ``hclk`` side drops it. A transfer whose request rises after
a core reset too short for the ``hclk`` side to see therefore ends with
ERROR and no effect when the request reaches the core in those six cycles,
and is performed normally when it comes later. After its own reset the
``hclk`` side sees the acknowledge low for three cycles of ``hclk`` before it
raises a request. An AHB-Lite reset does not disturb the core: order processing,
the book and the registers are unchanged.

8.4 Modes
---------

In functional mode ``test_mode`` and ``scan_en`` are low. In scan shift mode
both are high, the 16 scan chains shift from ``scan_in`` to ``scan_out``
(15 chains clocked by ``clk`` and one by ``hclk``), and ``test_mode`` takes
the core reset synchronizer out of the path of ``rst_n``.
