.. ============================================================================
.. integration.rst : chip integration of the sweep engine
.. ============================================================================

====================================
Sweep engine integration notes
====================================

1. Block
========

The sweep engine ``mfe`` is one hardened block of standard cells and 18 SRAM
macros, placed once for each symbol group. Its outline is fixed at
247.86 x 165.24 um, a 1.5:1 rectangle (Sweep engine specification, section
7.1). Revisions A, B and B1 have the same outline and pins, so one floorplan
slot serves all three, and each revision comes with its own set of views
(section 10). Ports, registers and the behaviour at the ports are given in
the Sweep engine interface specification, and the architecture and budgets
in the Sweep engine specification.

The hand-off views and the figures of this document come from the
delivered databases: revision A of run 065, revision B of run 072,
revision B1 of run 077 and the 950 MHz grade of run 071, rebuilt from their
scripts. The views were written by ``make handoff`` in run 083, the scan
chains and crosstalk estimates come from run 084, and the static drop and
power from the sign-off of runs 085 to 087. A table or sentence that
names an earlier run describes an earlier database. SRAM figures rest on
the kit's typical-only abstract views and are estimates.

2. Clocks
=========

The chip must provide the clocks of the following table.

=========  ===========  ==========  =============================================
Clock      Functional   Scan shift  Source
=========  ===========  ==========  =============================================
``clk``    850 MHz      100 MHz     Core clock, also used by the sequencer, fill
                                    consumer and level-update publisher
``hclk``   400 MHz      100 MHz     AHB-Lite fabric clock, asynchronous to ``clk``
=========  ===========  ==========  =============================================

Each clock pin feeds the block's own tree, which balances the registers and
the memories. The arrival at the registers after an edge at the clock pin is
given in the following table, in ps. The mean is taken midway between the
early and late arrival at each register, as the port budgets of section 4
count it. The earliest and latest arrivals carry the 5% derates of the SDC.
They come from ``make handoff`` (run 083), with an ideal edge at the clock
pin, as the timing models are written. Revision B's tree is revision A's,
and its figures differ by the loads and wiring that its ECO adds.

========  ========  ======  ======  ========  ======
Revision  Clock     Corner  Mean    Earliest  Latest
========  ========  ======  ======  ========  ======
A         ``clk``   SS      262.1   234.1     312.2
A         ``clk``   TT      200.2   179.4     235.4
A         ``clk``   FF      165.4   147.7     191.4
A         ``hclk``  SS      60.6    54.7      68.8
A         ``hclk``  TT      46.2    41.7      52.1
A         ``hclk``  FF      38.1    34.3      42.8
B         ``clk``   SS      263.0   234.9     313.3
B         ``clk``   TT      201.1   179.4     236.5
B         ``clk``   FF      166.2   147.7     192.5
B         ``hclk``  SS      60.7    54.7      68.8
B         ``hclk``  TT      46.2    41.7      52.1
B         ``hclk``  FF      38.1    34.4      42.8
B1        ``clk``   SS      263.0   234.9     313.3
B1        ``clk``   TT      201.1   179.4     236.5
B1        ``clk``   FF      166.2   147.7     192.5
B1        ``hclk``  SS      60.7    54.7      68.9
B1        ``hclk``  TT      46.2    41.7      52.2
B1        ``hclk``  FF      38.1    34.4      42.8
========  ========  ======  ======  ========  ======

Revision B1's tree is revision B's with the ``CTRL.HALT`` flip-flop on
``clknet_leaf_54_clk``, and its means equal revision B's. The router moved
17 clock nets near the new wires, and ``make clock-arrivals`` compares the
arrival at every sink with revision B (run 077): ``clk`` arrives at most
1.160 ps later at SS (0.044 ps on average, 170 sinks above 0.5 ps) and
0.843 ps at FF, and ``hclk`` at most 0.075 ps and 0.046 ps later. A chip
balanced to revision B's views should time revision B1 from its own views.

The same figures stand in ``clock_latency.txt`` beside each revision's views,
and the timing models carry the tree as clock-tree path arcs against the
transition at the clock pin. The chip should balance each clock pin so that
the block's registers are clocked together with the chip's registers that
talk to them. A chip tree balanced to a latency other than the routed
block's shows up as hold or setup loss at the ports.

3. Resets
=========

``rst_n`` is the core reset, active low. It may fall at any time. The block
synchronizes both edges to ``clk``, so the core enters reset on the third
rising edge of ``clk`` after ``rst_n`` falls and leaves it on the third
rising edge after ``rst_n`` rises. ``ord_ready``, ``fill_valid`` and
``md_valid`` are low from the edge at which the core enters reset until it
leaves it. ``clk`` must run while ``rst_n`` is low, and a reset pulse must
span at least two rising edges of ``clk``. The fill consumer must be reset
with ``rst_n`` (section 6).

