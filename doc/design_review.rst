.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

===============
Design review
===============

The architecture plan was reviewed before design work, with only the
requirements and the plan as input. Every fault was shown with a failing case,
every fault below held, and the plan, now the Sweep engine specification, was
fixed. A second set of cases on the fixed plan gave the R2 rows. Section
numbers refer to the Sweep engine specification.

Testbench cases are cited as ``run.case``. Each prints
``CASE run.case passed`` when it passes, and the runs are listed in section
11.2 of the specification. The faults, their fixes and what covers them are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With one credit, a buy of 100 meets one resting order of 100. The fill
       takes the only credit, and the status record needs a second beat
       without one. A beat with no valid lane never returned its credit, so
       the walker stopped for good after enough such steps.
     - High
     - The status record goes in a separate beat after the last fill beat.
       It takes its credit when it is sent and waits while none is held. A
       beat with no valid lane returns its credit. ``FILL_CREDITS`` is the
       counter's reset value (section 5.3, rule 3).
     - ``backpressure.dr1_single_credit``. The consumer depth assertion
       in every run.
   * - DR-2
     - Order H at slot 5 is filled whole, but slot 5 still holds its record,
       so a CANCEL of H ends with ``CANCEL_DONE`` instead of ``NOT_FOUND``.
       A second cancel of one handle, a reused handle and uninitialized SRAM
       after reset fail the same way.
     - High
     - The handle compare counts only for slots inside the count of a level
       whose bitmap bit is set (sections 2.4 and 3.7).
     - ``cancel.cancel_after_complete_fill``, ``cancel.double_cancel``,
       ``cancel.handle_reused_on_level``,
       ``cancel.cancel_right_after_reset``.
   * - DR-3
     - Order A rests at slot 0, then 31 orders rest and are cancelled in
       turn from the middle. The count reaches 32 with one live order, and
       the next NEW is written at slot 0 over A.
     - High
     - A cancel compacts the ring with at most two writes per bank. A NEW
       or remainder that finds count 32 is cancelled with ``LEVEL_FULL``
       (sections 3.7 and 3.9).
     - ``cancel.dr3_31_rest_and_cancel_pairs``,
       ``cancel.level_full_rejects_remainder``.
   * - DR-4
     - Ask levels 10 and 11 hold only cancelled slots with their bitmap bits
       still set, and level 12 holds one order. A buy at 12 steps through 10
       and 11 first, and ``fill_valid`` rises in cycle 9.
     - High
     - With the fix of DR-3 the ring has no holes, so every occupied level
       has a live head (section 2.3).
     - ``cancel.dr4_first_fill_after_cancelled_heads``, with the figure
       ``first_fill_cycles`` of every run.
   * - DR-5
     - Ask level 10 (head 0, count 20) holds reserve order R at slot 0 (100
       shown, peak 100, reserve 300) and orders of 100 behind it. A BUY of
       450 leaves a partial head at slot 4 and R's refresh at slot 20, both
       in bank 4, and one write is lost.
     - High
     - No bank takes two writes in one cycle, and write-back uses up to two
       cycles (section 5.3, rule 6).
     - ``reserve.dr5_partial_and_refresh_same_bank``, with the book checked
       afterwards, and ``reserve.dr5_counts_17_to_31``.
   * - DR-6
     - ``md_ready`` is held low with 16 updates queued when ``rst_n`` falls.
       The update buffer's clock gate is closed, so its pointers survive the
       reset and 16 updates of the old book are published afterwards.
       Configuration registers behind a gate stay unknown after power-up.
     - High
     - The enable of each clock gate includes its domain's reset (section
       6.5).
     - ``resets.dr6_reset_with_16_updates_queued``. The reset X check
       (``scripts/reset_x_check.py``).
   * - DR-7
     - ``hresetn`` rises after edge E0 and the master drives a write to
       ``CTRL`` at E1, which AHB-Lite allows. A two-flop synchronizer keeps
       the slave in reset at E1, and the write completes OKAY and is lost.
     - High
     - ``hresetn`` is released synchronously by the fabric, used without a
       synchronizer and timed as an AHB-Lite input (section 6.3).
     - ``resets.dr7_write_in_first_cycle_after_hresetn``,
       ``resets.dr7_read_in_first_cycle_after_hresetn``.
   * - DR-8
     - ``rst_n`` falls just after an edge. ``ord_ready`` comes from a
       flip-flop with synchronous reset and stays high to the next edge, the
       sequencer counts an order as delivered, and the intake in reset drops
       it. ``fill_valid`` and ``md_valid`` behave the same.
     - High
     - The three outputs are gated with the core reset, and ``hreadyout`` is
       forced high while ``hresetn`` is low (sections 6.2 and 6.3). R2-5
       refines the fix.
     - ``resets.dr8_reset_between_edges_with_order_valid``.
   * - DR-9
     - The bank inputs need 50 x 1.1 + 8 = 63 ps of hold. An LVT ``SDFHx1``
       gives 43 ps at FF, and 50 ps of buffer skew at SS shrinks to about
       27 ps at FF, which leaves about 7 ps of slack, and none with SLVT.
     - Medium
     - The banks are balanced with their port registers, and hold is met by
       delay cells in the pin channels (sections 7.6 and 8.4).
     - Hold at FF after clock tree synthesis and routing
       (run 005, record 004): worst +14.3 ps on the 1,256
       memory input pins, with 1,529 delay cells in the pin channels.
   * - DR-10
     - A partial head rewritten from 100 to 50 reads back 100 OR 50 = 118,
       because the kit's SRAM model ORs a write into the old word. It also
       starts unknown.
     - Medium
     - All simulations use the project's SRAM models (section 11.1).
     - The SRAM models in ``tb/models``, exercised by
       ``reserve.dr5_partial_and_refresh_same_bank``.
   * - DR-11
     - At W = 16 synthesis gives 55,000 cells with every target met. The
       sizing rule then picks W = 14, and the fill rate falls to 11.9 G/s.
     - Medium
     - None. W may be set within 12 to 16 once synthesis is in, with the
       fill rate and the throughput goal following it. The run that sets W
       is recorded (section 9).
     - Run 001 (record 001): 45,755 cells at W = 16, which was
       kept (section 9).
   * - S-1
     - A reserve NEW with peak 0 refreshes to a displayed quantity of 0 and
       replays one level without end.
     - Low
     - The intake rejects it with ``REJ_PEAK``.
     - ``reserve.peak_zero_rejected``.
   * - S-2
     - A buy fills a resting order exactly, and the next slot holds the
       buyer's own order. That order is cancelled as a self-trade although
       it was never reached.
     - Low
     - A slot is reached only while quantity remains before it (section
       3.2).
     - ``selftrade.not_reached_after_exact_fill``.
   * - S-3
     - With both bank rows placed alike, the north row's address pins lie at
       its far edge, and the slot-bit path exceeds 130 um.
     - Low
     - North-row banks are placed MX or R180 (section 7.2).
     - Placed timing of the path from the directories to the bank address
       pins, with no negative slack in run 004 (record 003).
       ``scripts/check_floorplan.py`` in CI.
   * - S-4
     - A core of 1.5:1 with its margins added gives a die of 1.484:1.
     - Low
     - The die is sized at 1.5:1 (section 7.1).
     - ``scripts/check_floorplan.py`` in CI.
   * - S-5
     - The fill bus width followed W, so a change of W would change the
       port list.
     - Low
     - The bus keeps 16 lanes, and lanes at or above W are driven low.
     - All runs compare the 16 lanes.
   * - S-6
     - A core reset while a register request waits leaves the ``hclk`` side
       without an answer, and a request still raised when the core leaves
       reset is performed without being reported.
     - Low
     - The acknowledge carries an error flag, the core refuses a request
       that it finds raised after its reset, and the ``hclk`` side waits for
       three cycles of acknowledge low after a reset of its domain (section
       6.4). Row P-1 extends the refusal to every request seen in the six
       cycles after the reset.
     - Handshake model. ``resets.core_reset_during_read``,
       ``resets.core_reset_during_write``,
       ``resets.transfers_while_core_in_reset``.
   * - S-7
     - A refresh replay enters its level again. Counted as a new level, it
       reserves a second update entry for one update, and a sweep with many
       refreshes holds entries that it never uses.
     - Low
     - Entries are reserved once per level per order, replays included
       (section 3.8).
     - Sweep pipeline model. ``reserve.refresh_replays_level_alone``,
       ``reserve.refreshes_per_window_1_to_16``.
   * - S-8
     - The first-fill limit did not say whether a beat of self-trade records
       counts, and a first window of self-trades delays the first fill
       record by a cycle.
     - Low
     - The first fill is the order's first beat, fill or self-trade, and
       each earlier window of self-trade records delays a fill record by one
       cycle (section 5.1).
     - Figure ``first_fill_cycles``.
       ``selftrade.first_fill_own_window_first``.
   * - R2-1
     - ``md_ready`` is held low and sweeps fill the 16-entry update buffer.
       A passive NEW is then started without an entry, and its level update
       has no room, while stages after launch cannot stall.
     - High
     - The sequencer reserves an entry before it starts a passive NEW, a
       resting remainder or a CANCEL, waits while none is free, and returns
       it if no update results (section 3.8).
     - ``backpressure.md_ready_low_passive_orders``. Sweep pipeline
       model.
   * - R2-2
     - An IOC buy that does not cross rests on the book. A NEW of 5,000
       without ``reserve`` that does not cross rests with its quantity cut
       to 12 bits (904).
     - High
     - Every NEW goes through the remainder rules before it rests, and a NEW
       that does not cross is a sweep of no steps (sections 3.1 and 3.6).
     - ``directed.ioc_not_crossing_cancelled_without_update``,
       ``directed.size_cancelled_never_truncated``.
   * - R2-3
     - Orders rest at level 5 when ``BAND_BASE`` is written. Because the
       book stores levels, all resting orders move to prices that were
       never sent.
     - Medium
     - A ``BAND_BASE`` write is performed only while ``IDLE`` and
       ``BOOK_EMPTY`` are both set, and is otherwise answered with ERROR
       (section 3.9).
     - ``ahb.band_base_refused_with_book``,
       ``ahb.band_base_refused_while_busy``.
   * - R2-4
     - ``hresetn`` pulses right after a write request is raised. The reset
       clears the address and data registers while the core samples them,
       and the core performs a write with the cleared address and data.
     - High
     - The address, write data, write flag, read data and error flag
       registers have no reset and change only under the handshake rules
       (section 6.4). Row P-3 takes ``hresetn`` out of their load enable.
     - ``resets.hresetn_during_write``, ``resets.core_reset_during_read``,
       ``resets.core_reset_during_write``. Handshake model.
   * - R2-5
     - ``rst_n`` falls between edges. Gated by a reset that asserts at
       once, ``ord_ready``, ``fill_valid`` and ``md_valid`` fall at once,
       inside the setup window of the neighbours' registers, while the logic
       behind them runs on to the next edge.
     - High
     - ``rst_n`` is synchronized in both directions by two flip-flops, and
       the three outputs are gated with the synchronized reset, so ports and
       logic enter reset on the same ``clk`` edge (section 6.2).
     - ``resets.dr8_reset_between_edges_with_order_valid``. The clock-edge
       monitor of the testbench.

