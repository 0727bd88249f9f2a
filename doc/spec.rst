.. ============================================================================
.. spec.rst : sweep engine architecture, floorplan and budgets
.. ============================================================================

============================
Sweep engine specification
============================

1. Design
=========

The sweep engine ``mfe`` keeps the order book of one symbol group and matches
incoming orders against it. The equities matching accelerator carries 24 of
these engines, one per symbol group. The engine is built in ASAP7 for a core
clock of 850 MHz and is hardened as one flat level of standard cells and 18
SRAM macros. A partition was not chosen because the sixteen record banks
converge on one datapath, which placement handles best when it sees the whole
block.

An aggressive order walks the opposite side of the book from its best level
and reads a window of up to 16 resting orders per cycle. Owner IDs are
compared for self-trade, hidden and reserve quantities are gated, running
totals are cut at the remaining size, and up to 16 fills leave in parallel on
a credit-based bus. Revision B changes the self-trade rule and is delivered as
a functional ECO on the routed revision A database (section 10).

Ports, formats, registers, status codes and the behaviour seen at the ports
are given in the Sweep engine interface specification. This document gives
the architecture behind them.

The main sizes are listed in the following table.

=====================================  =============================================
Item                                   Value
=====================================  =============================================
Book                                   2 sides x 64 price levels x 32 slots
Record banks                           16 x ``fakeram_256x64`` (16.72 x 42.00 um)
Directories                            2 x ``fakeram7_64x28`` (14.63 x 6.00 um)
Window width W (``WINDOW``)            16 planned, 12 to 16 allowed (section 9)
Peak sweep rate                        W resting orders per cycle (13.6 G fills/s at W = 16)
First fill after the order transfer    cycle 7 (limit 8)
Fill bus                               16 lanes of 48 bits, lanes at or above W driven low
Level update buffer                    16 entries
Standard cells                         52,149 at synthesis (estimate 48,000, ceiling 96,000)
=====================================  =============================================

2. Book organization
====================

2.1 Striping
------------

Each level is a ring of 32 slots in time priority. Slot ``s`` (0 to 31) of
level ``L`` on side ``S`` is stored in bank ``s mod 16`` at address
``{S, L, s[4]}`` (1 + 6 + 1 bits, 256 words). Any 16 consecutive slots of a
ring, taken modulo 32, therefore fall in 16 different banks. For a window that
starts at head ``h``, bank ``b`` reads the slot bit

``s[4] = h[4] ^ (b < h[3:0])``

which depends only on the head and the bank index.

2.2 Record
----------

A resting order is one 64-bit record with the fields of the following table.

============  =======  ===================================================
Field         Bits     Note
============  =======  ===================================================
handle        63:50    14 bits, assigned by the sequencer
owner         49:40    10 bits, compared by the self-trade mask
displayed     39:28    12 bits, quantity that can trade at this priority
peak          27:16    12 bits, display size of a reserve order
reserve       15:3     13 bits, quantity held back by a reserve order
hidden        2        Trades, but is left out of the published total
reserve flag  1        Refreshes from its reserve
spare         0        Self-trade opt-in, stored in revision A, used in B
============  =======  ===================================================

2.3 Directory word
------------------

Each side has one 64 x 28 directory with one word per level. The fields are
given in the following table.

=======  =======  ======================================================
Field    Bits     Note
=======  =======  ======================================================
head     27:23    Slot of the oldest resting order
count    22:17    Resting orders, 0 to 32
total    16:0     Published total, displayed quantities of orders not hidden
=======  =======  ======================================================

The total is at most 32 x 4,095 = 131,040, which fits 17 bits (131,072).
Every slot from ``head`` to ``head + count - 1`` holds a live order. The ring
has no holes, because a cancel compacts the ring and a sweep retires slots only
from the head, self-trades included.

2.4 Bitmaps and best levels
---------------------------

Two 64-bit occupancy bitmaps in flip-flops mark the levels whose count is above
zero. Registered priority encoders give the best bid (highest occupied buy
level) and the best ask (lowest occupied sell level). A directory word is used
only while its bitmap bit is set, and a record only inside its level's count.
The SRAMs therefore need no initialization after reset, and a core reset
empties the book by clearing the bitmaps.

3. Operations
=============

Orders are checked at intake in the order given in the Sweep engine interface
specification, section 3, and a failing order ends with its reject code and
changes nothing else. The level of an order is ``price - BAND_BASE``.

3.1 Passive NEW
---------------

A NEW that does not cross the opposite best level is a sweep of no steps, and
its whole quantity goes to the remainder rules of section 3.6. When it rests,
its record is written at slot ``(head + count) mod 32`` of its level, the
directory word is rewritten with the new count and total, the bitmap bit is
set and one level update is sent.

3.2 Sweep
---------

A crossing NEW walks the opposite side from its best level towards its
limit, including the limit level. Each step reads one window of W slots
starting at the level's head. For each slot the fillable quantity is the
displayed quantity, gated to zero beyond the count or where the self-trade
mask hits. Reserve quantity never fills until it is refreshed. Running totals
of the fillable quantities over the window are cut at the remaining quantity.

A slot is reached when the remaining quantity before it is above zero. A step
that does not finish the order retires all slots of its window. When a level
empties, its bitmap bit is cleared and the walker moves to the next occupied
level. The sweep ends when the remaining quantity is zero or the limit level
has been swept.

3.3 Fills
---------

Each step whose window holds a fill or self-trade record gives one beat on the
fill bus. Lane ``i`` of the beat carries window position ``i`` of the step.
Each order ends with one status record on lane 0 of a separate beat, after
its last fill beat. The record formats and the credit rules are given in the
Sweep engine interface specification, section 5.

3.4 Partial head
----------------

The slot where the cut falls keeps its unfilled displayed quantity and becomes
the new head. Its record is rewritten with the reduced displayed quantity, and
the directory word is rewritten with the new head, count and total.

3.5 Refresh
-----------

A reserve order whose displayed quantity is used up and whose reserve is above
zero is rewritten at the tail of its level with
``displayed = min(peak, reserve)``, and its reserve drops by the same amount.
It loses time priority. If the aggressor still has quantity, the walker
replays the level from its new head (section 5.3, rule 5).

3.6 Remainder
-------------

After the sweep, a NEW with quantity left is handled by the remainder rules,
whether or not it crossed. The first rule that applies decides:

1. An IOC remainder is cancelled.
2. A remainder that does not fit one record is cancelled.
3. A remainder whose level already holds 32 orders is cancelled.
4. Otherwise the remainder rests at the tail of its level as in section
   3.1.

The limits of one record and the status codes are those of the Sweep engine
interface specification, section 4.5.

3.7 Cancel
----------

A CANCEL names side, price and handle. The directory word is read, then all 32
slots of the level are read in two cycles (each bank once with slot bit 0 and
once with slot bit 1). The handle is compared at the bank outputs, for slots
inside the count only, and the oldest hit is taken. The records behind the hit
are rewritten one slot towards the head, which is at most two writes per bank.
The count drops by one, and the total drops by the order's displayed quantity
unless it is hidden. Without a hit the CANCEL ends with ``NOT_FOUND`` and
nothing changes.

3.8 Level update entries
------------------------

The update buffer holds 16 entries, and a sent update always has an entry
reserved for it before the change is made. The walker reserves one entry when
a sweep enters a level, once per level per order, replays included. The
sequencer reserves one entry before it starts a passive NEW that passes the
IOC and size rules and can rest, a resting remainder, or a CANCEL whose level
is occupied, found or not, and waits while none is free. A NEW that does not
cross and is cancelled by the IOC or size rule, and a CANCEL of an empty
level, take no entry. An entry that gives no update is returned, after a
``LEVEL_FULL`` rejection, a ``NOT_FOUND`` CANCEL or a cancelled remainder.

3.9 Special cases
-----------------

The following cases change the normal flow:

* Self-trade. A reached resting order whose owner equals the aggressor's is
  cancelled whole instead of filled. A self-trade record with its displayed
  quantity goes on its lane, its displayed quantity is taken off the total
  unless it is hidden, and the aggressor's quantity is unchanged. Cancelling
  rather than skipping keeps the ring free of holes. Revision B adds the
  opt-in condition of section 10.
* Exact fill. A slot behind the one that used up the order is not reached,
  and it gets no record even if its owner matches.
* Level full. A passive NEW or resting remainder that finds count 32 is
  cancelled with ``LEVEL_FULL``.
* Refresh with a partial head. A partial head and a refresh record can fall
  in one bank in one step. Write-back then uses two cycles (section 5.3,
  rule 6).
* Band moves. A ``BAND_BASE`` write is performed only while ``IDLE`` and
  ``BOOK_EMPTY`` are both set, and is otherwise answered with ERROR, because
  the book stores levels and a new base would move all resting prices.

4. Units
========

Each unit is one module in a file of the same name. SRAMs, clock gates and synchronizers
sit behind wrappers. The units are listed in the following table.

==================  =======================  ==========================================================
Unit                Module                   Function
==================  =======================  ==========================================================
Top                 ``mfe``                  Unit connections, port gating with the core reset
Sizes and codes     ``mfe_pkg``              Field positions, sizes and status codes
Order intake        ``mfe_order_in``         2-entry buffer of raw order words, field and band checks
Sequencer           ``mfe_sequencer``        Order control, bitmaps, best levels, resting, status
Directory           ``mfe_directory``        The two 64 x 28 directories
Walker              ``mfe_walker``           Window addresses, look-ahead, credit and entry reservation
Bank port (16)      ``mfe_bank_port``        Address and write registers, bank, read capture, own copies of owner and handle, mask, cancel compare
Window              ``mfe_window``           Gather and rotate the W records into time order, first carry-save row
Running totals      ``mfe_running_total``    Prefix sums of the fillable quantities in carry-save form, refresh fields
Cut                 ``mfe_cut``              Remaining-quantity loop completing the running totals, lane fill quantities, retire decision
Write-back          ``mfe_writeback``        Refresh records packed in CUT, write crossbar, level totals, directory word, updates
Fill output         ``mfe_fill_out``         Fill records, lane registers, credit counter
Level updates       ``mfe_md_out``           Update buffer and link
Registers           ``mfe_regs``             Configuration, ``BAND_BASE[31:6] + 1`` and counters on the core clock
AHB-Lite slave      ``mfe_ahb``              Protocol and request handshake to ``mfe_regs``
Bank wrapper        ``mfe_sram_256x64``      Record bank macro
Directory wrapper   ``mfe_sram_64x28``       Directory macro
Clock gate          ``mfe_clock_gate``       Integrated clock gate cell
Synchronizer        ``mfe_sync``             Two-stage synchronizer without reset
Reset synchronizer  ``mfe_reset_sync``       Core reset and port reset, both edges, test bypass
==================  =======================  ==========================================================