``hresetn`` is the AHB-Lite reset. The fabric may assert it at any time and
must release it synchronously to ``hclk``, as AHB-Lite requires, because the
block uses it without a synchronizer. Only its release is timed: the
constraints cut every path from its fall. ``hclk`` must run while ``hresetn`` is low. While it is low,
``hreadyout`` is high and ``hresp`` is OKAY, and these two outputs follow
``hresetn`` through logic (section 10.2).

The two resets are independent, and either may be applied alone. In scan
shift mode ``test_mode`` takes the core reset synchronizer out of the path of
``rst_n``, so the tester controls the core reset directly. The behaviour in
each case is given in the Sweep engine interface specification, section 8.

4. Port timing
==============

Each interface has a share of the clock period outside the block. The share
is counted from the clock edge at the block's registers, which comes the
mean latency of section 2 after the edge at the clock pin. The hand-off SDC
states this with a reference register for each clock (``-reference_pin``),
the register of the routed tree nearest the mean at all three corners. The
chip's paths must fit the shares in the following table, in both directions.
Loads are those that the block was closed with.

=============  ===================================================  ========  ==========  ===========
Interface      Ports                                                Clock     Chip share  Output load
=============  ===================================================  ========  ==========  ===========
Orders         ``ord_valid``, ``ord_data``, ``ord_ready``           ``clk``   470 ps      5 fF
Fills          ``fill_valid``, ``fill_data``, ``fill_credit``       ``clk``   590 ps      10 fF
Level updates  ``md_valid``, ``md_data``, ``md_ready``              ``clk``   640 ps      10 fF
AHB-Lite       ``hresetn``, ``hsel`` to ``hresp``                   ``hclk``  1,125 ps    10 fF
Reset, test    ``rst_n``, ``test_mode``, ``scan_en``,               ``clk``   470 ps      5 fF
               ``scan_in[14:0]``, ``scan_out[14:0]``
Test           ``scan_in[15]``, ``scan_out[15]``                    ``hclk``  470 ps      5 fF
Scan shift     every port                                           both      4.0 ns      10 fF
=============  ===================================================  ========  ==========  ===========

The block is modelled with a minimum external delay of zero, so the chip
must meet hold on the chip side of each port. The eight reserved bits of the
level update (``md_data[39]`` and ``md_data[63:57]``) are driven low from a
tie cell and carry no timing.

5. Pins and routing
===================

Orders, AHB-Lite, ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and
``scan_in`` are on the west edge. Fills, level updates and ``scan_out`` are on
the east edge. Signal pins are on M4 and M6.

The use of each layer over the block is given in the following table.

=========  ==================================================================
Layer      Use inside the block
=========  ==================================================================
M1 to M6   Signals, clock and supply, obstructed to the chip
M7         Signals and supply via stacks, obstructed except on the reserved
           tracks
M8         Supply straps, obstructed to the chip
M9         Supply pins ``VDD`` and ``VSS`` (section 7)
=========  ==================================================================

Every third M7 track, at x = 0.016 + 0.192 k um from the block's origin for
k = 0 to 1290, is reserved for the chip's order spine, which crosses the
block on M7. These 1,291 tracks are free of all shapes inside the block, and
the abstract's M7 obstruction leaves a gap one wire wide (32 nm) centred on
each of them.

6. Fill consumer and level updates
==================================

The fill bus has no ready signal. The engine sends a beat only while it holds
a credit, and the consumer returns one credit with a one-cycle pulse on
``fill_credit`` for each beat that it drains. ``FILL_CREDITS`` must equal the
consumer's depth in beats, and the consumer and the credit counter must be
reset together by ``rst_n``. A consumer of 9 beats or more lets the engine
send a beat in every cycle.

A core reset loads ``FILL_CREDITS`` with 16. A consumer of fewer than 16 beats
therefore needs ``FILL_CREDITS`` written after every core reset before the
sequencer sends orders. A consumer of more than 16 beats is safe with the
reset value but uses only 16 of its beats until the register is written.

The level-update link is an ordinary valid/ready link. While ``md_ready`` is
low the engine buffers 16 updates and then stops taking orders, so no update
is lost.

7. Power
========

7.1 Supply pins and feed
------------------------

The supply pins are straps on M9, which run north to south over the core
height (y = 2.151 to 163.089 um). They are listed in the following table.

======  ======================================  ==========  ===========
Rail    Straps, x of the left edge              Width       Count
======  ======================================  ==========  ===========
VDD     13.36 + 16 k um, k = 0 to 14            1.6 um      15
VSS     5.36 + 16 k um, k = 0 to 14             1.6 um      15
======  ======================================  ==========  ===========

The block's static IR drop was found with each M9 strap held at the supply
over its whole length, as sign-off feeds a block at its pins on their top
layer. The chip must feed every strap along its length in the same way. A
feed at the strap ends or at a few points puts more of the block's own grid
in the path, and the block's figure below no longer holds.

7.2 Static IR drop
------------------

The specification allows 3% of the 0.70 V supply (21 mV) on each rail, from
the chip's supply to the cells. The drops of the chip grid and of the block
add, and the chip's share is what the block leaves of the limit. The shares
are given in the following table, from sign-off of revision A in run 085 at
the typical corner with the testbench workload (76.4 mW in all).