The protocol models found two further faults, after the plan had been fixed.
They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - ``FILL_CREDITS`` is 1. A sell rests, and the consumer returns the
       credit of its status beat. An IOC buy then crosses. The status credit
       that the plan reserves at the take holds the only credit, and the
       walker waits for a step credit that can never return.
     - High
     - The status beat takes its credit when it is sent and waits while
       none is held. No credit is reserved at the take (section 5.3,
       rule 3).
     - ``backpressure.dr1_single_credit``. Sweep pipeline model in its
       one-credit configuration, with the reservation kept as a variant
       that must deadlock.
   * - M-2
     - A core reset of one cycle falls just after the acknowledge rises.
       The core side, refusing at once a request still raised after its
       reset, loads the error answer while the ``hclk`` side can still be
       sampling the OKAY answer. A read ends with OKAY and altered data.
     - High
     - The core side waits 15 ``clk`` cycles after its reset before it
       refuses a raised request. A wait of 8 cycles fails in the model and
       12 passes (section 6.4, rule 6).
     - Handshake model. ``resets.short_core_reset_across_read``,
       ``resets.core_reset_during_read``,
       ``resets.core_reset_during_write``.

Revision B
==========

The revision B plan (section 10 of the specification, with the self-trade
text of the interface specification) changes the architecture, so it was
reviewed the same way before its patch was written, with only the
requirements and that plan as input. The faults found are listed in the
following table. Cases that held included a rule change during a sweep and
across a refresh replay, each reset alone during and right after a ``CTRL``
write, every combination of the two flags under both rules, counters and
published totals, and the chain-end rule of the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RB-1
     - Under rule B with an aggressor whose ``stp`` is 0, the enable term is
       0. The planned XNOR of owner bit 0 with the enable term inverts the
       bit instead of failing the compare, so an aggressor of owner 0x002
       cancels a resting order of owner 0x003 as a self-trade.
     - High
     - Owner bit 0 goes through a multiplexer that passes the complement
       of the record's owner bit 0 while the enable term is 0, so the
       compare fails whatever the owners are (section 10.5, item 3).
     - ``ruleb.owner_differs_in_bit0``. Equivalence of the ECO netlist to
       the patched RTL.
   * - RB-2
     - No revision B run or model was planned, so every run leaves
       ``STP_RULE`` at 0 and RB-1 would pass the testbench. Nothing in
       revision A reads the spare flag, so its copies by refresh, partial
       head and cancel compaction were never checked.
     - Medium
     - Rule B is added to the reference model and a ``ruleb`` run to the
       testbench, both as patches in ``eco/``. The run checks the flag
       after each kind of record copy (section 10.1).
     - ``ruleb.reserve_refresh_replay``,
       ``ruleb.partial_head_keeps_flag``,
       ``ruleb.cancel_compaction_keeps_flag``. Mutants and coverage on
       revision B.
   * - RB-3
     - After a core reset ``STP_RULE`` is 0 and orders are taken within four
       cycles, before software can write ``CTRL`` again, so two same-owner
       orders without opt-in self-trade where rule B would let them trade.
     - Medium
     - Kept: the reset value selects rule A, as the requirements ask of the
       control bit. The interface specification, section 8.1, and the
       integration notes state that the order source must be held until the
       ``CTRL`` write is answered when rule B must apply from the first
       order.
     - ``ruleb.core_reset_returns_rule_a``
   * - RB-4
     - The plan gave ``STP_RULE`` no data input or clock. Wired to the held
       write data without the reset term, a core reset after a write of
       0x3 would leave rule B set.
     - Low
     - ``STP_RULE`` shares the clock gate of ``ENABLE``, whose enable holds
       the ``CTRL`` write and the reset, and loads 0 in reset (section
       10.3).
     - ``ruleb.core_reset_returns_rule_a``. Reset X check on revision B.
   * - RB-5
     - The planned scan insertion covered only the new links. Reconnecting
       the old successor straight to a new flip-flop would bypass any delay
       cell on the old link.
     - Low
     - The new flip-flop is spliced in on the driver side: the wire to the
       old successor, with its delay cells, moves to the new flip-flop's
       output (section 10.5, item 4).
     - Scan shift simulation of revision B. Shift hold in its sign-off.
   * - RB-6
     - The plan's bank read figures did not agree: 871 - 256.9 ps is
       614.1 ps, not the 589.7 ps quoted.
     - Low
     - Both figures are given, as the margin against the budget and as the
       path's slack with clock arrival, uncertainty and setup (section 10.4).
     - Path budget report of each revision.
   * - RB-7
     - With every frozen cell locked, the limit of 150 moved instances is
       never used, and a new cell that finds no site has no fallback. The
       buffers of the two nets to the 16 ports were not counted.
     - Low
     - A new cell without a site within 10 um unlocks the cells around it
       for one more legalization, and every moved cell is counted. Repair
       buffers the two nets, and they are counted with the added cells
       (section 10.5).
     - ``cells_moved`` goal of revision B's sign-off. ECO run record.
   * - RB-8
     - "An order not yet taken may take either rule" allows Q under the new
       rule and R, taken after it, under the old one, which the design
       cannot do and a testbench cannot check.
     - Low
     - The rule changes at one point of the order stream, bounded by the
       status record before the write and the write's OKAY (interface
       specification, section 4.3).
     - ``ruleb.write_during_sweep``, ``ruleb.switch_between_orders``
   * - RB-9
     - Both revisions return the same ID, so software cannot tell them
       apart.
     - Low
     - Kept, since the ID register is outside the change. With ``ENABLE``
       clear, a write of 0x00000002 to ``CTRL`` reads back only in revision
       B (interface specification, section 7.2).
     - ``ruleb.revision_probe``

