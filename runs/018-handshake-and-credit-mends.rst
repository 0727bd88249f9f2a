=====================================================
Record 018: handshake and credit counter mended
=====================================================

This record follows the mend of three faults at the ports (design review
rows P-1 to P-3) through the RTL of every revision and the layouts built on
it, to release 1.5.

1. Faults and mends
===================

The three faults lie in ``mfe_regs``, ``mfe_ahb`` and ``mfe_fill_out``,
which revisions A, B and B1 and the 950 MHz grade all carry. The RTL was
changed at each cause (commit d9fc3db), so revision A was laid out again,
revision B re-made by its ECO, and the grade laid out again.

* A write answered ERROR across a short core reset was performed. The core
  side now holds its start state for six ``clk`` cycles after every reset
  and performs no request seen in that time (specification, section 6.4,
  rules 6 and 8). The handshake model sets the six cycles: five let such a
  write through when three synchronizer first stages resolve late, and
  seven refuse the first transfer after a reset that the ``hclk`` side did
  not see.
* A stray ``fill_credit`` pulse in cycle 3 to 6 of a sweep was taken as a
  credit, because it was compared with the counter from which each step
  takes its credit five cycles before its beat. A second counter,
  ``FILL_CREDITS`` less the beats sent and not returned, now judges it
  (section 5.3, rule 3).
* ``hresetn`` falling at the edge that raises a request could tear the held
  request. It is out of the held registers' load enable and of the
  request's set term, and the constraints time only its release.

The following table lists the checks added and their results on the RTL
before and after the mend.

==========================================  ============================  ==================
Check                                       Before the mend               After
==========================================  ============================  ==================
Register access unit test, seeds 1 to 3     248, 268 and 294 failures     pass
Credit pulse case, pulse in cycles 1 to 6   12 failures (cycles 3 to 6)   pass
Handshake model                             broken variants fail          no error, 776,751
                                            (start, raise, clear)         states, 40 s
Testbench, mutants and coverage (CI set)    -                             pass
==========================================  ============================  ==================

2. First layouts on the mended RTL (runs 062 and 063)
=====================================================

Revision A was laid out from d9fc3db in 8.5 minutes and signed off with
``--record`` (run 062). Sign-off failed on slew at SS, and the run was
stopped there::

  FAIL  electrical   11 of 13 items passed, 1710 s
        fail slew/func/SS: 3 pins over; worst rebuffer18695/A 0.4518 ns (at most 0.32), _073502_/A 0.3243 ns (at most 0.32)

The 950 MHz grade stopped before the detailed route (run 063)::

  global route repair: setup slow worst slack -107.6 ps
  Error: route.tcl, 100 setup misses by -107.6 ps on global routes

Both have one cause. ``rebuffer18695`` is an ``INVx13`` driven by a
``NOR5xp2``, and the grade's worst path (-96.3 ps into
``u_writeback.wb_packed_q[269]``) ran through an ``AOI32xp33`` that drove
an ``INVx13`` with 526 ps of slew and 227.6 ps of delay. Repair on the
global routes had left +46.5 ps; the slow-edge step after it then sized the
inverters up for their own output slew, which loaded the weak cell in front
of them, and that cell has no larger size. The step now takes a size only
where each input of the driver stays under its 80 ps limit or at its slew
before (commit 031e064). It then sizes fewer drivers and leaves more nets
over the limit, as the following table gives for revision A.

=====================  ===========  ============  ===================
Slow-edge step         Resized      Left over     Setup at SS, routed
=====================  ===========  ============  ===================
Before (run 062)       7,057        3,652         \-
With the guard         2,296        6,429         +78.4 ps
=====================  ===========  ============  ===================

3. Revision B1
==============

Revision B1's metal-only ECO did not converge on the new base (run 064).
The spliced layout held 80 violations after the first routing round, and
439, 447, 1,576 and up to 2,020 after the tenth. From the second round the
router found a pin of a net that it was to route again shut in by a
blockage made from the previous round's violation at that pin, abandoned
the round after 0 to 3 passes and wrote out its unfinished wires, which
stacked up to eight new nets on one jog. Each round's violations became
blockages of every later round, so more pins were shut in each time.

