.. ============================================================================
.. 013-revision-b1-metal-fix.rst : revision B1 on spares and metal
.. ============================================================================

===================================================
Record 013: revision B1 on spare cells and metal
===================================================

Revision B1 adds ``CTRL.HALT`` to revision B as a metal-only fix on the
routed revision B database of the new base (record 011). The stage is
``make eco-b1``. Trial layouts were made on this machine with 4 threads
(run 016), and the stage was then run from a clean checkout by ``make
signoff`` (run 017), whose figures are given below.

1. Mapping and assignment
=========================

The change logic between register pins, ``eco/revb1_cones.sv``, is
synthesized with only the cell types of the islands allowed, against the
arrival times of ``eco/revb1_cones.sdc``. It maps onto 65 gates: 21 OA21,
20 AND2, 7 OR2, 7 INV, 4 NAND2, 3 NOR2, and one each of AOI21, OAI21 and
OAI22. Nine of the AND2 take an OA21 of an island that has run out of AND2,
and the stage adds four spare buffers. Each gate
takes a free spare, in the order of the gate that loses most by going to its
second-best island, and the stage then buffers wide and far loads from the
islands' spare buffers. The spares used are listed in
``build/eco_b1/spares_used.txt`` with the distance of each from the mean
place of the registers and gates that it connects.

The spares used are given in the following table.

==========  ======================================================  ======  ============
Island      Gates                                                   Used    Left
==========  ======================================================  ======  ============
registers   6 AND2, 5 OA21, 2 OR2, 2 INV, 2 NOR2, NAND2, OAI21,     22      36 of 58
            OAI22, 1 buffer, the ``CTRL.HALT`` flip-flop