Revision B1
===========

The plan of revision B1 and the spare cells (sections 7.7 and 12 of the
specification, with the halt text of the interface specification) was
reviewed the same way before its patch was written, with only the
requirements and that plan as input. The faults found are listed in the
following table. Cases that held included a halt written during a sweep and
across a refresh replay, each reset alone with a ``CTRL`` write in flight,
crossing IOC and reserve orders, orders at both band edges and outside the
band, invalid quantity or peak under halt, no free credit or update entry,
halt with rule B, the ``ENABLE`` interaction and the forcing of code 13.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RB1-1
     - Every path of ``h`` starts at the state register's data nets (+153
       ps in revision B). A decode of seven literals takes three stages, and
       the path to the walker's registers adds a copy buffer, the gate at
       the register and up to 155 um of wire, about -3 to -36 ps at 25 ps a
       stage. Metal-only leaves no repair after routing.
     - High
     - ``CTRL.HALT`` AND (state = ``S_IDLE``) is decoded from register
       outputs, and the sweep take from two bits of the next state, so the
       late nets pass two gates. The change logic is mapped by hand, the
       quantity registers' enable comes from three gates, each gate is
       placed by its register, and the walker's decode by the walker's
       registers (section 12.4).
     - Setup at SS of revision B1's sign-off. ECO run records with the
       slack of the paths through the spares (records 013 and 015).
   * - RB1-2
     - ``D AND NOT h`` has one single-cell form among the island types,
       AND2, and the change needs about 26 in the sequencer. The west island
       held 12, so the rest would go to the bank-port channels 65 to 90 um
       away.
     - Medium
     - A unit holds four AND2 and two OR2, the west island eight units, and
       the fix draws only on the centre-band islands (sections 7.7 and
       12.4).
     - ECO run record, spares used by island.
   * - RB1-3
     - If the change logic read the data pin of state bit 2 after that pin
       moved to the new gate, ``h`` would depend on itself and oscillate in
       the cycle of the take.
     - Medium
     - Every input is bound to revision B's net before any pin moves, and
       ``h`` never reads a pin that the change drives (section 12.3).
     - Equivalence of the ECO netlist to the patched RTL. Loop check of
       sign-off's timing.
   * - RB1-4
     - The change list touches neither the reject counter nor the status
       handle, so the plan's promises hold only if revision B counts
       rejects from the status code and loads the handle at every take.
     - Medium
     - Both are so and stated in section 12.3: the counter counts bit 3 of
       the code when the status beat is sent, and every take loads the
       handle.
     - ``halt`` run cases with counter deltas and the handle of a halted
       order after an order with another handle.
   * - RB1-5
     - Sign-off, CI and the testbench named revisions A and B only, so a B1
       that failed every halt case would count as signed off.
     - Medium
     - ``signoff/mfe_revb1.toml`` joins sections 9 and 11.5, ``make
       signoff`` builds and signs off all three, and CI runs the B1 bench
       and model tests.
     - CI, ``make signoff``.
   * - RB1-6
     - 12.2 said the status beat was sent with a credit reserved at the
       take, while the design takes the credit when the beat is sent.
     - Low
     - Reworded: the take waits for a credit as every take does, and the
       beat takes it when it is sent (section 12.2).
     - ``halt`` run case with the credit withheld.
   * - RB1-7
     - The interface specification said the engine stops taking orders
       while the update buffer is full, but a halted NEW needs no entry and
       is taken.
     - Low
     - The interface specification, section 6, names the orders that wait
       for an entry.
     - ``halt`` run case with ``md_ready`` low.
   * - RB1-8
     - The revision probe writes ``HALT`` = 1, so an order taken between
       the probe and the next ``CTRL`` write is rejected.
     - Low
     - The probe is made with ``ENABLE`` clear and ``STATUS.IDLE`` set, and
       software writes the wanted value after it (section 12.1, interface
       specification, section 7.2).
     - ``halt`` run, revision probe case.
   * - RB1-9
     - 12.3 counted 35 changed data inputs where its own list gave 33.
     - Low
     - A table lists the 34 data inputs, ``CTRL.HALT``'s included.
     - The ECO stage prints the number of data inputs it moves.
   * - RB1-10
     - Section 7.7 pointed to area and leakage figures that did not exist.
     - Low
     - Section 12.6 gives them, from the routed design.
     - Power report of revision A's sign-off.
   * - RB1-11
     - "The quantity that did not trade" reads as the whole quantity for a
       halted NEW, against "zero" for every other code.
     - Low
     - The interface specification, section 5.2, says every reject carries
       zero.
     - ``halt`` run, status quantity of a halted order of 100.
   * - RB1-12
     - The spare flip-flop keeps its spare name, so equivalence and the
       crossing check might not find ``CTRL.HALT``.
     - Low
     - Equivalence matches registers by function, and the crossing entry
       names the held registers as the source, so no name is needed
       (section 12.5).
     - Equivalence and crossing check of revision B1's sign-off.