Two further attempts changed the rounds at that cause (run 068, commit
102b68c). The second leaves out a pin blockage next to a pin of a net
routed again, draws markers with 0.02 um of margin instead of 0.05, and
sends a net that shorts onto held metal back without a blockage; round 2
then fell from 439 to 135 violations. The third also routes again, with the
flagged nets, the new nets whose wires pass within 1 um of a violation,
continues a routing call that leaves more violations than it routed nets,
and starts no branch from two of the five side-by-side inputs of revision
B's ``AND5`` ``eco_cell_80``, whose five address branches met pairwise in
every round. The counts after each round are given in the following table.

=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Attempt  1      2      3      4      5      6      7      8      9      10
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
First    80     439    447    1,576  1,559  1,514  1,578  1,991  1,845  2,020
Third    22     22     33     40     8      8      321    862    14     10
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The third attempt's rounds no longer pile up blockages, but the router
still writes its last pass rather than its best, and one pass in rounds 7
and 8 stacked new wires again west of the sequencer island, where 22 of
the 67 spares used lie within about 6 x 2 um above the bid directory. Only
25 of the datapath island's 60 spares have a free track above their pins on
this base. Revision B1 therefore has no database with the mends in this
release (section 6). The attempts ran on revision B's database before the
fault of section 4 was mended, which changes one input of one cone and no
placement.

4. Revision B: a port reached through an inverter
=================================================

Revision B's ECO on the new base (run 066) failed sign-off's equivalence
on one register::

  FAIL  equiv        5 of 6 items passed, 712 s
        fail registers: 1 of 13242 registers' next states differ from the synthesised netlist: u_regs.hs_rdata[1]

The cone of ``u_regs.hs_rdata[1]`` reads ``ord_ready`` through ``IDLE``
(``STATUS`` bit 1). The ECO joins a cone input named after an output port
to the input of the port's driver, and it took any buffer or inverter for
that driver. Repair on the new base drives ``ord_ready`` through
``rebuffer3506``, an ``INVx1`` fed from the complement, so the cone read
``~ord_ready``. A proof of the two next-state functions of the register
(the routed netlist against the patched synthesis, 49 register outputs and
ports, a SAT miter) gave the failing case: a ``STATUS`` read in the cycle
in which an order word is taken returned ``IDLE`` set. The ECO now steps
over a non-inverting buffer only (commit 0ab6d5d).

With the cone mended, sign-off's electrical check failed on slew at the
ECO's own cells (run 069)::

  fail slew/func/SS: 4 pins over; worst eco_cell_91/B 0.3902 ns (at most 0.32), eco_cell_92/A 0.378 ns (at most 0.32)

The ECO places a buffer beside a frozen driver whose new loads lie 20 um or
more away. The cones of ``u_regs.hs_rdata[1]`` sit by the register file at
x = 47 um, and the sequencer's state register and the intake's count lie
at x = 163 to 176 um in this placement, so the BUFx4 taps drove 130 to
146 um of wire. A BUFx12f in their place still left 0.354 ns at one pin
(run 070), because the wire's resistance dominates. Taps of 80 um or more
now keep the BUFx4 beside the driver and get a BUFx12f repeater halfway to
the centre of their loads (commit 3d59f62): 181 cells added against 173,
none moved, setup +78.4 ps and hold +8.1 ps at FF on the ECO's estimate
(run 072).

5. 950 MHz grade
================