======  ===================  =====================
Rail    Block drop, run 085  Left to the chip grid
======  ===================  =====================
VDD     12.0 mV (1.71%)      9.0 mV (1.29%)
VSS     11.4 mV (1.62%)      9.6 mV (1.38%)
======  ===================  =====================

Sign-off of revision B in run 086 gave the same drops to 0.1 mV (12.0 mV,
1.71%, on VDD and 11.4 mV, 1.63%, on VSS). The chip grid must hold its drop
to every point of the block's M9 pins within these shares.

7.3 Macro power
---------------

The power of each SRAM instance at the testbench workload is given in the
following table, in mW, from sign-off's power report of revision A in run
085 (typical corner, 0.70 V, ``clk`` at 1.176 ns). The SRAM views are
typical-only abstracts, so every figure of the table is an estimate.

=======================================  ==================  ========  =========  =======  =====
Instance                                 Macro               Internal  Switching  Leakage  Total
=======================================  ==================  ========  =========  =======  =====
``g_bank[0].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.290     0.004      0.129    2.423
``g_bank[1].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.289     0.002      0.129    2.421
``g_bank[2].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.289     0.003      0.129    2.421
``g_bank[3].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.289     0.003      0.129    2.421
``g_bank[4].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.289     0.003      0.129    2.420
``g_bank[5].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.289     0.003      0.129    2.421
``g_bank[6].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.289     0.002      0.129    2.420
``g_bank[7].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.289     0.002      0.129    2.420
``g_bank[8].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.289     0.002      0.129    2.420
``g_bank[9].u_bank_port.u_sram.u_ram``   ``fakeram_256x64``  2.289     0.002      0.129    2.420
``g_bank[10].u_bank_port.u_sram.u_ram``  ``fakeram_256x64``  2.289     0.002      0.129    2.420
``g_bank[11].u_bank_port.u_sram.u_ram``  ``fakeram_256x64``  2.289     0.002      0.129    2.419
``g_bank[12].u_bank_port.u_sram.u_ram``  ``fakeram_256x64``  2.289     0.002      0.129    2.420
``g_bank[13].u_bank_port.u_sram.u_ram``  ``fakeram_256x64``  2.289     0.002      0.129    2.420
``g_bank[14].u_bank_port.u_sram.u_ram``  ``fakeram_256x64``  2.289     0.002      0.129    2.419
``g_bank[15].u_bank_port.u_sram.u_ram``  ``fakeram_256x64``  2.289     0.002      0.129    2.419
``u_directory.u_ask_sram.u_ram``         ``fakeram7_64x28``  2.291     0.001      0.129    2.421
``u_directory.u_bid_sram.u_ram``         ``fakeram7_64x28``  2.291     0.003      0.129    2.423
=======================================  ==================  ========  =========  =======  =====

These are the figures of the macros' Liberty views alone, 43.6 mW for the 18
instances. For its power figure and the IR analysis, sign-off adds the
specification's 1.5 mW to each bank and 0.4 mW to each directory, which
gives the 68.4 mW of macro power in run 085.

8. Scan and test
================

In scan shift mode ``test_mode`` and ``scan_en`` are both high and both
clocks run at 100 MHz. In functional mode both must be held low. The block
has 16 scan chains, cut along each clock tree once the tree is built, so that
a shift path launches and captures on one leaf or on neighbouring leaves. The
chains are given in the following table, with their lengths and the inversion
between ``scan_in`` and ``scan_out``, from the scan shift check of the
delivered netlists (run 084).

==========================  ========  ===================  ===================  ===================
Chains                      Clock     Revision A           Revision B           Revision B1
==========================  ========  ===================  ===================  ===================
0                           ``clk``   876, inverted        876, inverted        876, inverted
2                           ``clk``   876, not inverted    879, inverted        879, inverted
3                           ``clk``   876, not inverted    876, not inverted    877, inverted
4, 9                        ``clk``   877, inverted        877, inverted        877, inverted
14                          ``clk``   877, not inverted    877, not inverted    877, not inverted
1, 5 to 8, 10 to 13         ``clk``   876, not inverted    876, not inverted    876, not inverted
15                          ``hclk``  96, not inverted     96, not inverted     96, not inverted
==========================  ========  ===================  ===================  ===================

Revision B's three new flip-flops follow ``u_regs.cfg_enable`` and
``u_sequencer.stp_q`` in chain 2 (section 9), which adds three flip-flops
and one inversion there. In revision B1 the ``CTRL.HALT`` flip-flop
``eco_b1_cell_1``, on the clock leaf ``clknet_leaf_54_clk``, follows
``u_regs.credit_load`` in chain 3 and adds one flip-flop and one inversion.
The scan shift check passes through all 16 chains of each revision (13,239,
13,242 and 13,243 flip-flops).