Revision B1 confined to its nets
================================

Section 12.4 was rewritten for release 1.2, in which revision B1 is made as
a metal change confined to the nets that it changes, and that section was
reviewed the same way, with the requirements, sections 7.7 and 12 and the
change logic as input. The faults found are listed in the following table.
Cases that held included every gate of the hand-mapped change logic against
section 12.3, the state encoding of the halted take, the hold value of the
status registers, the read-back of ``CTRL``, the reset of ``CTRL.HALT`` and
the spares that the islands hold for the logic.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RB1C-1
     - The setup budget of 12.4 added about 140 ps to the state register's
       +153 ps, which leaves +13 ps, far below the aim of setup within
       15 ps of revision B's +62.8 ps.
     - High
     - The budget is set from the aim: at most about 105 ps added, the
       drivers' slowing included. The walker's registers, about 80 um from
       the state register, come to 100 to 120 ps, and the routed timing
       decides them.
     - Setup at SS of revision B1's sign-off (+58.4 ps, run 031).
   * - RB1C-2
     - "The nearest leaf of the register clock tree" may be the gated leaf
       of ``CTRL`` or an ``hclk`` leaf in the registers island, which would
       move ``ENABLE`` and ``STP_RULE`` or put ``CTRL.HALT`` in the wrong
       domain.
     - High
     - 12.4 names the leaves that qualify: those of the ``clk`` register
       tree that no clock gate feeds, as the stage already chose them.
     - Scan shift check (``CTRL.HALT`` in a ``clk`` chain) and clock
       arrivals of run 028.
   * - RB1C-3
     - The 0.5 ps limit on clock arrivals was neither budgeted nor checked:
       a pin and branch of about 1.3 fF on a weak leaf move its sinks by
       about 1.3 ps.
     - Medium
     - 12.4 budgets the new pin on a ``BUFx12f`` leaf (about 0.3 ps), keeps
       new wires off clock wires, and ``make clock-arrivals`` checks every
       sink.
     - ``make clock-arrivals`` (run 028: +0.441 ps at SS).
   * - RB1C-4
     - "That pin's stub" was not defined for a data pin that leaves a late
       net, and a branch from the nearest pin alone may double the late
       wire where the old wire's end lies by the register.
     - Medium
     - 12.4 defines the stub as the wiring that leads only to that pin. The
       branch starts at a pin, since the splice joins pin shapes; the
       routed timing shows no loss from it.
     - Stage check that a joined net lost its stubs alone; setup of run
       031.
   * - RB1C-5
     - A removed stub that climbs to M6 would change V5, which sign-off
       holds.
     - Low
     - None needed: the stage reports the layers of the changed wiring,
       and sign-off's ``[frozen]`` check fails on such a change. In this
       revision the stubs reach M5 at most.
     - ``[frozen]`` check of run 031.
   * - RB1C-6
     - A limit on changed nets that the stage itself counts checks nothing
       that the stage does not already know.
     - Low
     - None needed: the limit is a committed number (149), and the stage
       also compares the wiring of every unchanged net with revision B's
       and fails on any difference.
     - ``nets_rerouted`` goal and ``nets_moved.txt`` of run 028.