5. Pipeline
===========

5.1 Stages
----------

Cycle 0 is the cycle in which ``ord_valid`` and ``ord_ready`` are both high.
The stages of the first step of a sweep are given in the following table.
Later steps follow one per cycle.

=====  =====  ===============================================================
Cycle  Stage  Work
=====  =====  ===============================================================
0      IN     Raw order word into the intake register
1      DEC    Field and band checks, level from the low six price bits,
              crossing test against the registered best level, directory
              address, side and level registered at each bank port
2      DIR    Directory data, each bank's slot bit sent to its address pin
              without a register, one fill credit reserved, owner and cancel
              handle copied into each bank port
3      RD     Bank read, self-trade mask and fillable quantity at the bank
              outputs, capture at the bank port
4      ROT    Gather to the centre band, rotate into time order, first
              carry-save row of the running totals (lanes i-2 to i)
5      SUM    Running totals as carry-save pairs, refresh candidates and
              their displayed and reserve quantities
6      CUT    Running totals completed inside the subtraction from the
              remaining quantity, lane fill quantities into the fill output
              registers, refresh records built and packed
7      OUT    ``fill_valid`` high at the port
=====  =====  ===============================================================

The unregistered slot-bit path of cycle 2 meets timing at placement
(record 003). If it fails after routing, it is
registered and the first fill moves to cycle 8, which still meets the limit.
The first fill is the order's first beat, whether it carries fills or
self-trade records. A fill record that follows windows holding only self-trade
records comes one cycle later for each such window. The first window of a
sweep always holds a record, because the head of a level is always reached.

Write-back of a step takes three stages after its CUT cycle ``c``, as given
in the following table. Write-back itself only selects and rotates, because
the refresh records are already packed in CUT and a partial head or a cancel
move is a rotation.

=======  =====  =============================================================
Cycle    Stage  Work
=======  =====  =============================================================
c + 1    WB     Records selected and rotated onto the bank write registers,
                change of each lane to the published total
c + 2    TL     Bank writes, carry-save tally of the lane changes
c + 3    DW     Level total and directory word formed, level update pushed,
                bitmap change issued
c + 4    \-     Directory word written
=======  =====  =============================================================

Compared with a write-back of one cycle, the level updates, the status beat,
the bitmap change and the take of the next order come two cycles later after
the last step of a sweep or a cancel, and a refresh replay restarts two cycles
later. The sweep rate and the first beat are unchanged.

5.2 Remaining-quantity loop
---------------------------

The remaining quantity is a 24-bit register. SUM leaves each running total as
a carry-save pair, so in CUT one carry-save row merges the pair with the
remaining quantity and a single adder per lane gives the difference. The last
lane's difference, or zero when the window covers the order, is written back
to the same register. This loop sets the step rate, takes one cycle per step
and is not pipelined. Its budget is given in section 8.3.

5.3 Hazards and stalls
----------------------

The pipeline follows these rules:

1. One order is in the matching pipeline at a time. The sequencer takes the
   next order only when write-back of the previous order has finished (the
   directory word written) and the bitmaps and best-level registers hold
   their results. A bank or directory read launched in the cycle after a
   write to the same word returns the written word.
2. The walker launches one step a cycle and runs ahead of the cut without
   waiting for it, because a step that does not finish the order retires its
   whole window. It reads the directory word of the next occupied level every
   cycle until that level's first step launches.
3. Stalls happen only where a step, an order or a status beat is launched.
   The walker launches a step only with a fill credit for it and, on entering
   a level, a reserved update entry. The sequencer reserves update entries as
   in section 3.8. The status beat takes its credit when it is sent and waits
   while none is held, so a consumer of depth 1 works one beat at a time.
   Stages after launch never stall. The credits and entries of squashed steps,
   and the credit of a beat with no valid lane, are returned one cycle late
   to keep the cut loop off the counters. A step takes its credit in DIR,
   five cycles before its beat, so the counter that launches draw on, which
   ``STATUS`` reads, runs up to five below the count seen at the ports while
   steps are in flight. A
   ``fill_credit`` pulse is judged by a second counter, ``FILL_CREDITS`` less
   the beats sent and not yet returned, and is ignored and counted when that
   counter is full.
4. The step that finishes the order squashes all younger steps.
5. Refresh replay. When a step refreshes a reserve order and quantity
   remains, younger steps are squashed, the refresh records and the level's
   directory word are written, and the walker restarts at the same level
   once write-back has finished.
6. No bank takes two writes in one cycle. Refresh records are written in TL.
   A partial head that falls in the same bank as a refresh record is written
   one cycle later from the held WB registers. A cancel moves up to two
   records per bank, one window at a time.
7. The band check uses equality compares only. The borrow of
   ``price[5:0] - BAND_BASE[5:0]`` selects a compare of ``price[31:6]``
   against ``BAND_BASE[31:6]`` or against ``cfg_band_high_next``, a register
   of ``mfe_regs`` that holds ``BAND_BASE[31:6] + 1``. The update buffer uses
   the same pair to form the price of an update. The register follows
   ``BAND_BASE`` one cycle late. This is safe because a ``BAND_BASE`` write is
   performed only while ``IDLE`` is set, and an order word taken in the same
   cycle counts as held. No order word is checked and no update enters the
   buffer in the cycle after the write.
8. The event counters of ``mfe_regs`` take their events from registers, and
   each 32-bit counter is split into two halves with a registered carry. A
   read adds any carry still in flight, so the value read is never torn. A
   count therefore includes an event one cycle after it reaches
   ``mfe_regs``.

The protocol model of the pipeline (section 11.3) needed the following points,
which the rules above leave open. The RTL follows them.

1. The walker takes a level's update entry together with the step credit when
   it launches the level's first step, not at the directory look-ahead, so a
   squashed step returns both.
2. Steps that do not finish the order write nothing. A level emptied by its
   last window only clears its bitmap bit and sends an update with total
   zero. The directory word is written only by the finishing step, a refresh
   replay, a rest or a cancel.
3. On a refresh replay the walker reads the directory again once the word is
   written and then launches the level's first step. The replay takes no
   second update entry for its level.
4. Refresh records are written at the old tail in window order.
5. A NEW on an empty level (bitmap bit clear) starts the ring at slot 0 and
   ignores the stale directory word.
6. A remainder's IOC and size rules are applied before an update entry is
   reserved. Only an order that can rest reserves one, and a level-full
   outcome returns it.
7. A remainder's record is written only after the sweep's write-back has
   finished, and the status beat goes out after write-back, in a cycle with
   no fill beat.
8. The next order is taken only when write-back is idle, the status beat of
   the previous order has been sent and the best-level registers agree with
   the bitmaps.
9. A CANCEL reads every window that its level's count reaches, and writes the
   records that move in each window as soon as that window has passed.

The model keeps write-back to one cycle after CUT. The two further cycles of
the RTL only delay the points above, and they are covered by the testbench.

With the squash rule, a step whose beat has no valid lane never occurs,
because every step that is not squashed reaches its first slot. The rule that
returns the credit of such a beat is kept as a safeguard, and no test can
reach it. An update buffer of one entry would stop the walker from entering a
second level until the first level's update had left, which is harmless at 16
entries.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The block has two clocks, given in the following table. They are asynchronous
to each other.

=========  ==============  ===========  =====================  ================
Clock      Functional      Scan shift   Setup uncertainty      Hold uncertainty
=========  ==============  ===========  =====================  ================
``clk``    1.176 ns        10 ns        35 ps                  8 ps
``hclk``   2.5 ns          10 ns        75 ps                  8 ps
=========  ==============  ===========  =====================  ================

The modes are functional (``test_mode`` and ``scan_en`` low) and scan shift
(both high). Flip-flops have a synchronous reset or none, because no ASAP7
scan flip-flop has an asynchronous one.

6.2 Core reset
--------------

``rst_n`` is asynchronous at the port. It is synchronized to ``clk`` in both
directions in ``mfe_reset_sync`` by a two-stage synchronizer. Two flip-flops
load the settled second stage in parallel. One drives the core reset
(``rst``) and the other (``port_rst``) gates only ``ord_ready``, ``fill_valid``
and ``md_valid``, which keeps these outputs off the reset tree. Both take the
second stage rather than the first, because two flip-flops sampling a
metastable first stage could resolve it two ways and let a port run for one
cycle while its logic is in reset. The core logic and the three outputs
therefore enter reset on the third rising edge of ``clk`` after ``rst_n``
falls and leave it on the third rising edge after ``rst_n`` rises, and no
transfer completes while the logic behind a port is in reset.
``test_mode`` bypasses the flip-flops for both resets. The synchronizer
flip-flops themselves have no reset. ``clk`` must run during reset. What a
core reset clears is given in the Sweep engine interface specification,
section 8.1.

The ``hclk`` synchronizer of the core reset takes the flip-flop of the core
reset (``rst_synced``), never the bypass multiplexer. Synthesis
builds a multiplexer that feeds a synchronizer free of glitches, and its
redundant term cannot be cut by case analysis, which would leave ``rst_n``
timed through the whole reset tree in functional mode
(record 002).

6.3 AHB-Lite reset
------------------

``hresetn`` is asserted at any time and released synchronously to ``hclk``
by the fabric, as AHB-Lite allows. The ``hclk`` domain uses it as a
synchronous reset without a synchronizer, and its release is timed as an
AHB-Lite input. A transfer in the first cycle after release is therefore
taken. Its assertion is not timed, because it can fall inside the setup and
hold window of any edge. Every flip-flop that it reaches then takes its reset
at that edge or the next, and no load enable contains it (section 6.4,
rule 2). While ``hresetn`` is low,
``hreadyout`` is forced high and ``hresp`` to OKAY.

6.4 Register handshake
----------------------

Configuration registers and counters are kept on the core side. ``mfe_ahb``
reaches them through a 4-phase request and acknowledge handshake with held
data. The request (``hs_req``) is synchronized into ``clk`` inside
``mfe_regs``, and the acknowledge (``hs_ack``) and the core reset are
synchronized into ``hclk`` inside ``mfe_ahb``.

The handshake follows these rules:

1. A request is raised only while the acknowledge is low. After a reset of its
   domain, the ``hclk`` side must see the acknowledge low for three ``hclk``
   cycles before it raises one.
2. The address, write data and write flag are loaded at the edge at which the
   request rises and held until the acknowledge is seen high. Their load
   enable does not contain ``hresetn``. An ``hresetn`` that falls at that
   edge decides only whether the request rises, and a request that rises
   carries one transfer's values. The read data and error flag
   are loaded before the acknowledge rises and held while it is high.
