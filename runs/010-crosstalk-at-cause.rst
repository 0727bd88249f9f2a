.. ============================================================================
.. 010-crosstalk-at-cause.rst : crosstalk estimate sorted by cause and fixed
.. ============================================================================

========================================================
Record 010: crosstalk estimate sorted by cause and fixed
========================================================

The runs of this record were made on the database of commit 24e6559 with
the changes that it describes, before the spare cells of record 011 were
added. Each layout run used 4 threads.

1. Sort
=======

``make crosstalk`` times the final database with the router's coupling model
and again without it, as in record 007. It now also takes the worst coupled
path of every endpoint that fails setup at SS or hold at FF, times the same
path through the same pins without coupling, and lists the couplings of the
nets on it. ``scripts/crosstalk_sort.py`` compares the two timings stage by
stage and writes ``crosstalk_sort.rpt`` beside ``crosstalk.rpt``. The side
(clock or data) that loses more slack is the victim, and the stage that
loses most on it is the victim net. Its three largest aggressors are named
with the layer of their longest parallel run. Endpoints are also counted by
clock domain and path group, by kind of start and end, by length and driver
of the victim net, and, for an ECO database, by whether the ECO routed a net
of the path anew. The sort fails on a missing or unreadable file and when
its count differs from the failing count of the estimate.

Revision B is estimated with::

    make crosstalk XTALK_DB=build/eco/6_final.odb CHECKS_DIR=build/checks_revb

2. Causes
=========

The rebuild of commit 24e6559 gave the estimates of the release exactly
(setup at SS -143.5 ps on 697 endpoints, hold at FF -48.4 ps on 1,461). No
failing endpoint of either check has a clock victim. The clock paths of
every failing path arrive at the same time with and without coupling, and
under 1.5% of the victim nets' coupling goes to clock nets::

    Victim                             endpoints   share   worst slack   mean loss
      data net                               697  100.0%     -143.5 ps   -301.1 ps
      clock net                                0    0.0%             -           -
    Victim nets couple 1318.6 fF to named nets, 10.0 fF (0.8%) of it to clock nets.

Setup. The failing endpoints had 127 to 370 ps of setup without coupling,
so they are not the critical paths but long paths that repair had left with
weak drivers. 617 of them have a victim net of 30 um or more, driven by a
register (319) or a buffer (277). The loss of a stage grows with the slew at
its loads, as given in the following table (setup stages of the 697 paths).

=====================  ======  ===============  ===============
Slew at SS             Stages  Loss per stage   Share of loss
=====================  ======  ===============  ===============
Under 40 ps             3,020  4.9 ps           7%
40 to 80 ps             4,875  10.2 ps          24%
80 to 120 ps            2,369  27.2 ps          31%
120 to 160 ps           1,112  57.6 ps          30%
160 ps and over           231  76.2 ps          9%
=====================  ======  ===============  ===============

Hold. 1,122 of the 1,461 endpoints are memory inputs. Their paths are a
register, its output inverter and one or two delay cells, and the model
hastens the slow early edges of the delay cells by about a third of their
delay at FF (HB1 loses 0.41 ps for each ps it gives, HB4 0.27). 226 more are
output ports on register outputs, 73 are input ports into registers, and 40
are other registers.

Revision B. The ECO placed its cone gates beside the registers they feed
and took their inputs from frozen register outputs up to 100 um away.
Twenty-one frozen nets grew by 20 to 96 um (``_012964_``, the output of
``u_walker.sum_valid_q``, from 1.8 to 83.5 um), and 1,516 of the 1,873
failing endpoints have a victim net that the ECO routed anew. The crossing
bound to ``u_regs.hs_rdata`` went from +84.9 ps to -115.7 ps.

3. Fixes
========

Slow edges. After the setup repair on global routes, the routing stage
resizes the driver of every data net whose slowest load sees more than
80 ps of slew at SS, on a path with less than 400 ps of setup slack, to the
smallest larger cell of its kind that brings the slew under 80 ps
(``sharpen_edges`` in ``flow/stage_procs.tcl``, limits in
``flow/settings.tcl``). No cell is added::

    slow edges: 5782 drivers resized, 2659 nets left over 80 ps

Delay cells. HB4 is the only delay cell that hold repair may use. It loses
least for the delay it gives, and one of them covers a bank input.

Bank inputs. The hold repairs of the clock tree and routing stages set 30 ps
of hold uncertainty on the memory clock pins in place of 8 ps, so that the
paths into the memories keep the coupled loss in hand. The memories take
2,374 buffers and delay cells, inside the 1,200 to 2,400 of the hold plan
(specification, section 8.4).

ECO. A frozen net that the ECO extends to new cells more than 20 um from its
driver now reaches them through a buffer placed beside the driver, and the
repairs of the ECO keep these buffers. The nets of the ECO's own drivers
follow the same slew rule as the base. The ECO routes with the layers and
rules of the base as before::

    eco: 50 frozen nets reach their new loads through a buffer beside the driver
    eco: 174 cells added, 8 removed, 0 moved, 0 resized, 287 nets rerouted
    eco: detailed route leaves 0 violations

4. Attempts
===========