950 MHz grade
=============

The plan of the 950 MHz grade (section 13 of the specification) was reviewed
the same way, with the requirements, the plan, the locked limits of the
grade and the 850 MHz routed figures as input. The faults found are listed
in the following table. Cases that held included the outline and pins of
the drop-in, the memory power at 950 MHz, the fill rate per nanosecond
(16 / 1.052 = 15.2 fills per ns against 14.4), the first-fill latency, which
the grade does not change, and the SLVT ceiling.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G-1
     - The register-to-register deficit was counted from uncoupled slack.
       The grade must close with the coupled estimate non-negative, and the
       850 MHz bases reach -46 ps coupled, so such a path stands at
       -46 - 124 = -170 ps at 1.052 ns, not the -61 ps of the uncoupled
       worst path. SLVT gains at most about 16% of cell delay.
     - High
     - The deficit is counted from coupled slack (section 13.3). The
       coupled endpoints gain on drivers, repeaters, spacing and repair on
       the detailed routes with the coupling counted (section 13.6), SLVT
       serves deep logic, and a trial at 1.052 ns through global route and
       the coupled estimate came before detailed closure.
     - Trial of run 034 with its paths by class; ``make mfe-950-crosstalk``
       on the delivered grade (run 041: -2.5 ps of setup at SS on two
       level-update endpoints, open, and +9.5 ps of hold at FF).
   * - G-2
     - Port budgets taken as shares of the period were looser than the
       requirements' figures. A neighbour that keeps its 590 ps makes the
       fill path 590 + 489 + 35 = 1,114 ps against 1,052 ps, and the orders
       and level updates miss by 49 and 67 ps alike. Much of those budgets
       is wire between blocks, which a faster clock does not shorten.
     - High
     - The grade's locked limits keep the 850 MHz external delays in
       absolute terms (470, 590 and 640 ps), which leaves 547, 427 and
       377 ps inside (section 13.3).
     - Sign-off's port budget and SDC checks on the grade (runs 042 and
       043).
   * - G-3
     - The slot-bit path must lose up to 125 ps, more than SLVT can give:
       722 ps less a 100 ps reserve for skew and OCV leaves 620 ps, the path
       took 744.8 ps, and all-SLVT gives 744.8 x 0.84 = 626 ps. The hold
       delay cells at the bank address pins sit on this path although its
       earliest arrival (the directory's 218 ps) needs none.
     - High
     - The delay cells go on the register-launched inputs of the address
       multiplexer, ahead of the point where the slot bit joins them, sized
       to the bank's own need of 63 ps at FF (section 13.4). The slot-bit
       cone takes SLVT where repair picks it, and the reserve for skew and
       OCV is set from the grade's own tree. The slot bit is not registered.
     - ``make mfe-950-path-budgets`` with the parasitics of run 042, and
       sign-off's setup and hold at the bank address pins (runs 042 and
       043).
   * - G-4
     - The register-to-register budget carried no skew term while the
       slot-bit budget did.
     - Low
     - Both are taken with the grade's own tree: the path budgets report
       the slack of each path with the tree's arrivals.
     - ``make mfe-950-path-budgets`` with the parasitics of run 042.
   * - G-5
     - The ceiling of 96,000 synthesized cells does not bind in the fixed
       outline.
     - Low
     - The plan names the outline and the bank-channel density of about 60%
       as the limits that bind.
     - Global route without overflow (run 041) and the cell count of the
       first synthesis (54,671, run 034).
   * - G-6
     - Not a fault: ``fill_credit`` and ``md_ready`` fall under the
       ``fill_*`` and ``md_*`` budgets, not under the catch-all.
     - None
     - None needed.
     - Sign-off's port budget check (runs 042 and 043).