3. These five registers have no reset and change only under rule 2, so that a
   reset of one domain never clears data that the other domain is sampling.
   Only the request and acknowledge flip-flops are reset.
4. A request ends when the acknowledge rises with an OKAY or error flag.
5. When the ``hclk`` side sees the core in reset while a request waits, or
   when a transfer arrives during a core reset, it drops the request and
   answers ERROR.
6. The core side, leaving reset, performs no request that it sees in its
   first six ``clk`` cycles. It answers a request that is still raised after
   15 cycles with the error flag, without performing it, and a request that
   falls before then gets no answer. The handshake model showed that an
   earlier refusal can replace an OKAY answer while the ``hclk`` side is still
   reading it. A wait of 8 cycles failed in the model and 12 passed, at the
   functional clock ratio, so the model must be run again if either period
   changes.
7. The ``hclk`` side sees the core reset through ``rst_synced`` (section
   6.2).
8. The six cycles cover the requests that the ``hclk`` side raised before its
   synchronizer showed the core reset, which it may still drop with ERROR.
   Such a request rises at most one ``hclk`` period (2.5 ns) after the core
   logic leaves reset. The first ``clk`` edge after it comes by the third
   cycle at 1.176 ns and at 1.052 ns, and the synchronized request shows it
   in the fifth cycle, or the sixth when the first stage resolves late. A
   transfer whose address phase comes after the core logic has left reset
   raises its request at least two ``hclk`` periods (5 ns) after it, so the
   synchronized request shows it in the seventh cycle at the earliest, and
   its wait states (interface specification, section 7.4) do not change.
   Six cycles is both the fewest and the most that the handshake model
   accepts at these periods. Five let such a request be performed when three
   synchronizer first stages resolve late, and seven refuse the first
   transfer after a reset that the ``hclk`` side did not see. With a ``clk``
   period above about 1.25 ns that transfer would fall in the window and get
   ERROR, so the window is set again, with the model, if either period
   changes.

6.5 Scan and clock gating
-------------------------

Full scan uses 16 chains, 15 clocked by ``clk`` and one by ``hclk``, so no
chain mixes clocks. No chain ends on the first stage of a synchronizer. Scan
flip-flops are swapped in after the floorplan, and the chains are stitched by
location after global placement. ``scan_out`` is driven low in the RTL until
then. Once the clock trees are built, the chains are cut again along them.
The flip-flops of each clock are listed leaf by leaf in depth-first order of
its tree, later-arriving branches first, and the list is cut into that
clock's chains. A shift path then launches and captures on one leaf, or on
leaves that share all but their last buffers, so the OCV derate of the
unshared clock path costs it almost no hold.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``mfe_clock_gate``, with
their test enable on ``scan_en``. They gate the bank-port write and capture
registers, the window and running-total registers, the WB, TL and DW stage
registers of write-back, the fill lanes, the update buffer and the
configuration registers. The enable of each gate includes its
domain's reset, so gated flip-flops take their reset values.

7. Floorplan and power
======================

7.1 Outline
-----------

The die is a rectangle of 1.5:1, width to height, sized for a utilization of
48%, counted as (cell area + macro area) / core area. The die, not the core,
holds the 1.5:1 ratio, so the core comes out slightly wider than 1.5:1 once
the core margins of 2.16 um are added. The macro area is

* banks: 16 x 16.72 um x 42.00 um = 16 x 702.24 um\ :sup:`2` = 11,235.84 um\ :sup:`2`
* directories: 2 x 14.63 um x 6.00 um = 2 x 87.78 um\ :sup:`2` = 175.56 um\ :sup:`2`
* total: 11,411.40 um\ :sup:`2`

The floorplan computes the outline from the synthesized cell area. The core
area needed is

(cell area + 11,411.4) / 0.48.

The die height ``H`` then solves (1.5 H - 2 x 2.16) (H - 2 x 2.16) = core
area. The core height is rounded up to whole placement rows (0.27 um), with a
row count of 4 modulo 8, so that both bank rows stand flush with the core
edges with their pins on M4 tracks and 1.5 H stays on the manufacturing grid.
The core width is rounded down to whole sites (0.054 um).

The outline from each cell area is given in the following table. The first
estimate was made before synthesis and took the core itself at 1.5:1. The
current outline comes from the netlist of run 004, the last run of record 003,
and will be fixed at RTL freeze.

=======================  ================  ================  ====================  ====================
Source                   Cell area (um2)   Core area (um2)   Core (um)             Die (um)
=======================  ================  ================  ====================  ====================
First estimate           about 6,300       36,899            235.3 x 156.8         not derived
Run 004 (current)        7,099.3           38,564 needed,    243.54 x 160.92       247.86 x 165.24
                                           39,190 rounded    (596 rows)
=======================  ================  ================  ====================  ====================

The current core holds (7,099.3 + 11,411.4) / 39,190 = 47.2% at the
floorplan, slightly under the 48% target because of the rounding.

7.2 Bank rows
-------------

The 16 banks stand in two rows of eight, flush with the north and south core
edges, with their 42 um pin edge vertical. In each row the banks face each
other in pairs, one of each pair mirrored, across a pin channel at least 15 um
wide. Each channel takes the pins of two banks and opens onto the centre band.
The south row is placed R0 and MY, and the north row MX and R180, so that the
address pins of each bank, which lie near one end of its pin edge, face the centre
band. The bank ports are placed in their channel.

One row of four pairs needs 4 x (2 x 16.72 + 15) = 193.8 um of the 243.54 um
core width at the minimum channel. The floorplan keeps a strip of 12 um at the
west and east ends of each row for the port registers beside the rows, places
the pairs side by side and gives the rest to the channels, which are
(243.54 - 2 x 12 - 8 x 16.72) / 4 = 21.4 um wide. One channel carries the
pins of two banks, 2 x 139 = 278 signals, whose nets run vertically towards
the centre band. At the 48 nm pitch of M5 they take 278 x 0.048 = 13.3 um of
track, which fits the channel.

Cell density in the bank-port area is kept at 60% or less to leave room for
the revision B ECO.

7.3 Centre band
---------------

The centre band between the rows is 160.92 - 2 x 42.0 = 76.9 um high. It
carries the datapath from west to east in the following order:

1. Intake, AHB-Lite slave and sequencer at the west end
2. Directories and walker near the middle
3. Window, running totals and cut
4. Fill and level-update output registers at the east edge

The two directories face the walker so that the slot-bit path of cycle 2 stays
under 130 um to any bank. The centre of the farthest channel lies about 82 um
from the middle of the core, and its address pins, 38.2 um from the outer
edge of their bank, lie about 42 um from the band centre line, which gives
about 124 um. An unflipped north row would put those pins 34 um farther.

7.4 Pins and routing layers
---------------------------

The pins are placed as listed in the following table.

==========  ====================================================  ======  ==========
Edge        Ports                                                 Pins    Layers
==========  ====================================================  ======  ==========
West        ``clk``, ``rst_n``, orders, AHB-Lite,                 238     M4, M6
            ``test_mode``, ``scan_en``, ``scan_in``
East        fills, level updates, ``scan_out``                    867     M4, M6
==========  ====================================================  ======  ==========

Signals route on M1 to M7. M7 is vertical with a 64 nm pitch, and every third
M7 track, at x = 0.016 + 0.192 k um from the die origin, is kept free of all
shapes for the chip's order spine by M7 obstructions over the full die height.
Signal routing therefore keeps two thirds of M7. M8 and M9 carry power only.

7.5 Power grid and IR drop
--------------------------

The grid has the following layers:

* M1 and M2 rails along the placement rows
* M5 and M6 straps, with M5 over the banks meeting their M4 supply pins
* M8 and M9 straps, which carry the block's supply pins

The M6 to M8 via stacks are placed off the reserved M7 tracks.

Static IR drop must stay within 3% of the supply on each rail. It is judged at
the typical corner (0.70 V), where 3% is 21 mV, with the activity of the
testbench workload. The macros are counted at 1.5 mW per bank and 0.4 mW per
directory:

16 x 1.5 mW + 2 x 0.4 mW = 24.0 mW + 0.8 mW = 24.8 mW,

which is 24.8 mW / 0.70 V = 35.4 mA of macro current. These figures rest on
the kit's abstract SRAM models and are estimates.

7.6 Clock tree
--------------

The banks hang on the register clock tree and are balanced with their port
registers. Hold at the bank inputs is met with delay cells placed in the pin
channels rather than with built-in skew (section 8.4).

7.7 Spare cells
---------------

Spare cells let a late functional change be made in metal alone once the
base layers are fixed. They stand in thirteen islands, placed from the data
flow after global placement: five in the centre band and one in each of the
eight bank-port channels. A centre-band island is placed at the mean position
of the registers it serves, and a channel island at the centre of its
channel, where the self-trade mask of each bank port lies. The west end
holds two islands, because the AHB-Lite slave and register file sit at the
west edge and the intake and sequencer about 80 um further east. The walker's
island stands by its level search and control, east of its step pipeline,
which lies by the window and directories and is served by the datapath
island.

The islands are listed in the following table.

===========  ==========================================  ======  =======  ==========  ======
Island       Registers that place it                     Gates   Buffers  Flip-flops  Ties
===========  ==========================================  ======  =======  ==========  ======
registers    AHB-Lite slave, register file               54      2        2           8
sequencer    intake, sequencer                           108     4        2           14
walker       walker level search (range and limit)       72      4        4           10
datapath     window, running totals, cut                 54      4        2           8
east         fill and level-update outputs               54      4        2           8
channel 0-7  none, centre of the channel                 36      0        2           5 each
Total                                                    630     18       28          88
===========  ==========================================  ======  =======  ==========  ======

The gates come in units of 18, whose mix follows the gate counts of the
synthesized control logic (inverters, OAI and AOI gates, NAND2 and NOR2
first) in sizes that timing repair may use. A unit holds three OA21x2, two
each of INVx1, NAND2x1, NOR2x1, AND2x2, OR2x2 and AOI21x1, and one each of
OAI21x1, OAI22x1 and AOI22x1. OA21, AND2 and OR2 are more frequent than in
the synthesized logic because a metal fix most often gates or forces an
existing signal, and OA21 holds a register's data input to a condition in
one stage. The
flip-flops are ``SDFHx1``, the scan flip-flop of the design, and the buffers
``BUFx4``, which a fix needs to carry a signal across the centre band.

Every input of a spare cell, the clock, scan input and scan enable of the
flip-flops included, is tied low by a ``TIELOx1`` of its island, with at most
20 inputs on one tie. The gates are dont_touch, so that repair neither removes
nor resizes them. The flip-flops are left free, because the clock tree
builder stops on a dont_touch register, and their tied clock pin keeps them
out of the tree and out of the scan chains. Outputs are left open. The
islands are laid out in rows at their place and held while the placer packs
the logic round them again, then legalized with the rest.