The grade laid out with the guard of section 2 (run 067) met the coupled
targets, but sign-off's equivalence failed on 16 registers,
``u_window.rot_record[14]``, ``[142]`` and every 64th bit after them. Their
cones read ``u_writeback.wb_record_q[1009]`` where the synthesized netlist
reads ``g_bank[7].u_bank_port.capture_record[14]``: the placed netlist was
right, the clock-tree stage's netlist was not. That stage cuts the scan
chains again along the clock tree and moves the input of the last buffer
that serves a scan output alone. It took the port's own net as alone
without looking at its loads, and repair had let the buffer at
``scan_out`` also drive the 16 rotation registers, so their data followed
the new chain predecessor. Where the port's net drives logic, the port
itself now moves (commit 0ab6d5d). Revision A's clock-tree database
rebuilt byte for byte with the change, so run 065 stands.

The grade was then built again from its clock-tree stage (run 071,
commit 0ab6d5d, 43 minutes beside two sign-off runs). The router's estimate
of the recovered layout gave the following figures at SS and FF, in ps.

=================================  ==========  ==========
Endpoint class                     Uncoupled   Coupled
=================================  ==========  ==========
Setup at SS, worst                 +64.3       +5.0
Hold at FF, worst                  +8.7        +2.3
Hold at SS, worst                  +23.7       +14.8
Remaining-quantity loop            +155.1      +11.9
Slot bit                           +124.4      +10.1
Output ports                       +106.5      +9.9
=================================  ==========  ==========

The coupled targets hold. The stage ended with 7,666 hold cells, over the
ceiling of 7,000 (release 1.4: 6,899), and 1,664 SLVT cells outside the
clock network (2.3% of 72,804 cells; release 1.4: 1,197 and 1.7%). The
recovery check fails with 200 SLVT cells that keep every margin as LVT,
each alone, against the database read afresh, and no hold cell among its
candidates. The drop-in, scan shift, reset and SLVT checks pass. The hold
cells were not audited by class on this layout, and no further placer seed
was built.

6. Results and open items
=========================

Revision A (run 065), revision B (run 072) and the 950 MHz grade (run 071)
were signed off with ``--record``; the figures of the following table come
from those runs, the crosstalk estimate and ``scripts/hold_cells.py``.

=======================  ===========  ===========  ===========
Figure                   A (065)      B (072)      Grade (071)
=======================  ===========  ===========  ===========
Sign-off                 PASS         PASS         PASS
Setup at SS              +85.3 ps     +85.2 ps     +45.3 ps
Hold at FF               +7.7 ps      +7.7 ps      +8.7 ps
Coupled setup at SS      -104.0 ps    -108.1 ps    +5.0 ps
Coupled hold at FF       -37.0 ps     -37.5 ps     +2.3 ps
Hold cells               5,155        5,155        7,666
Placed standard cells    71,131       71,304       72,804
Power                    76.4 mW      76.5 mW      85.7 mW
=======================  ===========  ===========  ===========

The own checks pass on all three (scan shift through 16 chains, no unknown
control output after reset, SLVT 1.3%, 1.3% and 2.3%, floorplan, drop-in
for the grade), and the routed path budgets of revision A hold (slot bit
662.9 ps against 700 ps). The grade's slot bit takes 591.0 ps against its
576 ps budget (15.0 ps over) at +110.0 ps of slack. The local CI run
passed on commit 0ab6d5d in 28 minutes with an empty HOME and the machine
shared with two sign-off runs; on commit 3d59f62 it failed one unit test
of the B1 blockage margin, which commit 6811515 updated, and on 6811515 it
passed all 13 steps in 25 minutes.

The following stay open, with their causes in the sections above: revision
B1 has no database with the mends (section 3); the grade holds 7,666 hold
cells against 7,000 and its recovery check finds 200 recoverable SLVT cells
(section 5); the coupled estimates of revisions A and B fell from -46.4 and
-48.4 ps to -104.0 and -108.1 ps, with the slow-edge guard leaving 6,429
nets over the edge limit (section 2), a cause not separated from the new
placement; the hand-off views were not built again; no ``--release`` run
was made. Not run: the grade's audit of hold and SLVT cells by class, its
power split by kind of cell, further placer seeds, and ``make handoff``.