Each attempt is given in the following table with its estimate of revision
A. Those marked at global route were judged on the estimate of the global
routes, which read setup at -208.3 ps on 2,010 endpoints and hold at
-52.5 ps on 1,474 for the base.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 12 16

   * - Attempt
     - Setup SS, coupling
     - Hold FF, coupling
     - Cells
     - Kept
   * - Base
     - -143.5 ps, 697
     - -48.4 ps, 1,461
     - 68,936
     - -
   * - Clock rule, double spacing on every clock net, routing stage
     - -92.4 ps, 334
     - -49.6 ps, 1,437
     - 68,899
     - no, as no endpoint had a clock victim and the mean loss stayed near
       300 ps
   * - Double spacing on 8,549 data nets of 30 um and over, at global route
     - -207.1 ps, 846
     - -55.4 ps, 1,589
     - +857 at global route
     - no
   * - Double spacing on 1,246 long, slow, near-critical data nets
     - -254.2 ps, 1,463
     - -39.2 ps, 1,646
     - 68,891
     - no, longer detours, detailed route 11 instead of 2 minutes
   * - Slew limit of 80 ps on the whole design, at global route
     - -177.5 ps, 390
     - -29.4 ps, 955
     - +22,720 buffers at global route
     - no
   * - Bank-input uncertainty of 33 ps with all four delay cells, at global
       route
     - -
     - -45.3 ps, 449
     - +1,781 hold cells at global route
     - no
   * - HB4 as the only delay cell
     - -105.8 ps, 610
     - -46.2 ps, 1,258
     - 68,594
     - yes
   * - With bank-input uncertainty of 38 ps and a slew limit of 100 ps, not
       on registers
     - -90.8 ps, 109
     - -36.2 ps, 329
     - 69,812
     - in part
   * - Registers resized too
     - -98.2 ps, 47
     - -35.1 ps, 332
     - 69,815
     - yes
   * - Bank-input uncertainty of 30 ps
     - -40.4 ps, 10
     - -36.0 ps, 314
     - 69,590
     - yes
   * - With a clock rule from the clock tree stage, double width and spacing
       on the trunk, double spacing on the leaves
     - -60.6 ps, 78
     - -48.8 ps, 392
     - 69,463
     - no
   * - Slew limit of 80 ps
     - -13.1 ps, 2
     - -35.8 ps, 295
     - 69,666
     - yes, final
   * - With nets into output ports in the slew rule
     - -30.4 ps, 4
     - -36.3 ps, 337
     - 69,738
     - no
   * - With bank-input uncertainty of 24 ps and port nets in the slew rule
     - -13.8 ps, 2
     - -35.8 ps, 359
     - 69,489
     - no

The first version of the ECO taps left 12 of 50 buffers in place, because
the ECO's repairs took the others out again, and revision B read -133.7 ps
of setup on 64 endpoints. The repairs now keep them.

5. Result
=========

Both revisions were built from a build folder that held only synthesis::

    make finish PNR_THREADS=4
    make crosstalk
    make eco PNR_THREADS=4
    make crosstalk XTALK_DB=build/eco/6_final.odb CHECKS_DIR=build/checks_revb

The figures before and after are given in the following table. Estimates
come from ``make crosstalk``, and the uncoupled figures from the flow's own
reports (``6_final_timing.rpt``, ``6_final_hold.rpt``). Cells are the
standard cells of the final DEF without fillers and taps.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Revision A, base
     - Revision A, this run
     - Revision B, base
     - Revision B, this run
   * - Standard cells
     - 68,936
     - 69,666
     - 69,061
     - 69,832
   * - Hold cells
     - 3,655
     - 4,394
     - 3,655
     - 4,394
   * - Cell area with macros
     - 21,127 um2
     - 21,644 um2
     - 21,138 um2
     - 21,659 um2
   * - Setup SS, no coupling
     - +68.7 ps
     - +68.7 ps
     - +68.5 ps
     - +68.5 ps
   * - Hold FF, no coupling
     - +8.8 ps
     - +9.6 ps
     - +8.9 ps
     - +8.4 ps
   * - Setup SS, coupling
     - -143.5 ps, 697
     - -13.1 ps, 2
     - -270.2 ps, 1,873
     - -21.2 ps, 6
   * - Hold FF, coupling
     - -48.4 ps, 1,461
     - -35.8 ps, 295
     - -48.6 ps, 1,463
     - -36.3 ps, 299
   * - Crossing bound to ``hs_rdata``, coupling
     - +84.9 ps
     - +134.3 ps
     - -115.7 ps
     - +115.9 ps
   * - Global route overflow
     - 0
     - 0
     - -
     - -
   * - DRC violations, at memory pins
     - 0, 0
     - 0, 0
     - 0
     - 0

Equivalence passed for both final netlists (``make equiv`` with
``EQUIV_NETLIST=build/pnr/final.v``, and ``make revb-equiv``).

6. Open
=======

Neither estimate of revision A reaches zero, and the fix adds more than the
few hundred cells that were to be spent. Setup misses by 13.1 ps on two
memory address paths behind a NOR5 gate that has no larger size. Hold
misses on 295 endpoints: 182 output ports (worst -11.3 ps), 50 input ports
into registers (worst -34.0 ps on a scan input), 49 registers (worst
-6.5 ps) and 14 memory inputs on long nets (worst -35.8 ps). The port paths
lose their margin in the same way as the bank inputs, and a delay cell on
each would cost about 230 cells more on top of the 730 added. Hold at SS
with coupling reads -50.3 ps on 37 endpoints, against -39.3 ps on 37 for
the base, and was not sorted.

Revision B keeps 8.1 ps less setup with coupling than revision A, on four
more endpoints. Every one of its six failing paths passes a net that the
ECO routed anew, and two of them are those of revision A.

Sign-off, the path budgets, the scan shift simulation, the hand-off views
and the pictures were not run on these databases, and the integration
notes, section 11, still give the estimates of record 009.