A fix takes a spare by cutting its inputs from the tie net and wiring them to
the changed logic, which changes metal and vias only. A spare flip-flop joins
an existing clock leaf and an existing scan chain in the same way.

The 764 cells (676 spares and 88 ties) are about 1.1% of the standard cells
of the placed design. Their area and leakage are given in section 12.6.

8. Timing budgets
=================

8.1 Corners
-----------

Setup is checked at SS, 0.63 V, 100 C with OCV. Hold is checked at SS and at
FF. SLVT cells make up at most 32% of the standard cells, and LVT cells are not
limited. The SRAM timing models are typical-only, so their setup, hold and
clock-to-output times are taken with a 1.1 derate in the budgets below.

8.2 Core cycle
--------------

Of the 1,176 ps core period, 35 ps is setup uncertainty, which leaves
1,141 ps. A scan flip-flop at SS takes about 70 ps from clock to output and
about 30 ps of setup, so 1,141 - 70 - 30 = 1,041 ps is left for logic and
wire, or about 990 ps after a 5% OCV derate.

8.3 Internal paths
------------------

The budgets of the critical internal paths are given in the following table.

==========================  =========  ======================================================
Path                        Budget     Derivation
==========================  =========  ======================================================
Register to register        1,041 ps   1,176 - 35 - 70 - 30
Remaining-quantity loop     1,041 ps   Same register, carry-save row, subtraction and select
Slot-bit (cycle 2)          700 ps     From directory output to bank address pin
Bank read to capture        871 ps     1,141 - 240 (bank output) - 30 (capture setup)
==========================  =========  ======================================================

The slot-bit path runs from the directory read data through the slot-bit logic
of section 2.1 to the bank address pin, unregistered. The cycle allows
1,141 - 240 - 55 = 846 ps, where 240 ps is the directory output time
(218 ps x 1.1) and 55 ps the bank setup time (50 ps x 1.1). The 700 ps budget
keeps the other 146 ps for clock skew between directories and banks and for
OCV. If routed timing misses it, the slot bit is registered (section 5.1).