sequencer   13 OA21, 5 OR2, 3 AND2, 2 INV, NAND2, NOR2, AOI21       26      88 of 114
datapath    9 OA21, 3 INV, 2 AND2, 2 NAND2, 3 buffers               19      41 of 60
walker      3 OA21 (the walker's three registers)                   3       77 of 80
east        none                                                    0       60 of 60
channels    none                                                    0       304 of 304
Total                                                               70      606 of 676
==========  ======================================================  ======  ============

The 34 data inputs of the specification, section 12.3, are moved to the
new gates. ``CTRL.HALT`` is ``spare_registers_57``, 10.8 um from
``u_regs.cfg_stp_rule``. It joins the clock leaf ``clknet_leaf_66_clk`` and
the scan chain right behind ``u_regs.count_low_q[12]``, a flip-flop of the
same leaf 0.6 um away. Its data input takes the enable of the ``CTRL`` clock
gate (a ``CTRL`` write or the core reset) through an AND-OR of spares, since a
spare flip-flop on a gated leaf would have moved the leaf's latency.

2. Timing of the paths through the spares
=========================================

Every path of the halted take starts at the data inputs of the state
register, the latest nets of the take. The first trials missed setup at SS
by 546 ps, then by 31 to 128 ps, as given in the following table (router's
timing at SS with its extraction).

===========================================================  ============
Trial                                                        Setup, SS
===========================================================  ============
Gate for the walker in the west island, 33 fF of wire        -546.4 ps
Register weight in the place of each gate                    -90.4 ps
Register-read island at the west edge, walker island         -30.3 ps
OA21 in the units, decode by the walker                      -49.1 ps
Buffer by the driver of the state nets                       +19.1 ps
Islands split, routed with held nets                         +30.0 ps
AND2 may take an OA21, buffer on the halt flip-flop           +35.7 ps
Core reset and held registers at their nearest copies         +35.5 ps
===========================================================  ============

Three changes closed it. The data input of each changed register is held to
the condition in one OA21 (data AND (NOT early OR bit 2)), the state nets
hand their new loads to a spare buffer at their driver, and the walker's
registers take a decode of their own at the walker's island. The worst
endpoints are the walker's three registers; the status and state registers
keep over +110 ps.

Sign-off's slew limit then failed on 33 pins of the first B1 database of run
017 (worst 0.506 ns against 0.32). The register island had run out of AND2,
so the decode of the held address took AND2 of the sequencer island, 121 um
away, and the core reset was joined at its root in the middle of the core
and stretched 107 um west. The stage now lets an OA21 stand in for an AND2
(both OR inputs on the first AND input), buffers register outputs with far
new loads by their driver, and takes the core reset and the held AHB-Lite
registers at their buffered copies nearest the register file. No spare then
stands more than 37.4 um from its place.

3. Routing with every other wire held
=====================================

The router moves the wires of neighbours to make way even where they are
marked fixed, and in a first trial 730 unchanged nets changed their wiring.
The stage therefore routes the 156 changed nets in a session of their own,
in which the unchanged nets near them (within 10 um of their pins) are fixed
special wiring, and splices the routes into the patched layout. Obstructions
in place of special wiring were tried and dropped: their pin spacing and
area faults left 6,603 violations after 16 minutes. The held wiring breaks
minimum-area and end-of-line rules as separate rectangles, so the router's
count in that session is no verdict. The splice is checked whole: 90
end-of-line violations between new wires and held ones were left, which the
router cleared with every net regular, moving 48 unchanged nets. The moved
nets are listed in ``build/eco_b1/nets_moved.txt``.

In the final stage 155 nets are routed and the splice moves 15 unchanged
nets, eight of them clock nets (the ``clk`` root, ``clknet_0_clk``,
``clknet_0_hclk`` and trunk and leaf nets near the west end). The router
rips up these nets, which carry the tree's non-default rule, where a new
wire ends near them, and routes them anew; their new wiring changes the clock
arrivals of revision B1 against revision B by some picoseconds. The
new wires run on M1 to M4, but nets that the fix joins, such as the core
reset, register outputs and the clock leaf, are routed anew and lose wiring
that they had on M5 to M7, and the clearing pass routes with the full range.
Sign-off's ``[frozen]`` table holds the layers that it names unchanged, so
``signoff/mfe_revb1.toml`` names V7, M8, V8 and M9, which pass.

4. Results
==========

The figures of run 017 are given in the following table.

==============================================  ==================  ==================
Figure                                          Revision B          Revision B1
==============================================  ==================  ==================
Verdict with ``--record``                       SIGNOFF PASS        SIGNOFF PASS
Setup slack, SS                                 +62.8 ps            +27.0 ps
Hold slack, FF / SS                             +7.1 / +12.4 ps     +7.0 / +12.8 ps
Setup slack in scan shift, SS                   +1,405 ps           +1,403 ps
Placed cells, cell area                         71,047, 10,189.3    71,047, 10,189.3
                                                um2                 um2
Cells added, removed, moved (against B)         -                   0, 0, 0
Nets with changed wiring (sign-off)             536 (against A)     170 (against B)
Spares used                                     -                   70 of 676
Scan flip-flops in chains                       13,236              13,237
Leakage, total power                            2.44 mW, 77.17 mW   2.44 mW, 77.19 mW
Static IR drop, VDD                             1.71%               1.71%
DRC markers of stock rules, not judged          56,641              56,806
Coupled setup estimate, SS (router)             -48.4 ps, 9         -260.1 ps, 43
Coupled hold estimate, FF (router)              -31.4 ps, 234       -32.3 ps, 237
==============================================  ==================  ==================

Sign-off ran all its checks on revision B1 with 29 passing; its ``[frozen]``
check passed on the base layers, pins, outline and clock tree (with the
spare flip-flop under ``except``) and on the layers V7, M8, V8 and M9, and
its own goals gave ``cells_added`` 0 and ``cells_moved`` 0. The run took 39
minutes on 7 threads with other runs sharing the machine. The project's own
checks passed on the revision B1 netlist: scan shift through all 16 chains
(13,237 flip-flops; chain 5 takes the ``CTRL.HALT`` flip-flop behind
``u_regs.count_low_q[12]`` and grows from 878 to 879 flip-flops, with one
more inversion, since the spare's scan path leaves by ``QN``; 27 spare flip-flops with a tied
clock stand outside the chains), no unknown control output after reset on
the RTL, the synthesized and the routed netlist, an SLVT share of 2.0% of
71,047 cells, and the floorplan and scan check with the spare islands.
``make revb1-equiv`` proves the routed netlist equal to the RTL patched for
revisions B and B1 (run 020).

The setup slack falls by 35.8 ps against revision B: the worst paths are
the walker's registers of the halted take, through spares of the walker and
sequencer islands, as the stage's own timing gave (+35.5 ps with the
router's extraction).

5. Open and unchecked
=====================

* 15 unchanged nets, eight of them clock nets, were moved to clear
  end-of-line rules at the splice, so the routing of the fix is not confined
  to the changed nets, and the clock latencies of revision B1 differ from
  revision B's (mean ``clk`` latency at SS 6.2 ps later).
* The fix changes M5 to M7 as well as M1 to M4.
* The project's own equivalence run of the B1 netlist (``make revb1-equiv``,
  in which the spare flip-flop takes the RTL's register name) proves the
  revision B1 netlist of commit cc5860b equal to the RTL patched with both
  patches. Sign-off's equivalence and RTL checks pass.
* The splice moves clock root and trunk nets, so revision B1 keeps revision
  B's clock cells and sinks but not all of its clock wiring.
* The coupled setup estimate of revision B1 is -260.1 ps on 43 endpoints
  against -48.4 ps on 9 in revision B. Every failing endpoint lies on a path
  through the halt logic; the worst net is ``eco_b1_net_53``, 96 um between
  the sequencer and register islands beside ``clknet_0_clk`` on M6 (-285.9 ps
  of loss). Since no buffer may be added, only another choice of spares or
  another routing of these nets could reduce it; neither was tried
  (integration notes, section 11).

6. Spares and nets of run 017
=============================

The spares that revision B1 uses are given below, with the cell type and
the distance in um of each from the mean place of the pins that it
connects. They are the content of ``build/eco_b1/spares_used.txt``, written
by ``make eco-b1`` in run 017, rounded to 0.1 um; the ``CTRL.HALT``
flip-flop is measured from ``u_regs.cfg_stp_rule`` (section 1). No spare
stands more than 37.4 um from its loads.

::

  spare_datapath_1    INVx1       8.6    spare_registers_42  AND2x2     21.2
  spare_datapath_2    NAND2x1    11.4    spare_registers_43  AND2x2     23.3
  spare_datapath_6    AND2x2     16.4    spare_registers_44  OA21x2     32.5
  spare_datapath_7    AND2x2     12.3    spare_registers_52  OAI22x1     2.0
  spare_datapath_8    OA21x2      1.8    spare_registers_55  BUFx4       3.5
  spare_datapath_9    OA21x2      4.3    spare_sequencer_0   INVx1       8.1
  spare_datapath_10   OA21x2      8.6    spare_sequencer_1   INVx1       6.5
  spare_datapath_19   INVx1       9.2    spare_sequencer_2   NAND2x1    16.3
  spare_datapath_21   NAND2x1    16.0    spare_sequencer_4   NOR2x1      9.0
  spare_datapath_26   OA21x2      2.8    spare_sequencer_6   AND2x2     10.9
  spare_datapath_27   OA21x2      8.6    spare_sequencer_7   AND2x2      7.7
  spare_datapath_28   OA21x2      6.5    spare_sequencer_8   OA21x2      2.4
  spare_datapath_37   INVx1       7.7    spare_sequencer_9   OA21x2      2.3
  spare_datapath_44   OA21x2      4.0    spare_sequencer_10  OA21x2      5.8
  spare_datapath_45   OA21x2      5.3    spare_sequencer_11  OR2x2      10.3
  spare_datapath_46   OA21x2     19.8    spare_sequencer_12  OR2x2      10.0
  spare_datapath_54   BUFx4       8.2    spare_sequencer_13  AOI21x1     7.0
  spare_datapath_56   BUFx4       0.4    spare_sequencer_25  AND2x2     20.8
  spare_datapath_57   BUFx4       9.2    spare_sequencer_26  OA21x2      7.1
  spare_registers_1   INVx1       9.3    spare_sequencer_27  OA21x2     18.6
  spare_registers_2   NAND2x1    21.5    spare_sequencer_28  OA21x2      9.3
  spare_registers_4   NOR2x1      3.5    spare_sequencer_29  OR2x2      11.3
  spare_registers_6   AND2x2     30.1    spare_sequencer_30  OR2x2      14.7
  spare_registers_7   AND2x2     28.2    spare_sequencer_45  OA21x2     21.5
  spare_registers_8   OA21x2     16.5    spare_sequencer_46  OA21x2     19.3
  spare_registers_9   OA21x2     36.9    spare_sequencer_48  OR2x2      13.1
  spare_registers_11  OR2x2      14.6    spare_sequencer_64  OA21x2      7.2
  spare_registers_12  OR2x2      35.8    spare_sequencer_80  OA21x2      4.5
  spare_registers_15  OAI21x1    12.4    spare_sequencer_98  OA21x2      2.4
  spare_registers_18  INVx1       3.0    spare_sequencer_99  OA21x2      3.4
  spare_registers_22  NOR2x1      6.5    spare_sequencer_100 OA21x2      5.0
  spare_registers_24  AND2x2     17.7    spare_walker_26     OA21x2     34.7
  spare_registers_25  AND2x2     18.3    spare_walker_44     OA21x2     33.0
  spare_registers_26  OA21x2     36.5    spare_walker_62     OA21x2     33.1
  spare_registers_27  OA21x2     37.4    spare_registers_57  SDFHx1     10.8

The stage routed 155 nets (``build/eco_b1/nets_rerouted.txt``), the new
nets ``eco_b1_net_*`` and the existing nets that the fix joins or leaves.
The splice moved 15 unchanged nets (``build/eco_b1/nets_moved.txt``):

::

  _010184_, clk, clknet_0_clk, clknet_0_hclk, clknet_1_0__f_clk
  clknet_2_0_0_clk, clknet_leaf_0_clk, clknet_leaf_1_clk, clknet_leaf_46__014318_, eco_net_66
  net10960, net18329, net19816, net3260, net7395

Sign-off counts 170 nets with changed wiring against revision B, as many as
the two lists hold together.

7. Release run
==============

Run 018 signed revision B1 off with ``--release`` from a clean checkout of
commit 6139e25, on the database of run 017, in 25 minutes on 10 threads. Its
figures matched the record of run 017. An excerpt of its output:

::

  PASS  frozen       9 of 9 items passed, 281 s
  PASS  lvs          7 of 7 items passed, 456 s
  PASS  equiv        6 of 6 items passed, 488 s
  PASS  electrical   13 of 13 items passed, 564 s
  PASS  slack        36 of 36 items passed, 569 s
  PASS  drc          3 of 3 items passed, 1345 s
          note: 56806 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mfe_revb1: 30 passed; not applicable: antenna, rebuilt, levels, faults