Recovery of the 950 MHz grade
=============================

The plan of release 1.4 (section 14 of the specification) was reviewed
against the budgets of the grade and the figures of release 1.3. The faults
found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RC-1
     - A register input at FF reads +12 ps of coupled hold on the repair's
       quick extraction. Removing its one delay cell (about 10.5 ps) leaves
       +2 ps, which the removal rule allowed, and the full extraction can
       read -8 ps. At a bank pin, 0 ps against the Liberty's 50 ps and the
       8 ps uncertainty is 58 ps, not the 63 ps need.
     - High
     - A hold cell goes only if every endpoint keeps 10 ps of coupled hold
       at FF and SS on the full extraction after the incremental route,
       which keeps a bank pin at 68 ps against its 63 ps need.
     - The recovery check on the final database (run 060) and sign-off's
       hold at FF and SS (run 060).
   * - RC-2
     - Both rules looked only at the paths through the changed cell.
       Removing a hold cell loads its driver's other sinks and hastens the
       rejoined net beside its neighbours; an SLVT clock buffer swapped to
       LVT delays every leaf below it (all 74 pins of one bank's branch).
     - Medium
     - Every set of changes is judged by the whole design's coupled timing
       after the incremental route (setup at SS, hold at SS and FF, both
       modes) and undone if any endpoint falls below its margin;
       clock-network cells keep their threshold voltage.
     - The recovery stage's log of kept and undone sets (record 017,
       section 3) and ``make mfe-950-crosstalk`` on the final database
       (run 055).
   * - RC-3
     - In functional mode ``scan_en`` is held at 0, so a delay cell on a
       Q-to-SI net lies on no timed path, and the rule would remove all
       2,362 scan-input cells; shift hold at FF then fails.
     - Medium
     - Both rules time the functional and the scan shift modes, and a cell
       that either mode needs stays.
     - Sign-off's hold in shift mode (run 060) and the scan shift
       simulation through every chain (run 055).
   * - RC-4
     - 15,364 - 2,790 - 2,362 - 5,433 leaves 4,779 cells that the
       derivation of the 7,000 ceiling did not place, and the east buses
       are 849 bits with their valid bits, not 768.
     - Medium
     - The ceiling is the uncoupled need (4,589 + 309, about 4,900) plus
       about 2,100 for coupled victims; the audit by class found an
       uncoupled need of 4,267 cells, so the ceiling stays 7,000
       (specification, section 14.1).
     - The audit by class (record 017, section 1, run 045) and the final
       hold-cell count (run 055).
   * - RC-5
     - If the thread count does not change the placement, a second build
       repeats the first and never touches the spread; one more sample of
       a 60 ps spread shows nothing about its cause.
     - Low
     - Two builds with identical settings are shown identical, and the
       delivered flow is built with two further placer seeds; each build's
       coupled figures are listed against the delivered build's.
     - Runs 054 and 056 (identical builds), 057 and 058 (seeds 2 and 3),
       record 017, section 5.