The routed figures of revision A at SS in run 017, the latest signed-off
run, are compared with the budgets in the following table
(``make path-budgets``, with sign-off's parasitics). The delay is taken from
the first pin of the path (directory or bank output) to its end, and the
slack is the path's own, with clock arrivals, uncertainty and setup counted.

====================================  ==========  ======  =======  ========
Path                                  Delay (ps)  Budget  Margin   Slack
====================================  ==========  ======  =======  ========
Slot bit, directory to bank address   744.8       700     -44.8    +94.0
Bank read to capture                  264.8       871     +606.2   +565.9
Owner bits through the mask           249.1       871     +621.9   +560.2
====================================  ==========  ======  =======  ========

The slot-bit path exceeds its budget by 44.8 ps in release 1.1 (644.5 ps in
run 013 of release 1.0). Its slack stays +94.0 ps with clock arrivals, OCV
and uncertainty counted, so the path is not registered, but it now uses 44.8
ps of the 146 ps kept for skew and OCV. The crosstalk fixes of release 1.1
hold the memory inputs to a hold uncertainty of 30 ps during repair, which
puts more delay cells ahead of the bank address pins; that cause is
inferred from the count of memory-input delay cells (1,649 to 2,481) and was
not traced path by path.

8.4 Hold
--------

Hold uncertainty is 8 ps. The bank inputs need 50 ps of hold, which is
50 x 1.1 + 8 = 63 ps with the derate. A bank-port register (``SDFHx1``, LVT)
gives about 43 ps from clock to output at FF, which leaves 63 - 43 = 20 ps
to be added. Built-in clock skew is not used for this, because 50 ps of buffer
skew at SS shrinks to about 27 ps at FF and leaves only 43 + 27 - 63 = 7 ps of
slack, or none with SLVT flip-flops. Each of the 1,184 bank input pins
(74 per bank) gets the 20 ps at FF from one or two delay cells placed in the
pin channels instead, which is 1,200 to 2,400 cells within the size estimate.

8.5 Ports
---------

Port budgets are external delays from the clock at the port. Each port has the
budget of the following table, and the minimum external delay is zero.

=============  ==================================  ========  ========  ================
Interface      Ports                               Clock     External  Left in block
=============  ==================================  ========  ========  ================
Orders         ``ord_valid``, ``ord_data``,        ``clk``   470 ps    671 ps
               ``ord_ready``
Fills          ``fill_valid``, ``fill_data``,      ``clk``   590 ps    551 ps
               ``fill_credit``
Level updates  ``md_valid``, ``md_data``,          ``clk``   640 ps    501 ps
               ``md_ready``
AHB-Lite       ``hsel`` to ``hresp``, ``hresetn``  ``hclk``  1,125 ps  1,300 ps
Other          ``rst_n``, ``test_mode``,           ``clk``   470 ps    671 ps
               ``scan_en``, ``scan_*``
Scan shift     every port                          both      4.0 ns    about 5.9 ns
=============  ==================================  ========  ========  ================

The last column is the period less the setup uncertainty and the external
delay (1,176 - 35 - 470 = 671 ps, for example). Clock to output or setup
comes out of it, and on outputs so does the clock insertion delay. Because the
minimum input delay is zero, input paths need at least the insertion delay
plus hold and 8 ps of minimum delay.

9. Sizing
=========

Standard cells are counted at synthesis, macros excluded. ``WINDOW`` is set
within 12 to 16 at the first synthesis of the full design to come nearest
48,000 cells, and the ceiling is 96,000 cells. The counts that matter are
given in the following table.

=============================================  ===========  =======  ==========
Netlist                                        Cells        Window   Record
=============================================  ===========  =======  ==========
First synthesis of the full design             45,755       16       Record 001
Before pipelining (commit e137e1c)             43,870       16       Record 003
Pipelined for placed timing (commit fdc66ce)   52,149       16       Record 003
Frozen RTL (commit 44cccbc)                    54,702       16       Record 005
=============================================  ===========  =======  ==========

A narrower window only removes cells, so at 45,755 cells ``WINDOW`` = 16 is
the nearest to 48,000 and was kept. Pipelining for timing added 8,279 cells,
3,601 of them registers, and the frozen RTL synthesizes to 54,702 cells,
which leaves the design 14% above the estimate and well under the ceiling. The window is not revisited for this.

The peak sweep rate follows the window:

throughput = W x 0.85 GHz (16 x 0.85 GHz = 13.6 G fills/s).

The locked goal for the testbench workload is 15.2 resting orders retired per
sweep cycle, which is 95% of W = 16. A window below 16 cannot meet it, so a
smaller window would need the goal to be set again with it.

The sign-off configurations are ``signoff/mfe.toml`` for revision A,
``signoff/mfe_revb.toml`` for revision B and ``signoff/mfe_revb1.toml`` for
revision B1, each written with its ECO. All three include the locked limits
in ``signoff/mfe.limits.toml``.

9.1 RTL freeze
--------------

The RTL is frozen at commit 44cccbc, after the first full sign-off run called
for the last change (the reset synchronizer, record 005). The outline is fixed
from the synthesized area of the frozen RTL at 48% utilization, as 596 core
rows: a die of 247.86 x 165.24 um (40,956 um2) and a core of
243.54 x 160.92 um (39,190 um2). Later RTL changes need a reason from a
report, a review or a failing test, and revision B is made as an ECO on the
routed database (section 10).

9.2 Netlist freeze
------------------

Release 1.0 froze the netlist, the layout scripts and the settings of
revision A at commit d317406 (run 011, record 009). Release 1.1 reopened the
base once, before tapeout, for the spare cells of section 7.7 and the
crosstalk fixes of record 010, and froze it again at commit d0edcf3. In run
017 a clean checkout of that commit was built from synthesis to GDS and the
sign-off command gave SIGNOFF PASS for revision A with ``--record``, and the
project checks passed on that build (record 011). From that commit on,
revision A's RTL, its flow scripts and settings, and the router's settings
in ``tools/`` stay as they are, so that make rebuilds exactly that database.
Revision B is made from it by the ECO of section 10.5, and revision B1 from
revision B by the metal-only fix of section 12.

Release 1.3 gave the constraints and the layout scripts the settings of the
950 MHz grade (section 13). With the defaults that they keep for revision A,
a rebuild from synthesis to GDS, and of the ECOs of revisions B and B1,
gives DEF files and netlists that are byte for byte those of release 1.2
(record 016, section 5).

10. Revision B
==============

10.1 Rule
---------

Revision B changes the self-trade rule. Under rule A, which is revision A's,
every reached resting order whose owner equals the aggressor's is cancelled.
Under rule B it is cancelled only when both orders carry the opt-in flag:
``stp`` in the aggressor's order word, and the record's spare flag, which
holds the resting order's own ``stp``. A reached resting order of the same
owner that does not meet rule B trades like any other order.
``CTRL.STP_RULE`` (bit 1, reserved and read as zero in revision A) selects
rule B when set. The core reset clears it, so a block comes out of reset with
rule A. ``hresetn`` does not change it.

The spare flag is stored from the order word's ``stp`` whenever an order
rests (section 2.2). Partial-head rewrites, refresh records and cancel
compaction copy the whole record and change only the quantity fields, so a
resting order keeps its flag for its whole life in the book. In revision A
nothing reads the flag, so the testbench of revision B checks these copies
(section 11.2).

10.2 When a change takes effect
-------------------------------

The rule is sampled with the rest of the order's registers when the sequencer
takes an order (cycle 1 of section 5.1), and that order is matched under the
sampled rule to its end, refresh replays included (section 10.3). Orders are
taken one at a time in transfer order, so a write of ``CTRL.STP_RULE``
changes the rule at one point of the order stream. Orders whose status record was sent before the
write's address phase keep the old rule. Orders transferred after the write's
OKAY, which is given after the core side has performed the write, take the
new rule. Each order between these takes one rule or the other, and no order
after one that took the new rule takes the old one.

A write of ``CTRL`` is never refused. It writes ``ENABLE`` and ``STP_RULE``
together, so software keeps the value of ``ENABLE`` that it wants.

After a core reset ``CTRL`` holds 0x00000001: orders are taken under rule A as
soon as ``ord_ready`` rises. A block that must run rule B from its first order
therefore needs its order source held until software has written ``CTRL``
and seen the OKAY. The integration notes say so.

The ID register is the same in both revisions. With ``ENABLE`` clear,
software can tell revision B by writing ``CTRL`` = 0x00000002 and reading it
back: revision A returns 0, revision B returns 2.

10.3 Mask equation
------------------

Two flip-flops in the sequencer hold the rule of the order in flight:

* ``stp_all_q`` follows NOT ``CTRL.STP_RULE`` while the sequencer is idle and
  holds otherwise. It therefore takes the rule at the edge that takes an order,
  with the order's registers, and keeps it until the order's status is sent.
* ``stp_optin_q`` = NOT ``stp_all_q`` AND ``stp_q``, registered every cycle.
  It is ready one cycle after the take, which is one cycle ahead of the first
  bank read of the order (section 5.1).

Both drive all 16 bank ports through a buffer tree, without a copy in each
port. At the outputs of each bank the enable term is

``stp_enable`` = ``stp_all_q`` OR (``stp_optin_q`` AND record spare flag),

and the owner compare of revision A becomes

``owner_match`` = (record owner = aggressor owner) AND ``stp_enable``.

The rest of the bank port is unchanged: a slot inside the count whose owner
matches is the self-trade, its fillable quantity is zero, and a cancel still
compares the handle. Under rule A ``stp_all_q`` is 1, so the mask is revision
A's, and the reset value of ``CTRL.STP_RULE`` keeps a revision B block equal
to revision A until software sets the bit.

The third new flip-flop is ``CTRL.STP_RULE`` itself, in ``mfe_regs``. It
shares the clock gate of ``ENABLE``, whose enable is the ``CTRL`` write or the
core reset, and loads 0 in reset and bit 1 of the held write data otherwise.
Bit 1 of the read multiplexer returns it for ``CTRL``.

10.4 Timing
-----------

The ECO puts three gates (section 10.5) between the record's spare flag and
owner bit 0 of the compare, and one gate between the bank's owner bit 0 and
the compare. With their wires that is 50 to 80 ps at SS, so the path keeps
over 500 ps of slack. Revision A's routed figures are those of section 8.3.
The routed SS figures of revision B in run 017, measured in the same way, are
given in the following table.

==============================  ==========  =========  ==========  =========
Path                            Delay (ps)  Budget     Margin      Slack
==============================  ==========  =========  ==========  =========
Bank read to capture, worst     330.5       871        +540.5      +499.2
Owner bits through the mask     302.9       871        +568.1      +526.8
==============================  ==========  =========  ==========  =========

The ECO added 53.8 ps to the mask path and 65.7 ps to the worst bank read,
which runs from the spare flag through the enable term. Release 1.0 gave
277.9 and 304.6 ps (run 013); the taps beside frozen drivers (record 010)
add a buffer on some of these paths. The two sequencer flip-flops feed the 16 ports over the centre band, up
to about 250 um, through a buffer tree that the ECO builds. They are loaded
two cycles before the first bank read of their order, and their single-cycle
path has most of the period.

10.5 Physical plan
------------------

From netlist freeze the routed revision A database is frozen. The ECO stage
reads it and makes the following changes, finding every object by query.

1. ``CTRL.STP_RULE`` is placed beside the ``ENABLE`` flip-flop of ``mfe_regs``
   and clocked from the same gated clock net. The AND of the inverted reset
   and write data bit 1 drives its data input, and the read multiplexer's bit
   1 gains the ``CTRL`` term.
2. ``stp_all_q`` and ``stp_optin_q`` are placed beside the sequencer's
   ``stp_q`` and clocked from its clock leaf. The data input of ``stp_all_q``
   decodes the idle state from the state register, and that of
   ``stp_optin_q`` is one gate on two registers.
3. In each bank port, the owner bit 0 that the compare sees is replaced by a
   multiplexer: the flip-flop's bit while ``stp_enable`` is 1, and the
   complement of the record's owner bit 0 while it is 0. The compare then
   fails whenever ``stp_enable`` is 0, whatever the two owners are, which gives
   the equation of section 10.3. It takes three cells per port (AOI21 for the
   inverted enable, an inverter and an AO22), inserted at the output of
   ``owner_q[0]`` ahead of every functional load. The scan input that the same
   output drives stays on the original net.
4. Scan: each new flip-flop is inserted in the chain of its neighbour
   (``ENABLE`` or ``stp_q``), directly after it, on the driver side: the new
   flip-flop's scan input takes the neighbour's output, and the wire that led
   to the old successor, with any delay cells on it, is moved to the new
   flip-flop's output. Every new link then runs between flip-flops of one
   clock leaf, and the old links keep their delay cells. Chains grow by one
   and two flip-flops.

About 60 cells are added, with the buffers of the two sequencer nets. New
cells go to free sites next to their loads, and legalization runs with
every existing cell locked. Where a new cell finds no free site within 10 um,
the cells within that distance are unlocked for one more legalization, and
every cell that moves is counted against the limit of 150 moved instances.
Macros, pins, the clock tree and the outline stay. The changed nets are
rerouted incrementally, then fill and the GDS are remade. The ECO netlist is
proved equivalent to the patched RTL, and revision B is signed off with
``signoff/mfe_revb.toml``, which includes the same limits, a ``[frozen]``
table against the revision A database and a goal of at most 150 moved cells.

The RTL change is a patch in ``eco/`` that make applies to a copy of the RTL,
so that revision A's RTL and scripts stay as they are and make rebuilds its
database exactly.

11. Verification
================

11.1 Models
-----------

A transaction-level reference model in Python (``model/mfe_model.py``) is
written from the specification ahead of the RTL. It gives the fill beats,
status records and level updates of each order, and writes fixed-seed vectors
to ``tests/cases/model_vectors.txt`` for the testbench.

All simulations use the project's models of both SRAMs
(``tb/models/``), in which a write replaces the word and read data is defined
only in the cycle after a read. The kit's behavioural model ORs a write into
the old word and cannot be used.

11.2 Testbench
--------------

The self-checking testbench ``mfe_tb`` is written from the interface
specification, independently of the RTL. It keeps a scoreboard of the book
and compares each beat, status record and level update in order. Every run
also checks the following at all times:

* The fill consumer never holds more beats than its depth (``FILL_CREDITS``).
* ``ord_ready``, ``fill_valid`` and ``md_valid`` change only at a rising edge
  of ``clk`` (clock-edge monitor).
* ``hreadyout`` is high and ``hresp`` is OKAY while ``hresetn`` is low.

Each run prints ``FIGURE first_fill_cycles``, the largest latency from order
transfer to first beat of an uncontended crossing NEW, which sign-off holds to
``bench_max_first_fill_cycles``. The workload run prints
``FIGURE sweep_fills_per_cycle``, the resting orders retired per sweep cycle
on levels holding a multiple of W orders, which is held to the goal
``bench_sweep_fills_per_cycle`` of section 9.

The bench has the eleven runs of the following table. Each run is made of
named cases, and each case prints ``CASE run.case passed`` or ``FAILED``
(``CASE reserve.dr5_partial_and_refresh_same_bank passed``, for example).
The design review table cites the cases by these names.

==========================  ===============================================================
Run                         Content
==========================  ===============================================================
``+test=directed``          Each operation and status code, rejects, non-crossing remainders
``+test=random +seed=1``    Random orders, cancels, reserve, hidden, IOC and self-trade,
                            with random credit and ``md_ready`` stalls
``+test=random +seed=2``    As above, second seed
``+test=workload``          Sustained sweeps for the throughput figure and power activity
``+test=reserve``           Refresh and replay, partial head and refresh in one bank,
                            peak zero
``+test=selftrade``         Self-trade cancels, same owner behind an exact fill
``+test=cancel``            Dead and reused handles, compaction, level full
``+test=backpressure``      ``FILL_CREDITS`` of 1, 2, 16 and 63, ``md_ready`` held low
``+test=resets``            Each reset alone in mid-traffic and during AHB-Lite accesses,
                            first cycle after each reset, reset between clock edges,
                            wait states after each reset
``+test=ahb``               Register map, error responses, refused writes, counters,
                            wait states of single and back-to-back transfers
``+test=vectors``           Reference model vectors
``+test=ruleb``             Revision B only: self-trade rule B, flags in every
                            combination, rule switched between orders and during a
                            sweep, flag kept through record copies, resets
``+test=ruleb,halt``        Revision B1 only: the ``ruleb`` cases, then the halt
                            cases: crossing and resting NEW on both sides, IOC,
                            reserve, hidden and opt-in orders under halt, CANCEL,
                            field-check codes first, halt written during a sweep and
                            between orders, halted orders with one credit and a full
                            update buffer, each reset alone with an access in the
                            first cycle after it, reset value, revision probe
==========================  ===============================================================

The ``ruleb`` run belongs to revision B. The bench patch in ``eco/`` adds it
to the patched copy, with the book model of the testbench following every
``CTRL`` write, so revision A's bench keeps its eleven runs and revision B's
has twelve. Revision B1's bench patch, applied after it, runs the halt cases
in the same simulation as the ``ruleb`` cases, because sign-off takes at most
twelve runs. ``+test=halt`` runs the halt cases alone.

The ``wait_states_`` cases of the ``ahb`` and ``resets`` runs check the
number of wait states of every transfer against the rules of the interface
specification, section 7.4, from the clock edges that the bench records.

Sign-off's mutation check runs with the testbench on every landing. Its last
run, on the bench with the wait-state cases and the default draw
(``signoff run signoff/mfe.toml --only mutants``), caught 30 of 30 mutants
drawn over all modules and 18 of 20 in control logic, against bars of 26 and
14. The mutant of ``u_ahb`` whose three-cycle guard ignores the acknowledge
is caught by ``resets.wait_states_after_cut_request``, because the first
transfer after an ``hresetn`` that cut an answered request then waits 6 or 7
cycles where the rules give 8 to 10.

The two control mutants that survive change no output. Sign-off's own proof
of each stays undecided within its time limit, so ``scripts/mutant_proof.py``
proves them, as the following table gives. The script takes each clock gate as
a load enable on ``clk``, builds the proof with Yosys and decides it with ABC's
``dprove``, and counts an undecided result or a time-out as a failure.
``tests/test_mutant_proof.py`` shows both proofs failing on changed designs.

==========================================  ================================================
Mutant                                      Effect seen at the ports
==========================================  ================================================
``u_sequencer``: ``bitmap_changed_q``       None. On the sequencer, walker, cut and
stuck at 0                                  write-back, with all their other inputs free
                                            and from any state after a reset, another
                                            condition of the order take is false in every
                                            cycle with the flag set, so the flag never holds
                                            an order back alone (``bitmap-flag``, proved
                                            in 47 s)
``u_writeback``: clock-gate enable of the   None. The DW registers then load in every cycle
DW stage stuck at 1                         and differ only while their valid bit is low. A
                                            miter of the write-back, sequencer and update
                                            buffer against a copy with the mutant, with all
                                            other inputs free and from a start of zeros,
                                            keeps every signal that leaves the three units
                                            equal in every cycle (``dw-gate``, proved in
                                            79 s)
==========================================  ================================================

11.3 Protocol models
--------------------

Two Murphi models are run with ``make model``, outside CI, on 4 threads. The
sweep pipeline model follows section 5 cycle by cycle, with refresh replay,
squashes and the update entry reservations of section 3.8, but with a
write-back of one cycle after CUT. The handshake model checks the register
handshake of section 6.4 with independent resets of both domains. Both run at
reduced sizes. Their sizes, what the reduction leaves out and their results
are kept beside the models, in ``murphi/README-sweep.rst`` and
``murphi/README.rst``. Each counterexample becomes a testbench case.

Each model also has variants that must fail, which shows that its checks can
catch the fault. The configurations and their required results are given in
the following table.

===========================  =========================================  ============================
Target                       Configuration                              Required result
===========================  =========================================  ============================
``sweep-levels``             Two levels, 3 credits                      No error, every cover hit
``sweep-ring``               Full ring of one level, 3 credits          No error, every cover hit
``sweep-one-credit``         One credit, status credit taken when sent  No error, every cover hit
``sweep-broken``             No update entry taken on entering a level  Update FIFO overflow
``sweep-reserve-at-take``    One credit, status credit reserved at      Deadlock
                             the take
``handshake``                Both resets, functional clock ratio        No error
``handshake-broken``         No wait after an ``hclk`` reset            Error found
``handshake-broken-data``    Held request data reset by ``hresetn``     Error found
``handshake-broken-start``   Start state left at once after a core      Error found
                             reset
``handshake-broken-raise``   ``hresetn`` in the held request's load     Error found
                             enable
``handshake-broken-clear``   Register not cleared by a core reset       Error found
===========================  =========================================  ============================

The sweep model showed that a status credit reserved when an order is taken
deadlocks a consumer of depth 1, and the status beat now takes its credit
when it is sent (section 5.3, rule 3). The handshake model set the wait of
15 ``clk`` cycles of section 6.4, rule 6, and the start state of six cycles
of rule 8.

11.4 Project checks
-------------------

The project's own checks are the scripts of the following table. Each has a
test in ``tests/`` that shows it failing on a bad input.

================================  ================================================  ==========================
Script                            Check                                             Target
================================  ================================================  ==========================
``scripts/scan_shift_sim.py``     A pattern shifts through every scan chain of the  ``make scan-sim``
                                  placed netlist
``scripts/reset_x_check.py``      Four-state simulation of the RTL and of each      ``make xcheck``
                                  netlist, no control output unknown after reset
``scripts/slvt_share.py``         SLVT cells at most 32% of the standard cells      ``make slvt-share``
``scripts/check_floorplan.py``    Placed design and flow settings against           ``make check-floorplan``
                                  section 7
``scripts/mutant_proof.py``       The two surviving control mutants of section      ``make mutant-proofs``
                                  11.2 change no output
================================  ================================================  ==========================

``make own-checks`` runs the first three. For the 950 MHz grade,
``make mfe-950-own-checks`` runs them on its netlists, and
``make mfe-950-dropin`` runs ``scripts/check_floorplan.py`` with
``--reference``, which also compares the die, rows, macro places and
orientations, signal pins, supply grid and reserved M7 obstructions with
revision A's routed DEF; its test shows it failing on a moved macro, pin and
die. ``tests/`` also holds the tests of
the reference model against the interface specification
(``tests/test_model.py``), run with ``make pytest``, and a register access
unit test of ``mfe_ahb`` and ``mfe_regs`` (``tests/run_ahb_regs.sh``), run
with ``make unit-ahb``, which also sweeps short core resets across a write
and reads each register back. ``tests/run_credit_pulse.sh`` (``make
unit-credit``) runs the whole RTL with a stray ``fill_credit`` pulse in each
of cycles 1 to 6 of a sweep (section 5.3, rule 3). The model patch of revision B adds the rule B tests
to the patched copy, run with ``make revb-pytest``.

Three more scripts report figures that the documents cite. They fail when a
path, a report line or an input is missing, but hold no limit of their own.
``flow/path_budgets.tcl`` (``make path-budgets``) gives the routed paths of
section 8.3 against their budgets, which it takes from the core period of the
constraints, and fails on a path of negative slack. ``scripts/hold_cells.py`` counts the hold
cells of a netlist by what they feed. The router's crosstalk estimate
(``make crosstalk``) times the final database with and without its coupling
model; for the grade (``make mfe-950-crosstalk``) it fails on a coupled miss
of setup at SS or hold at FF.

11.5 Sign-off
-------------

The design is signed off when ``make signoff``, from a clean checkout, builds
revisions A, B and B1 and the 950 MHz grade to GDS and the sign-off command
passes all four configurations, ``signoff/mfe.toml``, ``signoff/mfe_revb.toml``,
``signoff/mfe_revb1.toml`` and ``signoff/mfe_950.toml``, together with the
project checks of section 11.4 on each layout. The checks of revisions B and B1 run on their ECO
databases, synthesized netlists and patched RTL. Misses stand in
``signoff/pending`` with their figures.

CI runs, in this order, the bench with the lock, design and mutation checks of
the sign-off command, the tests of ``tests/``, the register unit test,
synthesis, the flow through global placement, ``scripts/check_floorplan.py``,
the equivalence check of the placed netlist against the RTL (with ``scan_en``
and ``test_mode`` held low) and the early sign-off check on the placed design.
It also runs the testbench on the patched designs of revisions B and B1, and
the rule B and halt tests of the reference model.

12. Revision B1
===============

12.1 Halt
---------

Revision B1 is revision B with one more control bit, ``CTRL.HALT`` (bit 2),
which stops trading without stopping the order stream. It is reserved and
read as zero in revisions A and B. While it is set, a NEW that crosses the
opposite best level (interface specification, section 4.2) is rejected at its
take with status code 13, ``REJ_HALTED``. Such an order gives no fill,
changes no book state, sends no level update and is counted in
``CNT_REJECTS``. Its status record carries quantity 0, as every reject does.
A NEW that does not cross, and every CANCEL, are handled exactly as in
revision B, so resting orders can still be entered and withdrawn during a
halt.

The field checks of the intake come first. A NEW that fails one of them gets
that check's code (8 to 12) whether or not trading is halted, so
``REJ_HALTED`` stands after ``REJ_PEAK`` in the order of the checks. The
crossing test is the one that starts a sweep in revision B, made at the take
against the registered best levels. Every kind of crossing NEW is rejected
alike: IOC, hidden, reserve and opt-in orders, under either self-trade rule.
Because a halted crossing NEW never sweeps, ``CTRL.STP_RULE`` has no effect
while ``CTRL.HALT`` is set. It keeps its value and is read back.

``CTRL.HALT`` and ``CTRL.ENABLE`` are independent. ``ENABLE`` clear stops the
intake from taking orders at all, whatever ``HALT`` holds. A write of ``CTRL``
writes ``ENABLE``, ``STP_RULE`` and ``HALT`` together and is never refused.
With ``ENABLE`` clear and ``STATUS.IDLE`` set, software can tell the
revisions apart by writing ``CTRL`` = 0x00000006 and reading it back:
revision A returns 0, revision B returns 2 and revision B1 returns 6.
Software then writes the value it wants, because an order taken between the
two writes would see ``HALT`` set.

12.2 When a change takes effect
-------------------------------

``CTRL.HALT`` is sampled at the take of each order (cycle 1 of section 5.1),
at the same point as ``CTRL.STP_RULE``. A write during a sweep therefore
leaves the order in flight as it is, and the next order taken sees the new
value. A write changes the behaviour at one point of the order stream, with
the rule of section 10.2: orders whose status record was sent before the
write's address phase see the old value, orders transferred after its OKAY
see the new one, and no order after one that saw the new value sees the old
one.

The core reset clears ``CTRL.HALT``, so a block leaves reset trading. A block
that must come out of reset halted needs its order source held until
software has written ``CTRL`` and seen the OKAY. ``hresetn`` does not change
the bit. A ``CTRL`` write that is waiting when the core enters reset may or
may not be performed (interface specification, section 8.3).

A halted order takes the path of a field-check reject: its status record is
the order's only beat, loaded at the take and sent in the next cycle that
holds a fill credit, which the beat takes when it is sent. The take waits for
a credit, as every take does (section 5.3). A halted order needs no update
entry, so it is taken while the update buffer is full.

12.3 Logic
----------

The change sits behind existing registers, so that it can be made with spare
cells and metal alone. In the sequencer the halted take is

``halt_take`` = ``CTRL.HALT`` AND NOT ``rst`` AND ``take_ready`` AND NOT
``in_reject`` AND NOT ``in_cancel`` AND ``crosses``,

which is the condition of the sweep branch of the take, with the bit and the
core reset added. A halted take does everything that a crossing take does,
with these differences:

* the state register goes to ``S_STATUS`` instead of ``S_SWEEP`` (bit 2 of
  the state set),
* the status registers load code 13 and quantity 0,
* the walker loads its order registers as on any start, but its
  ``active_q``, ``enter_valid_q`` and ``dir_ready_q`` stay 0, so it issues no
  step, reserves no update entry and takes no fill credit.

The directory read that a crossing take issues is still issued, and its data
is not used. Keeping it keeps the directory's pins and the walker's order
registers outside the change. Two results need no change of their own. The
reject counter counts bit 3 of the status code when the status beat is sent,
so code 13 counts in ``CNT_REJECTS``. Every take loads the order's handle,
which the status record carries.

``CTRL.HALT`` is a flip-flop of ``mfe_regs`` on the core clock, loaded when
the clock gate of ``CTRL`` is enabled (a ``CTRL`` write or the core reset):
0 in reset and bit 2 of the held write data otherwise. Bit 2 of the read
multiplexer returns it for ``CTRL``. A spare flip-flop on the gated clock of
``CTRL`` would have moved that leaf's latency, so the enable selects the new
value in logic instead.

In the netlist these are functions of register pins alone. The take of a
sweep is the state register going from ``S_IDLE`` to ``S_SWEEP``, so

``h`` = ``CTRL.HALT`` AND (state = ``S_IDLE``) AND (next state = ``S_SWEEP``),

read from the outputs and data inputs of the three state flip-flops, whose
next state already holds the reset. From ``S_IDLE`` the next state is
``S_SWEEP`` exactly when its bit 0 is set and bit 2 clear, since ``S_STATUS``
is the only other next state with bit 0 set. ``CTRL.HALT`` AND (state =
``S_IDLE``) comes from register outputs and settles early, so the late data
nets pass only two gates to ``h``. The inputs of the change logic are bound
to revision B's nets before any pin is moved, so ``h`` never reads a data
pin that the change drives.

Each changed register takes its old data input through one gate. The
following table lists the 34 data inputs that the change drives.

==================================  =====  ==========================================
Register                            Bits   New data input
==================================  =====  ==========================================
``state_q``                         2      old OR ``h``
``status_code_q``                   0, 2,  old OR ``h``
                                    3
``status_code_q``                   1      old AND NOT ``h``
``status_quantity_q``               23:0   old AND NOT ``h``
``active_q``, ``enter_valid_q``,           old AND NOT ``h``
``dir_ready_q`` (walker)
``hs_rdata``                        2      old OR (read of ``CTRL`` AND ``HALT``)
``CTRL.HALT``                              gate enable ? (NOT ``rst`` AND held write
                                           data bit 2) : old value
==================================  =====  ==========================================

The read of ``CTRL`` is decoded from the handshake state, the synchronized
request, the held write flag and the held address, all register outputs.

12.4 Physical plan
------------------

Revision B1 is made on revision B's routed database with spare cells and
metal only. No cell is added, moved, resized or removed, fill included, and
macros, pins, outline and the clock tree stay, apart from the one spare
flip-flop that joins a clock leaf. The ECO stage makes the following changes.

1. The changed logic of section 12.3 is written as one small module between
   existing register pins (``eco/revb1_cones.sv``) and mapped by hand onto
   the cell types of the islands (``eco/revb1_cones_mapped.v``), which a SAT
   proof holds equal to it. No OA21 takes three different nets, because in
   most OA21 spares the tie wiring leaves the ``A2`` and ``B`` pins one
   free M2 track to share. The 24 quantity registers take NOT ``h`` from
   three NAND2 gates, nine loads at most, and the walker's three registers
   from a decode of their own.
2. Each of its gates is assigned a free spare of its type in the
   centre-band islands, the gate that would lose most by going to its
   second-best island first. Only spares whose pins have a free M2 track
   above them past revision B's wiring are used. A gate is placed at the
   mean of what it connects to, the register that it drives counting most;
   the walker's decode stands by the walker's registers. The channel
   islands stay for the bank ports. A late data net of revision B with
   several new loads hands them to a spare buffer by its driver. An AND2
   may take an OA21 whose ``A2`` stays on its low tie.
3. ``CTRL.HALT`` takes the spare flip-flop nearest ``STP_RULE``, in the
   registers island. Its clock pin leaves the tie net and joins the nearest
   leaf of the ``clk`` register tree that no clock gate feeds
   (``clknet_leaf_*_clk``), never a gated or an ``hclk`` leaf. Its scan enable joins that of the
   nearest flip-flop on the same leaf, and it enters that flip-flop's scan
   chain directly after it, as the flip-flops of revision B did (section
   10.5), so the new scan link stays within one leaf.
4. The inputs of every used spare leave their tie net. The data input of
   each changed register leaves its old net, which now feeds the new gate.
   A net that loses a pin loses that pin's stub alone, the wiring that
   leads only to that pin, back to the first point that another pin of the
   net still needs, and keeps every other wire.
5. Only the new nets are routed, and each net of revision B that gains a pin
   gets a branch from its nearest pin, routed as a scratch net of its own
   and spliced into that net's wiring. They route on M2 to M4, with M1 for
   pin access, in a session of their own in which every other wire, clock
   nets included, is held as special wiring, and they keep one track free
   beside clock wires on M2 and two above. Around the leaf that takes the
   new flip-flop, every wire keeps two tracks free. The routed wiring is
   spliced into the patched layout, which is checked whole. A fault
   between a new wire and a held one becomes a blockage in front of the held
   wire, and the new wires near it are routed again; a fault between held
   wires stops the stage, and so does any change to the wiring of a net
   that the fix does not change. The fix changes V1 to V4 and M1 to M5 (M5
   and V4 only where removed stubs ran), and ``signoff/mfe_revb1.toml``
   holds V5 to M9 unchanged and fails where more nets change than the
   stage counts. The floorplan check holds the reserved M7 tracks free.

The distance of each used spare from its loads, and the slack of the paths it
joins, are recorded with the ECO's run. In revision B the state register's
data inputs have +153 ps of setup slack at SS, the status registers +195 ps
and the walker's registers +183 ps, and the worst path of the block has
+62.8 ps. Every path of ``h`` starts at the state register's data nets, and
revision B1 aims at setup within 15 ps of revision B's, so the fix may add
at most about 105 ps to those nets' paths, the slowing of their drivers by
the new loads included. A path holds the buffer by the driver, two gates to
NOT ``h`` and the gate at the register, four stages of 20 to 25 ps, and the
wire: the walker's registers lie about 80 um from the state register, and
at 0.25 ps/um their path comes to about 100 to 120 ps. The routed timing of
the ECO decides them.

The new clock pin, about 0.46 fF, and its branch load one leaf of the
register tree, whose sinks then arrive later; at the about 0.65 ps/fF of a
``BUFx12f`` leaf at SS, the pin alone takes 0.3 ps of the 0.5 ps that the
sinks of revision B may move. New wires beside clock wires would add more,
so they keep their tracks free (step 5), and ``make clock-arrivals``
compares every sink with revision B at SS and FF.

12.5 Proof and sign-off
-----------------------

The RTL change is ``eco/revb1_rtl.patch``, applied after revision B's patch
to a copy of the sources, with test and model patches beside it. The
testbench of revision B1 adds the run ``halt`` (section 11.2), and CI runs
it with the model's tests of the halt. The flip-flop of ``CTRL.HALT``
keeps its layout name (``eco_b1_cell_1`` from release 1.6, a spare's name
before), and equivalence renames it. Equivalence matches registers by function, and the
crossing from the held write data is covered by the same entry as
``STP_RULE``'s, which names the held registers as its source. The ECO
netlist is proved equivalent to the RTL patched with both patches, and
revision B1 is signed off with ``signoff/mfe_revb1.toml``. It includes the
same limits, keeps ``base_layers``, ``pins``, ``outline`` and ``clock_tree``
against revision B's routed database under ``[frozen]``, and has goals of at
most 0 added and 0 moved cells. Under ``[frozen]``, sign-off holds the
layers that it names unchanged, so the configuration names the layers that
the fix leaves alone. Section 12.7 gives the sign-off of the delivered
revision B1, which misses the targets of a fix in metal alone.

12.6 Cost of the spare cells
----------------------------

The cost of the spare cells in the base is given in the following table.
Area and leakage are read from the cell library (typical corner, mean over
input states) for the 764 cells of the islands, ties included, as placed in
the base. The leakage is an estimate that leaves out the state of each tied
input.

================================  ================  =====================
Item                              Spare cells       Share of the base
================================  ================  =====================
Cells                             764 (676 + 88)    about 1.1%
Cell area                         76.6 um2          about 0.8%
Leakage at TT                     0.45 uW           under 1%
================================  ================  =====================

12.7 Revision B1 on the mended base
-----------------------------------

The mends of release 1.5 changed revision A's layout, so revision B was
made again and revision B1 had to be made again on it. On that database
the spares of section 12.4 left setup 425.8 ps short at SS after a clean
route in metal alone (record 019): fewer spares of the datapath island
have a free track above their pins, and eight quantity gates went to the
walker island, 50 to 58 um from their registers.

From release 1.6 the ECO stage therefore places the same mapped gates and
the ``CTRL.HALT`` flip-flop as new cells at the places that step 2 of
section 12.4 gives, legalizes them with every cell of revision B locked,
repairs the new cells alone, and routes the changed nets with the router.
The setting ``b1_method`` in ``eco/settings_b1.tcl`` selects this method,
and the spares method ran last at commit fa607eb. Steps 1, 3 and 4 of
section 12.4 are kept. The following targets of section 12.4 are missed and
listed in ``signoff/pending``: no cell added (62 are), the base layers and
V5 to M9 unchanged, the wiring of unchanged nets unchanged (871 nets change
against the 119 that the fix changes), and ``clk`` arrivals within 0.5 ps
of revision B's (1.160 ps at SS). No cell of revision B moves, and the
spare islands stay free for a later fix.

13. 950 MHz grade
=================

13.1 Grade
----------

The chip's next version runs its matching fabric at 950 MHz, and the engine
gets a second grade for it, ``mfe_950``. The grade has the function of
revision B1: the frozen RTL with the patches of revisions B and B1, which
``make revb1-equiv`` proves the B1 database against. It is laid out afresh
for a core period of 1.052 ns and replaces the 850 MHz layout in place, so
the outline (247.86 x 165.24 um), the pins with their layers and shapes, the
macro places and orientations, the power grid, the reserved M7 tracks and
the spare-cell islands of section 7.7 are those of revision A. No RTL, test
or cycle count changes for the grade. A path that the layout cannot close is
recorded with its cause and is not pipelined again. Revisions A, B and B1 at
850 MHz keep their databases and records.

The grade is built by ``make mfe-950`` in ``build/mfe_950`` and signed off
with ``signoff/mfe_950.toml``, which includes the locked limits of the grade
(``signoff/mfe_950.limits.toml``) and the bench of revision B1. The
constraints and every layout stage are those of revision A. They take the
core period from ``CORE_PERIOD``, which make sets from the ``clk`` period of
the grade's limits, and the stages read the grade's own settings
(``flow/settings_950.tcl``) after their own. With neither set, the scripts
give revision A's database unchanged (section 9.2).

13.2 Clocks
-----------

The clocks of the grade are given in the following table. ``hclk`` and the
scan shift mode are those of section 6.1.

=========  ==============  ===========  =====================  ================
Clock      Functional      Scan shift   Setup uncertainty      Hold uncertainty
=========  ==============  ===========  =====================  ================
``clk``    1.052 ns        10 ns        35 ps                  8 ps
``hclk``   2.5 ns          10 ns        75 ps                  8 ps
=========  ==============  ===========  =====================  ================

13.3 Timing budgets
-------------------

The budgets of section 8 are taken again at 1,052 ps in the following table.
The register and memory figures are those of sections 8.2 and 8.3: 70 ps
from clock to output and 30 ps of setup at a register, and 240 ps and 55 ps
at a memory with its derate of 1.1.

==========================  =========  ================================================
Path                        Budget     Derivation
==========================  =========  ================================================
Register to register        917 ps     1,052 - 35 - 70 - 30, about 873 ps after the
                                       5% derate, with the grade's own clock skew
Remaining-quantity loop     917 ps     Same register, one cycle per step
Slot bit                    722 ps     1,052 - 35 - 240 - 55, for logic, wire, clock
                                       skew between directories and banks, and OCV
Bank read to capture        747 ps     1,052 - 35 - 240 - 30
==========================  =========  ================================================

The grade closes on the coupled estimate, so its deficit is counted from the
850 MHz coupled figures. A path with less than 124 ps of coupled slack at
1,176 ps must gain the difference, and the worst coupled endpoints of
revision A (-46 ps) about 170 ps. They lost their slack on long nets with
weak drivers and slow slews, so their gain comes from drivers, repeaters and
spacing (section 13.6). SLVT, at most about 16% of a cell's delay, serves
paths that are deep in logic.

The slot-bit path took 744.8 ps at 850 MHz (section 8.3). At 950 MHz its
target is signed-off slack of at least zero with the grade's own clock tree,
and ``make mfe-950-path-budgets`` reports it against the 722 ps less the
reserve that the tree needs. The path needs no delay cell for hold, since its
earliest arrival is the directory's 218 ps from clock to output.

The ports keep the external delays of the 850 MHz grade in absolute terms,
because much of them is wire to farther neighbours, which a faster clock
does not shorten. What is left inside the block is given in the following
table.

=============  ==================================  ========  ========  ================
Interface      Ports                               Clock     External  Left in block
=============  ==================================  ========  ========  ================
Orders         ``ord_valid``, ``ord_data``,        ``clk``   470 ps    547 ps
               ``ord_ready``
Fills          ``fill_valid``, ``fill_data``,      ``clk``   590 ps    427 ps
               ``fill_credit``
Level updates  ``md_valid``, ``md_data``,          ``clk``   640 ps    377 ps
               ``md_ready``
AHB-Lite       ``hsel`` to ``hresp``, ``hresetn``  ``hclk``  1,125 ps  1,300 ps
Other          ``rst_n``, ``test_mode``,           ``clk``   470 ps    547 ps
               ``scan_en``, ``scan_*``
Scan shift     every port                          both      4.0 ns    about 5.9 ns
=============  ==================================  ========  ========  ================

The fill and level-update outputs leave registers by the east edge, so the
377 ps holds the clock to output, an output buffer and the wire to the pin.

Hold is checked with 8 ps of uncertainty at SS and FF. Each of the 1,184
bank input pins needs 50 x 1.1 + 8 = 63 ps at FF.

13.4 Hold at the memories
-------------------------

In the 850 MHz grade the bank inputs were repaired with a hold uncertainty
of 30 ps, and the delay cells stood at the memory pins, so that the slot bit
passed through those of the bank address pin ``addr_in[0]``. In the grade
the memory inputs are repaired to their own need of 63 ps at FF, and during
hold repair every net into a memory input that a logic gate drives is held.
The delay cells then go on those inputs of the gate that need them, ahead of
the point where a late path joins: at the bank address multiplexer on the
write address and write enable registers, never on the slot bit from the
directories, and at the directory address on the short register paths beside
the order and walker logic.

13.5 Threshold voltage
----------------------

SLVT may make up at most 32% of the standard cells. It is chosen path by
path, by synthesis and by repair, never by a blanket swap. SLVT is about
16% faster than LVT at SS (``INVx2``) and leaks far more, so the grade's
leakage is reported against the 850 MHz grade's 2.44 mW. In the grade, repair
may also swap the weak cells that synthesis chose to their SLVT twins or to
larger sizes, while the weak LVT cells and the delay cells stay barred
outside hold repair.

13.6 Crosstalk design rules
---------------------------

The grade must meet the router's coupled estimate (``make crosstalk``) for
setup at SS and hold at FF, so the coupling is designed in:

* every level of the clock trees above the register leaves has a
  double-spacing rule, and no clock net is a victim of the estimate
* the driver of a net that is late and long is sized so that the net's slew
  stays under 80 ps (record 010, section 3), and repair buffers long nets
* after detailed routing, rounds of repair on the extracted wires count the
  coupling as the estimate does (a late data share of 0.94), route again and
  keep each round only where it gains, and the rounds aim at 5 ps of setup
  in hand

13.7 Power and IR drop
----------------------

Memory power scales with the clock: 1.68 mW per bank and 0.45 mW per
directory (1.5 and 0.4 mW at 850 MHz, times 950/850), 27.8 mW for the 18
macros. With the same workload the block's dynamic power was planned to
grow by about 12%, to about 86 mW from 77 mW, and the static drop from 1.71%
to about 1.9% on the unchanged grid, within the 3% limit. The measured
figures are in record 016.

13.8 Synthesis and the reset bypass
-----------------------------------

The grade is synthesized from revision B1's RTL at 1.052 ns. Its synthesis
keeps the port reset's bypass output (``u_reset_sync.port_rst``) as a net of
its own, as the core reset's already is (section 6.2). Folded into the
output gates, it left ``rst_n`` timed through to ``md_valid`` and
``fill_valid``, 470 + 640 ps of port delay against the 1,052 ps period.

Synthesis still builds the core reset's bypass multiplexer, and a copy of
it for the configuration registers, with a redundant pair, as in record 002:
(``test_mode``, NOT ``rst_n``), (NOT ``test_mode``, the synchronized reset)
and (NOT ``rst_n``, the synchronized reset) in one ``OAI222``. Through the
redundant pair ``rst_n`` reaches every reset load and clock gate although
``test_mode`` is held at 0, which sign-off's crossing check fails and timing
counts as a path of 470 ps outside. The floorplan stage of the grade
therefore replaces each gate of three pairs that holds such a redundant
pair of ``rst_n`` by the gate of the other two (``OAI22``), the same
function (``bypass_port`` in the grade's settings), and ``rst_n`` then
reaches only the first stage of its synchronizer in functional mode.
Equivalence with the RTL and the synthesized netlist is proved by sign-off
and ``make mfe-950-equiv``.

13.9 Floorplan and placement
----------------------------

The floorplan scripts of revision A give the grade its outline, rows, macro
places, taps and power grid from the same settings, and the pins are
copied, shape by shape, from revision A's routed DEF. Revision A places its
first, untimed pass without the pins and then places the pins to fit it.
With the pins already fixed, the grade's first pass sees them: without
them, the pass came out mirrored in the trials, with the level-update unit
by the west edge 170 um from its pins, and the timed placement did not undo
it (record 016). ``make mfe-950-dropin`` compares the outline, rows, macros,
pins, supply grid and reserved M7 tracks with revision A's routed DEF, and
sign-off's ``[frozen]`` check holds the pins and outline.

14. Recovery of the 950 MHz grade
=================================

Release 1.4 lays out the grade of section 13 again with the same function,
limits, outline, pins, macro places and grid, and ends its flow with a
recovery stage on the routed database. Release 1.3 closed the grade with
15,364 hold cells and 15.9% SLVT, and its router's coupled setup estimate
stayed 2.5 ps short.

14.1 Hold-cell ceiling
----------------------

The grade may hold at most 7,000 hold cells. The uncoupled need is taken as
the 850 MHz grade's 4,589 cells (2,481 of them at the memory inputs) and 309
more at the grade's memory inputs, repaired to their own 63 ps need, about
4,900 in all, because hold does not depend on the period. About 2,100 more
serve coupled victims that spacing cannot mend, about 700 endpoints at three
delay cells of about 10 ps at FF. The audit of release 1.3 by class (record
017, section 1) found 4,267 cells on endpoints that miss hold without the
coupling, which is below 4,900, so the ceiling stands.

14.2 Hold repair
----------------

The audit found 8,682 of release 1.3's hold cells on endpoints that meet
hold at FF and SS, with and without the coupling, once their class's cells
are taken out: the repair on the detailed routes kept 10 ps in hand on top
of a coupled aim, and the repair on global routes padded endpoints that the
detailed routes then made slower. The quick extraction of the repair and
the full one differ by at most 1.9 ps of coupled hold at FF. In release 1.4:

* the clock-tree stage repairs hold with no margin of its own, and the
  global-route stage repairs none
* the repair on the detailed routes counts the coupling and keeps 2 ps in
  hand, and the fill and level-update outputs keep 15 ps, because their
  buses run in parallel to the east pins
* the sixteen banks hang one level higher on the register tree than the
  register leaves' branches. At the register mean they were clocked about
  30 ps after their address and data registers at FF, which cost most bank
  inputs two delay cells. The bank pins had 27 ps or more of coupled setup
  to give. The directories stay on branches at the mean, since their
  address pins had only 8.6 ps, so the slot bit, launched at a directory,
  loses what the banks gain.

Scan inputs needed no spacing of their Q-to-SI nets: 2,363 of release 1.3's
2,393 cells there were placed for the margin alone.

14.3 Recovery stage
-------------------

The recovery stage is a scripted ECO on the routed database. It times both
modes (functional and scan shift) with the coupling counted on the full
extraction, setup at SS and hold at FF and SS, and keeps every endpoint at
10 ps of slack or, where an endpoint was under 10 ps already, no more than
2 ps worse than at the start of the stage. The 2 ps is the coupled timing's own spread: an
unchanged netlist read again after a set of swaps and their undo moved an
endpoint by up to 1.6 ps. Bank input pins at 10 ps of slack keep
50.3 + 8 + 10 = 68 ps against their need of 63 ps.

* Setup victims: the data nets of paths under 10 ps only with the coupling
  are given twice the layer's spacing and routed again; the spacing stays
  only if the worst coupled setup gains and no endpoint is lost.
* SLVT cells outside the clock network become their LVT twins: those with
  35 ps at their pins and the pins that drive them at once, the others one
  at a time where their pins keep 10 ps. The whole design is then timed.
  Where endpoints are lost, the swaps on their 20 worst paths, and on the
  cells that load those paths' nets, are taken back; where none is, the
  swaps whose nets run beside the worst path are. Clock-network cells keep
  their threshold voltage.
* Hold cells whose delay can be set to zero with 10 ps kept at their pins
  are removed in a batch, their nets routed again and extracted, and the
  batch is kept only if no endpoint is lost; otherwise the cells behind the
  lost endpoints are refused and the rest tried again.
* Last, as the recovery check judges: every SLVT cell that passes at its
  own pins is tried alone against a full reading of the design as it
  stands, and kept if no endpoint is lost, in up to three passes.

No change may take an endpoint from zero or more to below zero.

The recovery check (``make mfe-950-recover-check``) reads a database in the
same way. An SLVT cell is a candidate if its LVT twin keeps 10 ps at its
pins and at the pins that drive it, and a hold cell if its pins keep 10 ps
with its delay at zero. Each candidate is then changed alone and the whole
design timed, a hold cell removed and its net routed again. The check fails
if any candidate keeps every endpoint, and fails untried if there are more
than 2,000 candidates.

14.4 Robustness
---------------

Two builds with the same settings and thread counts must give the same
routed database. The grade is also built with the placer seeds 2 and 3,
settings otherwise unchanged, and each build's coupled figures are recorded
against those of the delivered build.