``scan_in[15:0]`` are on the west edge and ``scan_out[15:0]`` on the east
edge. In functional mode each ``scan_out`` follows the last flip-flop of its
chain and carries no defined value.

9. Revisions B and B1
=====================

Revision B adds one control bit to the ``CTRL`` register, which selects the
self-trade rule, and revision B1 a second, which halts trading. The
register's bits are given in the following table.

=====  ============  ==========  =====  =============================================
Bit    Name          Revision    Reset  Function
=====  ============  ==========  =====  =============================================
0      ``ENABLE``    all         1      Orders are taken while set
1      ``STP_RULE``  A           0      Reserved, reads zero
1      ``STP_RULE``  B, B1       0      0 selects rule A, the behaviour of revision
                                        A. 1 selects rule B, under which a resting
                                        order of the aggressor's owner is cancelled
                                        only when both orders carry the opt-in flag
2      ``HALT``      A, B        0      Reserved, reads zero
2      ``HALT``      B1          0      1 rejects every NEW that crosses the
                                        opposite best level with status code 13,
                                        ``REJ_HALTED``, quantity 0
=====  ============  ==========  =====  =============================================

The core reset clears ``STP_RULE``, so a revision B block leaves reset with
rule A and behaves as revision A until software sets the bit. ``hresetn``
does not change it. The rule is sampled when the engine takes an order, and
the order keeps that rule to its end, so a write during a sweep changes
nothing for the order in flight. A write changes the rule at one point of the
order stream: orders whose status record was sent before the write's address
phase keep the old rule, and orders transferred after its OKAY take the new
one. A write of ``CTRL`` sets ``ENABLE`` and ``STP_RULE`` together, so
software must give both their intended values. The rule is defined in the
Sweep engine interface specification, section 4.3.

Orders are taken within four cycles after a core reset, under rule A. Where
rule B must apply from the first order after a core reset, the order source
must be held until software has written ``CTRL`` and seen its OKAY. All
revisions return the same ID. With ``ENABLE`` clear and ``STATUS.IDLE`` set,
a write of 0x00000006 to ``CTRL`` reads back as 0 in revision A, 2 in
revision B and 6 in revision B1; software then writes the value it wants.

In revision B1, a halted NEW gives no fill, changes no book state, sends no
level update and counts in ``CNT_REJECTS``. It needs no update entry, so it
is taken while the update buffer is full. A NEW that does not cross and every
CANCEL are handled as in revision B, so a halted book can still be filled
with resting orders and emptied by cancels. ``HALT`` is sampled with the rule
when an order is taken, and the core reset clears it, so a block leaves reset
trading; where it must come out of reset halted, the order source must be
held until software has set the bit.

The ports, pins, outline and clock tree cells do not change, so the chip
needs no change of floorplan, routing or constraints between the three
revisions. Revision B1 of release 1.6 adds 62 cells to revision B on free
sites and moves none, and the router changes the wiring of 871 nets, 17
clock nets among them, so its clock arrivals differ from revision B's by up
to 1.2 ps (section 2).

10. Hand-off views
==================

10.1 Files
----------

``make handoff`` writes the views of the three revisions and reads each of
them back. Revision A's come from the layout flow's routed database and go to
``build/handoff/revA/``. Revision B's come from the ECO's routed database and
go to ``build/handoff/revB/``. Revision B1's come from the routed database of
its ECO stage and go to ``build/handoff/revB1/``. The read-back holds
revisions B and B1 to the pins and outline of revision A. Each folder holds
the files of the following table.

=========================  =====================================================
File                       Content
=========================  =====================================================
``mfe.gds``                Routed layout merged with the kit's cell layouts.
                           The SRAMs are empty cells, as the kit ships no
                           layout of them
``mfe.lef``                Abstract with the signal pins on M4 and M6, the
                           supply pins on M9 and the obstructions of section 5
``mfe_SS.lib``,            Timing models of the functional mode, one corner a
``mfe_TT.lib``,            session, from constraints without the driving cell
``mfe_FF.lib``             of the ports, corrected for the arcs that the model
                           writer leaves out (section 10.2)
``mfe.v``                  Verilog netlist after routing, with scan chains
``mfe_SS.spef``,           Parasitics of the routed layout for each corner
``mfe_TT.spef``,           (section 10.3)
``mfe_FF.spef``
``mfe_func.sdc``,          Constraints of the two modes, with every value
``mfe_shift.sdc``          resolved for the revision's routed tree
``clock_latency.txt``      Clock arrival at the registers (section 2)
``model_compare.rpt``      Timing models against flat timing (section 10.2)
``written/``               The models as the writer left them, before the
                           correction
``compare/``               Port arcs of each view of the comparison, and the
                           corrections of each corner (``correction_SS.txt``,
                           ``correction_TT.txt``, ``correction_FF.txt``)
=========================  =====================================================

10.2 Timing models
------------------

The models hold the block's side of each port at one corner. What they hold
is given in the following table, for revision A.