Register handshake and credit counter
=====================================

Three faults at the ports were shown after release 1.4, each with a failing
case worked through the RTL of every revision. They are mended in the RTL
that all four layouts carry (specification, sections 5.3 and 6.4) and are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P-1
     - A write's address phase comes one ``hclk`` edge before a core reset
       of two ``clk`` edges. The ``hclk`` side raises the request at the
       next edge, since its synchronized core reset is still low. The core
       leaves reset before its request synchronizer shows the request, goes
       idle and performs the write, and the ``hclk`` side then sees the
       reset and answers ERROR. ``BAND_BASE`` reads back the value written,
       and a ``CTRL`` write of 0x5 in revision B1 leaves ``HALT`` set. Row
       S-6 had closed this class.
     - High
     - The core side holds its start state for six ``clk`` cycles after
       every reset and performs no request seen in that time: one still
       raised after 15 cycles is refused, one that falls is dropped
       (section 6.4, rules 6 and 8).
     - ``ahb_regs`` unit test: ``case_write_across_core_reset``,
       ``case_write_behind_read``, ``case_first_after_core_reset`` and the
       register shadow over every case. Handshake model.
   * - P-2
     - A consumer of 16 beats holds 16 credits, and a buy sweeps 64 levels
       of one order each. A stray ``fill_credit`` pulse in cycle 3 to 6,
       before the first beat, is accepted, because the pulse was compared
       with the counter from which each step took its credit five cycles
       before its beat. 17 beats reach the consumer.
     - High
     - A pulse is judged by a second counter, ``FILL_CREDITS`` less the
       beats sent and not returned (section 5.3, rule 3).
     - ``credit_pulse`` test, a pulse in each of cycles 1 to 6, in CI.
   * - P-3
     - ``hresetn`` falls inside the setup and hold window of the edge that
       raises a request. It was part of the held registers' load enable and
       of the request's set term, so each of the 43 held flip-flops could
       load or keep its value while the request rose, and the core performed
       a write that mixed two requests. Row R2-4 had removed the reset from
       those registers but left ``hresetn`` in their enable.
     - High
     - ``hresetn`` is out of the load enable and of the set term, and its
       assertion is described as asynchronous in the constraints and the
       sign-off configuration (section 6.3).
     - Handshake model, with the reset at the raising edge and each held
       register loading or keeping its value. The held-request monitor of
       the ``ahb_regs`` unit test.

Revision B1 on the mended base
==============================

The change of plan in specification, section 12.7, which puts revision
B1's gates on new cells instead of spares, follows from the failing cases
that the layouts of record 019 showed. It had no review of its own. The
cases and their disposition are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1-1
     - On the database of release 1.5, the change logic on the reachable
       spares routes clean but misses setup at SS by 425.8 ps at
       ``status_quantity_q[2]``: an ``AND3x1`` of revision B drives 38.6 fF
       of new loads, and four x1 spares up to 58 um away follow in series.
     - High
     - The gates become new cells at their places (section 12.7). The
       targets of a fix in metal alone are then missed and listed, with
       their figures, in ``signoff/pending``.
     - Runs 075 and 077, sign-off of revision B1, record 019.
   * - B1-2
     - New cells legalized under held wiring of revision B leave 17 pins
       without access in a routing session that holds every other wire, so
       the stage cannot keep unchanged nets as they are.
     - Medium
     - None in this release. The router routes the changed nets with the
       rest regular, which moves 871 nets and 17 clock nets (``clk`` up to
       1.160 ps later at SS).
     - Run 078, ``make clock-arrivals``, record 019.
