.. ============================================================================
.. 001-first-synthesis.rst : first synthesis of the full design
.. ============================================================================

==============================================
Record 001: first synthesis of the full design
==============================================

1. Run
======

The full RTL of the sweep engine was synthesized as soon as every file of
``design.json`` elaborated, with ``WINDOW`` = 16. The RTL was the working tree
on top of commit 0604e92, before it was committed. Synthesis used the SS
libraries (LVT and SLVT), the functional constraints and 4 threads, and took
70 s.

::

    make synth

2. Size
=======

The size of the netlist is given in the following table. Standard cells
exclude the 18 SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Standard cells
     - 45,755
   * - Flip-flops among them
     - 9,602
   * - Buffers and tie cells among them
     - 238
   * - SLVT cells
     - 973 (2.1%)
   * - Standard cell area
     - 5,794.5 um2
   * - Macro area
     - 11,158.0 um2

``WINDOW`` is set in 12 to 16 to come nearest 48,000 standard cells. A
narrower window only removes cells, so ``WINDOW`` = 16 is the nearest, at
4.7% below the estimate. Two later runs on RTL edited in the meantime gave
45,455 and 45,909 cells.

3. Timing
=========

All figures of this section are estimates: no placement was made, and the SRAM
macros have a typical view only. The layout estimate of synthesis misses the
1,176 ps clock by 303 ps under ideal clocks, on the path from ``md_ready`` to
``u_regs.count_updates[31]`` (``tools/logs/001-first-synthesis.txt``).

The netlist was then timed without placement, after buffer repair, at SS with
ideal clocks and no wire load. The ten worst endpoints of ``clk`` are listed in
the following table. Levels count the cells between the start and the
endpoint.

.. list-table::
   :header-rows: 1
   :widths: 12 25 38 15 10

   * - Slack (ps)
     - Start
     - End
     - Unit
     - Levels
   * - -113.6
     - ``fill_credit``
     - ``count_credit_errors[31]``
     - ``u_regs``
     - 17
   * - -106.2
     - ``ord_data[16]``
     - ``entry_q[1][73]``
     - ``u_order_in``
     - 29
   * - -106.0
     - ``rst_n``
     - ``count_fills[22]``
     - ``u_regs``
     - 20
   * - -105.2
     - ``ord_data[16]``
     - ``entry_q[0][73]``
     - ``u_order_in``
     - 29
   * - -103.8
     - ``fill_credit``
     - ``count_credit_errors[30]``
     - ``u_regs``
     - 17
   * - -102.7
     - ``rst_n``
     - ``count_fills[30]``
     - ``u_regs``
     - 19
   * - -100.2
     - ``ord_data[16]``
     - ``entry_q[1][71]``
     - ``u_order_in``
     - 29
   * - -100.0
     - ``rst_n``
     - ``count_fills[23]``
     - ``u_regs``
     - 20
   * - -99.2
     - ``ord_data[16]``
     - ``entry_q[0][71]``
     - ``u_order_in``
     - 29
   * - -95.5
     - ``rst_n``
     - ``count_self_trades[23]``
     - ``u_regs``
     - 19

Every one of them starts at an input port. The intake computes
``price - BAND_BASE`` and the band check before its entry register, behind
470 ps of input budget, although the pipeline plan does both in the DEC cycle.
The 32-bit event counters of ``u_regs`` add events that arrive in the same
cycle from ``fill_credit`` and from the core. Registering the order word
before the subtraction, and the events before the counters, removes both
groups. The ``rst_n`` paths are false in functional mode (section 4).

The synthesis estimate, which models wires, shows further misses inside the
core. Its worst paths of each kind are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack (ps)
     - Start
     - End
   * - -63.8
     - ``rst_n``
     - ``fill_valid[15]``
   * - -46.5
     - ``u_md_out.read_ptr_q[2]``
     - ``md_data[46]``
   * - -37.8
     - ``u_writeback.wb_record_q[467]``
     - ``u_md_out.g_entry[0].word_q[55]``
   * - -32.3
     - ``u_window.rot_fillable[0]``
     - ``u_running_total.sum_total[252]``
   * - -16.6
     - ``ord_data[16]``
     - ``u_order_in.entry_q[1][71]``

``md_data`` leaves through the read multiplexer of the update FIFO, with
536 ps left after the output budget. Driving it from a register removes that
path.

4. Reset bypass
===============

In functional mode ``test_mode`` = 0 holds the bypass of the core reset
synchronizer off, so ``rst_n`` should reach only the first synchronizer stage.
In this run the bypass multiplexer was merged into the logic that reads
``rst``, and the timer could not cut ``rst_n`` by case analysis. It was then
timed with its 470 ps input budget through the reset tree to the reset
flip-flops and to the gated valid outputs.

Synthesis now keeps the net ``u_reset_sync.rst``, so the multiplexer stays a
cell of its own. That was not enough: because ``rst`` also feeds the
``core_rst`` synchronizer of the ``hclk`` domain, synthesis builds the
multiplexer without glitches, with a redundant term that case analysis cannot
cut. In a trial on a scratch copy of the RTL with ``core_rst`` tied low, the
multiplexer was built plainly and ``rst_n`` reached only
``u_reset_sync.stage_first``. ``core_rst`` must therefore come from a ``clk``
flip-flop, which is also the rule for a synchronizer input. The three builds
of one RTL snapshot are compared in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 14 34 18

   * - Build
     - Standard cells
     - Worst endpoint from ``rst_n``
     - Slack (ps)
   * - Multiplexer merged
     - 45,425
     - ``u_regs.count_self_trades[31]``
     - -131.4
   * - Net kept
     - 45,455
     - ``md_valid``
     - -122.6
   * - Net kept, ``core_rst`` tied low (trial)
     - not compared
     - ``u_reset_sync.stage_first``
     - +634.0

5. Not checked
==============

Hold was not timed. The netlist of this run was not proved equivalent to the
RTL. The first equivalence check ran on the placed netlist of a later
synthesis and passed. Synthesis warned that, from power-up, the gates can
hold an unknown value at the directory SRAM inputs where the RTL has a value,
because the registers that select it (``g_bank[0].u_bank_port.lane_valid_q``
and 75 more) have no reset. A four-state simulation of the netlist can show
this until those registers are first written.