============================================  ================================================
Item                                          In the models
============================================  ================================================
147 inputs on ``clk``, 53 on ``hclk``         Setup and hold against the clock pin
857 outputs on ``clk``, 35 on ``hclk``        Clock to output
``hresetn``                                   Setup and hold against ``hclk`` on both edges
``hreadyout``, ``hresp``                      Also a path from ``hresetn`` through logic
``clk``, ``hclk``                             Tree latency, minimum period and pulse width
``md_data[39]``, ``md_data[63:57]``           Constant 0, described as tie outputs
                                              (``function : "0"``), with no arc
``test_mode``, ``scan_en``                    No arc, held low in the functional mode
``htrans[0]``                                 No arc, not read by the block
============================================  ================================================

The models leave out four things, which the chip must apply itself.

* The chip shares of section 4. They stand in the hand-off SDC.
* The exceptions between ``clk`` and ``hclk``. Every crossing inside the
  block is bounded by one period of the receiving clock without the clock
  trees (``set_max_delay -ignore_clock_latency``, 1,176 ps to ``clk`` and
  2,500 ps to ``hclk``), and has no hold check (``set_false_path -hold``).
  No port path of the models crosses between the clocks, so chip timing on
  the models needs no exception for the block. Flat timing with the netlist
  and SPEF must apply the exceptions of the hand-off SDC between the chip
  clocks that feed ``clk`` and ``hclk``.
* Scan shift mode. The models are of the functional mode. Shift timing at
  the chip uses the netlist, the SPEF and ``mfe_shift.sdc``.
* The cut of a falling ``hresetn`` (section 3). The model writer drops every
  arc of a port that is cut on one edge alone, which would leave the release
  untimed, so the models are written with both edges timed. The chip cuts
  the fall on the net that drives ``hresetn``, as the hand-off SDC does at
  the port.

The setup and hold arcs carry the derates of the hand-off SDC, with which
the block was signed off. The clock-to-output arcs and the arcs from
``hresetn`` are written without derates and take those of chip timing, like
the arcs of any cell.

The model writer leaves out two kinds of arcs of the kit's Liberty, which
flat timing of the netlist follows.

* Arcs from one output of a cell to another. The full adder ``FAx1`` and the
  half adder ``HAxp5`` have arcs from ``CON`` to ``SN`` under ``when``
  conditions, so OpenSTA times a path from an input through ``CON`` on to
  ``SN``. Each revision holds 2,382 full adders and no half adder.
* Arcs whose input is held by case analysis, alone or with other inputs of
  the cell, 2,142 in each revision, 1,526 of them at the tied inputs of
  spare cells. OpenSTA passes the slew of such an arc on to the output of
  the gate.

Chip timing of the hand-off netlist sees both kinds. A plain OpenSTA session
that reads the kit's SS Liberty, ``mfe.v``, ``mfe_SS.spef`` and
``mfe_func.sdc`` of revision A as delivered, with no arc disabled, reports
the late arrival of a rising ``fill_valid[2]`` from ``clk`` as 594.80 ps.
The same session with the writer's arcs disabled reports 590.96 ps, as the
model as written does (591.21 ps). ``make handoff`` runs this session for
each revision at SS and FF (``flow/handoff_chip_view.tcl``, reports
``chip_view_SS.rpt`` and ``chip_view_FF.rpt`` beside the views); the figures
here are those of run 083. The difference arises at ``_073421_``
(``OAI21x1``), whose output takes the slew of the arc from its held input,
29.9 ps, in place of the 18.5 ps of its own path, and the next gate is 3.5
ps slower for it.

The setup of a rising ``fill_credit`` against ``clk`` runs through four
inverters at the port, ``_072558_`` (``NAND2x2``) and a chain of full
adders from ``_077041_`` to ``_077045_``, then through ``remap22360``
(``OAI21x1``) and an inverter to the ``D`` pin of
``u_fill_out.port_credit_q[4]$_DFF_P_``. The first adder of the chain is
passed from ``A`` through ``CON`` to ``SN``. In revision A at SS flat timing
gives 115.09 ps. With ``CON`` to ``SN`` disabled on every ``FAx1`` it gives
107.47 ps, as the model as written does (107.28 ps), since the path then
passes that adder from ``A`` to ``SN`` directly, 7.6 ps earlier. Both views
read the first point of the setup table, with no slew at the input and
clock pins, so neither interpolation nor slew enters. The arc in each view
is given in the following table, in ps.

========  ======  ===========  =============  ================  ===============
Revision  Corner  Flat timing  Writer's view  Model as written  Corrected model
========  ======  ===========  =============  ================  ===============
A         SS      115.09       107.47         107.28            114.90
A         FF      58.65        54.60          54.65             58.69
B         SS      114.22       106.60         106.40            114.02
B         FF      57.77        53.72          53.77             57.81
B1        SS      113.94       106.32         106.13            113.75
B1        FF      57.62        53.58          53.63             57.67
========  ======  ===========  =============  ================  ===============

