.. ============================================================================
.. 006-hold-at-cause.rst : hold cells of revision A by class and cause
.. ============================================================================

===================================================
Record 006: hold cells of revision A at their cause
===================================================

1. Starting point
=================

Run 008 signed off revision A with 10,230 hold cells in the routed netlist,
counted by ``scripts/hold_cells.py`` on ``build/pnr/final.v``. The script
follows each hold cell through the buffers and delay cells behind it to what
it feeds and counts it once, under the first class that applies: scan input,
memory input, other register input, port (an input port behind the cell, or
an output port in front of it), or logic. 5,858 of them fed scan inputs.

The chains were stitched by location after the first placement, before the
clock tree existed. A shift path therefore often ran between leaves that
share only the root of the tree. The hold report of such a path at FF shows
the cause::

    Startpoint: u_writeback.wb_record_q[385]$_DFF_P_
    Endpoint:   u_sequencer.insert_record[1]$_DFFE_PP_   (SI)
       150.20 ^ u_writeback.wb_record_q[385]$_DFF_P_/CLK   launch, early
       174.33 ^ u_sequencer.insert_record[1]$_DFFE_PP_/CLK capture, late
        -7.41   clock reconvergence pessimism
    (common clock path only up to clkbuf_1_0__f_clk)

Both clocks arrive at about 162 ps. The 5% early and late derates on the
200 ps or so of tree that the two paths do not share make them 24 ps apart,
and the common part gives only 7 ps back. With 8 ps of uncertainty and 6 ps
of hold time, a path from QN straight to SI (about 30 ps) misses the 10 ps
hold margin of the repair.

2. Fixes
========

Scan chains along the tree (commit 4549f22). The clock tree stage now cuts
the chains again once the tree is built. The flip-flops of each clock are
listed leaf by leaf in depth-first order of the tree, later-arriving branches
first, and the list is cut into that clock's chains. A shift path then runs
inside one leaf or between leaves that share all but the last buffers. No
chain ends on a synchronizer's first stage, and no chain mixes clocks. The
first version moved an inverter at a scan output that also drove a fill lane;
the equivalence check of the routed netlist found it, and the stage now moves
only cells that serve the scan output alone.

Clock tree skew bound (commit 21317a6). After the scan fix most hold cells
fed register inputs of the record stages: 1,450 the running-total record
registers and 638 the write-back record registers. These copy whole records
from one gated branch to the next with no logic between them::

    Startpoint: u_window.rot_record[100]$_DFF_P_   CLK 143.8 (early)
    Endpoint:   u_running_total.sum_record[100]$_DFF_P_   CLK 172.5 (late)
       hold19571, hold21206 (HB1xp67), 22.6 ps

The capture branch arrived 13 ps later than the launch branch before the
derates. The tree builder spends skew on setup up to its bound, which was
25 ps. At 10 ps the tree is balanced to 7.1 ps, and the record copies need
far fewer delay cells, with no loss of setup.

One more attempt was made and dropped: delay cells ahead of the window and
running-total clock gates, so that each record stage is clocked one delay
cell later than the next. It moved about 1,200 hold cells from the record
registers to the logic into the window and to the output ports, and gave no
net gain over the skew bound.

3. Result
=========

The hold cells by class are given in the following table. The memory inputs
keep the delay cells of the specification's hold plan (section 8.4), which
stay inside its estimate of 1,200 to 2,400.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Run 008
     - Chains along the tree
     - With skew bound of 10 ps
     - Freeze run
   * - Scan inputs
     - 5,858
     - 5
     - 11
     - 11
   * - Memory inputs
     - 1,240
     - 1,220
     - 1,649
     - 1,649
   * - Other register inputs
     - 2,549
     - 3,296
     - 1,629
     - 1,629
   * - Ports
     - 153
     - 150
     - 226
     - 226
   * - Logic
     - 430
     - 505
     - 140
     - 140
   * - Total
     - 10,230
     - 5,176
     - 3,655
     - 3,655

The second and third columns come from routed databases of this branch,
before the finishing stage, which adds no hold cell. The last column is the
final netlist of the netlist freeze run, run 011 (section 4).

4. Sign-off
===========

``make signoff`` from a clean checkout of commit d317406, the netlist
freeze, rebuilt the design with both fixes and gave SIGNOFF PASS for
revision A (run 011). The scan shift simulation shifted a pattern through all
16 chains of the routed netlist (13,233 flip-flops). The hold of the chains
is no longer the worst of the design: the worst hold at FF, +8.4 ps, is an
AHB-Lite input, against +7.7 ps in run 008. The memory inputs took 1,649
delay cells, within the 1,200 to 2,400 of the hold plan, and kept +12.4 ps of
hold at FF in the router's reading.

The figures before and after are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 008
     - Freeze run
   * - Hold cells, total (on scan inputs)
     - 10,230 (5,858)
     - 3,655 (11)
   * - Standard cells of the routed netlist
     - 75,254
     - 68,936
   * - Cell area (sign-off), um2
     - 9,915
     - 9,547
   * - Setup SS, hold FF (sign-off), ps
     - +77.9, +7.7
     - +77.2, +8.4
   * - Power at TT on the workload, mW
     - 76.4
     - 77.1