Each model is therefore corrected after the writer. Flat timing of the
hand-off netlist and SPEF is run twice at each corner (SS, TT and FF): in
the chip's view, with no arc disabled, and in the writer's view, with the
arcs from one cell output to another and the held arcs disabled. The
difference of the two views on a port arc is added to the whole table of
that arc in the written model. This covers the setup and hold constraints
and the clock-to-output and input-to-output delays, whose early values
stand in the groups with an ``sdf_cond``. A difference is added only where
it makes the arc more pessimistic (a later late delay, an earlier early
delay, a larger setup or hold) and where it reaches 0.005 ps, half of the
model's last digit. The correction therefore never makes an arc of the
model less pessimistic than the writer wrote it. Each difference is
measured at the conditions of the comparison below (no slew at the input
and clock pins, the hand-off loads) and moves every point of its table by
the same amount. The corrected model keeps the name ``mfe_CORNER.lib``, and
a comment at its head and beside each moved table gives the reason.

The corrections of each corner are given in the following table, from run
083. The other corrected arcs are the late clock-to-output arcs of
``fill_valid`` (16 rising, up to +4.01 ps at SS, and 16 falling, up to
+1.36 ps) and of ``md_valid`` (up to +4.01 ps rising and +1.36 ps
falling), which pass a held arc, and in revisions B and B1 at SS the late
clock-to-output of a falling ``ord_ready`` (+1.37 ps). No early arc needs
a correction.

========  ======  ==============  ===========  ==================================
Revision  Corner  Arcs corrected  Largest, ps  Clock to rising ``fill_valid``, ps
========  ======  ==============  ===========  ==================================
A         SS      35              +7.62        +3.84
A         TT      35              +5.22        +2.16
A         FF      35              +4.04        +1.46
B         SS      36              +7.62        +4.01
B         TT      35              +5.22        +2.23
B         FF      35              +4.04        +1.49
B1        SS      36              +7.62        +4.01
B1        TT      35              +5.22        +2.23
B1        FF      35              +4.04        +1.50
========  ======  ==============  ===========  ==================================

The largest correction of every corner is that of the setup of a rising
``fill_credit``.

``make handoff-compare``, which ``make handoff`` also runs, checks the SS and
FF models of each revision. It times every port arc of the model, placed in
a top with the block's ports, and the same arc of the hand-off netlist with
the hand-off SPEF of the corner. All sessions run in plain OpenSTA with the
clocks, case analysis, derates and loads of the hand-off SDC. Each arc
starts from a zero delay at its port, and no session has a slew at the
input or clock pins. Two comparisons are made at each corner. The
corrected models are compared with flat timing in the chip's view, and the
models as written with the writer's view, which shows that the two kinds of
arcs above are all that the writer leaves out. An arc beyond the tolerance
in either comparison fails, and so do an arc that only one view holds and a
session that does not run. The report is ``model_compare.rpt`` beside each
revision's views.

The tolerance is 3.5 ps on every arc. Both views see the same boundary
conditions, so no slew or load difference between them enters, and what
remains is the error of the model itself. Interpolation of a delay table
between the load points around the hand-off loads adds up to 1.6 ps at SS
and 0.8 ps at FF, as estimated from the curvature of the tables. The model
writer's characterization of each table point adds up to 1.7 ps, as seen on
setup arcs that lie exactly on a point. The tolerance is the sum of the two
at SS, rounded up.

The results of the hand-off comparison are given in the following table,
from run 083. Each corner compares 4,376 arcs (400 setup, 400 hold, 3,568
clock-to-output and 8 from ``hresetn`` through logic). The figures are the
largest difference of each kind between the corrected models and flat
timing in the chip's view, model minus flat, in ps.

========  ======  =====  =====  ===============  ===========  ======
Revision  Corner  Setup  Hold   Clock to output  ``hresetn``  Result
========  ======  =====  =====  ===============  ===========  ======
A         SS      +3.06  -0.22  -2.86            +0.09        pass
A         FF      +1.84  -0.18  -1.05            +0.10        pass
B         SS      +3.06  -0.22  -2.91            +0.09        pass
B         FF      +1.84  -0.19  -1.08            +0.10        pass
B1        SS      +3.06  -0.22  -2.94            +0.09        pass
B1        FF      +1.84  -0.19  -1.08            +0.10        pass
========  ======  =====  =====  ===============  ===========  ======

Every arc of the three revisions is within the tolerance in both
comparisons. The models as written against the writer's view give the same
largest differences to 0.1 ps. The largest setup difference is that of an
AHB-Lite address or size bit (``haddr[1]``, ``haddr[0]``, ``hsize[0]``).
The largest hold difference is that of ``ord_data[64]`` at SS and of
``scan_in[0]`` at FF. The largest clock-to-output difference is the late
arc from ``clk`` to a falling ``md_valid`` at SS and to a falling
``fill_valid`` at FF, on which the models are early. These differences are
the writer's own and go either way. Against flat timing, the corrected
models give clock-to-output arcs up to 2.94 ps early, holds up to 0.22 ps
smaller and setups up to 0.20 ps smaller, all within the tolerance.

Before the correction, the written models fail the comparison with the
chip's view in every revision. They fail on the setup of a rising
``fill_credit`` at both corners (107.28 ps against 115.09 ps at SS in
revision A, and 54.65 ps against 58.65 ps at FF), and at SS on the late
clock-to-output arcs of ``md_valid`` (up to 4.36 ps early) and of 32
``fill_valid`` arcs (up to 3.90 ps early).

10.3 Parasitics
---------------

ASAP7 has one set of extraction rules, with no minimum or maximum RC. The
three SPEF files are therefore copies of one extraction, the same for the
slow, typical and fast corner, as in sign-off. The corners differ in their
Liberty only, and no RC spread between them is modelled. Couplings are
written as capacitance to ground, as sign-off times them.

10.4 Constraints
----------------

The hand-off SDC stands alone. It sources no file, and each port budget
names its reference register (section 4), chosen on the routed tree of that
revision. It holds the clocks, case analysis, derates, loads, port delays and
the exceptions of section 10.2, and no driving cell, because the chip drives
the ports with its own cells. It reads in plain OpenSTA with the hand-off
netlist and the kit's Liberty without a warning. Every port other than the
clocks has a delay in both modes, and in the functional mode no endpoint is
unconstrained.

In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held high, so the registers behind the gates, and the outputs
that they drive, are untimed in a plain OpenSTA session. Sign-off times
them.

11. Crosstalk
=============

The block is signed off without coupling between wires, and no limit of its
specification asks for crosstalk margin outside the 950 MHz grade. The
router's coupling model gives the exposure of the delivered databases in
the following table (``make crosstalk``, router's extraction, run 084). The
figures are estimates, not sign-off results.

========  ================  ======================  ======================
Revision  Check             Without coupling        With coupling
========  ================  ======================  ======================
A         Setup, SS         +78.2 ps, 0 failing     -104.0 ps, 186 failing
A         Hold, FF          +8.1 ps, 0 failing      -37.0 ps, 368 failing
B         Setup, SS         +78.2 ps, 0 failing     -108.1 ps, 206 failing
B         Hold, FF          +8.1 ps, 0 failing      -37.5 ps, 383 failing
B1        Setup, SS         +59.5 ps, 0 failing     -322.0 ps, 282 failing
B1        Hold, FF          +8.1 ps, 0 failing      -37.5 ps, 381 failing
========  ================  ======================  ======================

Every victim is a data net, none a clock net (``crosstalk_sort.rpt`` beside
each report). In revision A the setup failures lie on register and memory
inputs, the worst at the address of a directory SRAM, and two at output
ports (``ord_ready``, -71.8 ps). Of the hold failures at FF, 174 are paths
from ports into registers (up to -37.0 ps, into a scan input) and 173 paths
between registers. Revision
B1's worst setup endpoint is ``u_sequencer.status_quantity_q[4]``, reached
through the new nets of the quantity paths, which run long on M2 to M5 from
x1 and x2 gates. A chip sign-off that times crosstalk should time the block
from its SPEF together with the chip's wires over it, and can expect
revision B1's halt logic to need attention first.

12. Spare cells
===============

The base holds 676 spare cells in thirteen islands for changes in metal
alone (Sweep engine specification, section 7.7). Every input of a spare is
tied low by a ``TIELOx1`` of its island, on nets named ``spare_ISLAND_low_N``,
and the instances are named ``spare_ISLAND_N``. The gates are dont_touch.
The spare flip-flops (``SDFHx1``) have their clock tied low and stand outside
the scan chains and the clock tree. Revision B1 of release 1.2 used 66 of
them; that of release 1.6 uses none, so all 676 are free. The spares of each
island, and those that release 1.2's revision B1 left free, are given in the
following table.

===========  ===========================  ======  ===========  ==================
Island       Place (um)                   Cells   Used by B1   Free after B1
===========  ===========================  ======  ===========  ==================
registers    (43.7, 78.4), west edge      58      21           37
sequencer    (129.6, 76.1)                114     28           86
walker       (220.0, 54.1)                80      5            75
datapath     (137.6, 80.8)                60      12           48
east         (228.1, 85.9), east edge     60      0            60
channel 0-7  centre of each bank-port     38      0            38 each
             channel, y = 23.2 and 142.1
Total                                     676     66           610
===========  ===========================  ======  ===========  ==================

A unit of 18 gates holds three OA21x2, two each of INVx1, NAND2x1, NOR2x1,
AND2x2, OR2x2 and AOI21x1, and one each of OAI21x1, OAI22x1 and AOI22x1. The
registers island holds 3 units, the sequencer island 6, the walker island 4,
the datapath and east islands 3 each and each channel island 2. The
centre-band islands also hold 2 to 4 ``BUFx4``, and each island 2 to 4
flip-flops. The free spare flip-flops are the only registers of the
hand-off netlist without a clock, which a chip's timing checks should
expect. The hand-off read-back check allows an unclocked register only where
a tie cell holds its clock pin.

13. 950 MHz grade
=================

The 950 MHz grade ``mfe_950`` replaces the 850 MHz layout in place for a
chip whose fabric runs at 950 MHz (Sweep engine specification, section 13).
It has revision B1's function and is a new layout, so its views come from
``make handoff`` in ``build/handoff/mfe_950``, with the same files as the
other revisions (section 10.1).

13.1 What stays
---------------

The following are those of revision A, and the hand-off read-back check
holds the grade's abstract to revision A's outline and pins:

* outline (247.86 x 165.24 um), pins with their layers and shapes, and the
  blockages of the reserved M7 tracks
* macro places and orientations, and the power grid with its M8 and M9 pins
* the function, registers, resets and scan chains of revision B1
  (sections 3, 8 and 9), and the fill rate of 16 fills per cycle, 15.2 fills
  per ns at 1.052 ns
* the external delays of the ports, in absolute terms (section 13.3)
* the spare-cell islands of section 12, placed by the same rules

13.2 What differs
-----------------

The core clock is 1.052 ns; ``hclk`` and scan shift are unchanged. The grade
has its own clock tree, so its clock latencies differ from the 850 MHz
layout's and the chip balances its tree to them. They are given in the
following table, in ps, from ``clock_latency.txt`` of the grade's views
(run 083).

=======  ========  ======  ======  ========  ======
Layout   Clock     Corner  Mean    Earliest  Latest
=======  ========  ======  ======  ========  ======
Grade    ``clk``   SS      246.9   212.4     287.3
Grade    ``clk``   TT      188.6   163.7     219.8
Grade    ``clk``   FF      156.1   136.5     182.2
Grade    ``hclk``  SS      60.1    54.5      66.7
Grade    ``hclk``  TT      45.7    41.3      50.5
Grade    ``hclk``  FF      37.6    33.8      41.3
A        ``clk``   SS      262.1   234.1     312.2
A        ``hclk``  SS      60.6    54.7      68.8
=======  ========  ======  ======  ========  ======

The grade's ``clk`` tree arrives 15.2 ps earlier on average at SS than
revision A's, with the sixteen banks one level higher on the register tree
(specification, section 14.2), and its spread (74.9 ps) is a little
narrower than revision A's (78.1 ps).

The grade's timing models hold chip timing within 3.5 ps on all 4,376 port
arcs at SS (largest +3.11 ps) and FF (+1.85 ps), run 083. Its corrections
are larger than those of the 850 MHz layouts. The late clock-to-output arcs
of a rising ``md_valid`` and ``fill_valid`` are corrected by up to +8.72 ps
at SS, because the port reset register ``u_reset_sync.port_reset_q``
reaches them through ``_058083_`` (``AOI21x1``), whose inputs ``A1`` and
``B`` are held. OpenSTA passes the slew of the held inputs on to the
output (55.5 ps, against 28.2 ps of the path's own input), and the model
writer does not.

Every cell placement, the wiring and the parasitics are new, and the timing
models and the SPEF must be those of the grade. Power is given in section
13.4.

13.3 Port timing
----------------

The grade keeps the external delays of the 850 MHz grade, so that more of
each port's period is used inside the block. What the block holds is given
in the following table, from the specification's limits of the grade.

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
=============  ==================================  ========  ========  ================

In functional mode ``rst_n`` reaches only the first stage of the reset
synchronizer, as in the 850 MHz layouts (specification, section 13.8).

13.4 Power and crosstalk
------------------------

The grade's power on the testbench workload at 950 MHz, from its sign-off
(run 087, typical corner), is given against release 1.4's grade (run 060)
and revision A's at 850 MHz (run 085) in the following table, in mW. Macro
power rests on the abstract SRAM models and the specification's memory
power (1.68 mW per bank and 0.45 mW per directory at 950 MHz) and is an
estimate.

=======================  ==========  ===========  ===========
Item                     Revision A  Grade, 1.4   Grade
=======================  ==========  ===========  ===========
Total                    76.44       85.47        85.68
Macros                   68.37       76.21        76.21
Clock network            2.90        3.28         3.50
Registers                3.58        3.99         3.99
Combinational cells      1.60        1.90         1.98
Leakage                  2.42        2.44         2.44
SLVT share of cells      1.3%        1.7%         2.3%
=======================  ==========  ===========  ===========

The static drop on the unchanged grid is 1.87% on VDD (13.1 mV) and 1.77%
on VSS (12.4 mV), against 1.71% and 1.62% at 850 MHz, so the chip grid
keeps about 1.1% of the 3% per rail (section 7.2).

The router's coupled estimate of the delivered grade (``make
mfe-950-crosstalk``, run 084) reads +5.0 ps of setup at SS and +2.3 ps of
hold at FF. The ports keep +9.9 ps at the outputs (``md_data[33]``) and
+10.4 ps at the inputs. In release 1.4 a build with another placer seed
missed by 11.7 ps at the level-update ports (record 017, section 5), so a
chip that times crosstalk with its own wires over the block should look at
those ports first.
