=============================================
Record 017: recovery of the 950 MHz grade
=============================================

This record follows the recovery of the 950 MHz grade (specification,
section 14; design review rows RC-1 to RC-5), from the audit of release
1.3's layout to release 1.4.

1. Audit of release 1.3
=======================

Release 1.3's grade was rebuilt from a clean checkout of ``b0bc7c3``
(run 045). Revision A's placement and routed DEF came out byte for byte
equal to the build of the working tree, and the crosstalk estimate read
-2.5 ps of coupled setup at SS, as in run 041. The audit
(``make mfe-950-audit AUDIT_STAGES=... AUDIT_DB=...`` on that build) gave
the following. A cell's stage is the first stage database that holds it;
its need is that of the worst endpoint behind it with every hold cell of
its class at zero delay: uncoupled (misses hold at FF or SS without the
coupling), coupled (misses only with it) or margin (meets both without the
cells).

================  ======  ==========  ============  ==============  =========  =======  ======
Class (func)      Cells   Clock tree  Global route  Detailed route  Uncoupled  Coupled  Margin
================  ======  ==========  ============  ==============  =========  =======  ======
Memory inputs     4,690   1,744       308           2,638           4,054      158      478
Scan inputs       2,393   7           8             2,378           9          21       2,363
Register inputs   6,479   794         2,142         3,543           204        1,828    4,447
Port outputs      1,802   0           0             1,802           0          408      1,394
Total             15,364  2,545       2,458         10,361          4,267      2,415    8,682
================  ======  ==========  ============  ==============  =========  =======  ======

* 8,682 of the 15,364 cells serve endpoints that meet hold at FF and SS
  with and without the coupling once their class's cells are taken out:
  they were placed for the margin alone. 10,361 came from the repair on the
  detailed routes, which kept its 10 ps margin on top of a coupled aim
  that already counts the early edges, so the margin was paid twice.
* Scan inputs: 2,363 of 2,393 cells are margin cells; only 30 serve a
  coupled or uncoupled need. The scan padding is not caused by Q-to-SI
  nets running beside functional nets, so no scan-net spacing is justified.
* The uncoupled need is 4,267 cells, below the 4,900 of the ceiling's
  derivation, so the ceiling of 7,000 hold cells stands.
* The repair's quick extraction and the full one differ by at most 1.9 ps
  of coupled hold at FF (mean 0.0 ps) in every class; the 10 ps difference
  assumed in release 1.3's port settings is not confirmed.
* The scan-input endpoints (13,237) are timed in functional mode as well as
  in shift mode. The shift-mode table came out equal to the functional one
  in the cell columns; that equality was not examined further.

SLVT cells outside the clock network: 12,761. With its LVT twin in place,
each alone and read at its own output, 12,624 keep 10 ps or more of coupled
setup at SS; the others are on the port paths (21 go below zero) and 17
register paths.

========================  ======  =========  =========  =========  =======
Class                     Cells   Worst now  Worst LVT  LVT >= 10  LVT < 0
========================  ======  =========  =========  =========  =======
Remaining-quantity loop   47      +26.2      +12.2      47         0
Slot bit                  46      +52.9      +36.6      46         0
Bank read                 8       +241.7     +220.8     8          0
Input ports               129     -1.8       -10.4      102        9
Output ports              715     -2.5       -15.3      699        12
Other register paths      11,816  +11.2      -24.7      11,722     17
========================  ======  =========  =========  =========  =======

2. Fixes at the cause
=====================

Runs 046 and 047 were built from the working tree that became commit
4015479 (run 046 with an earlier SLVT step of the recovery stage), with two
settings of ``flow/settings_950.tcl`` changed for the trial:
``routed_hold_margin 0`` and ``routed_port_hold_margin 15`` (release 1.3:
10 and 25), and in run 046 ``hold_victim_rule hold_victim_space``.

* Run 046: spacing of early-edge victims took 2,679 nets of 926 endpoints
  to twice the layer's spacing, overflowed the global routes by 5,098
  tracks and took coupled setup to -190.6 ps before the repair. The spacing
  is left off, so early-edge victims are padded where the coupling needs it
  and nowhere else.
* Run 047: the same without the spacing: 8,593 hold cells, coupled setup
  -0.1 ps. Its recovery stage was stopped after 40 minutes in its SLVT
  search.

Runs 048 to 053 were built from the working tree that became commit
92e69b3, each with one change of the grade's settings over the one before.
The hold margins and the memory clocks do not move the placer: the placed
DEF of runs 048 to 052 is byte for byte that of release 1.3. Hold cells are those
of the routed database; the coupled figures are the crosstalk estimate's on
the final database of that run.

===  ==========================================  ==========  ===========  ========
Run  Change                                      Hold cells  Setup at SS  Hold FF
===  ==========================================  ==========  ===========  ========
048  margins 0 (tree), 2 (routes), 10 (ports)    7,963       -8.1         -1.4
049  port margin 15                              8,090       -9.1         +2.1
050  tree margin 5, port margin 10               8,940       -           -
051  run 049, no hold repair on global routes    7,343       -23.8        +2.1
052  run 051, banks one level higher on the tree 6,899       +5.5         +2.2
053  run 052, clock gates of the plain family    9,342       -           -
===  ==========================================  ==========  ===========  ========

* The audit of run 049 (``make mfe-950-audit``) found its cells at the
  memory inputs (3,533), register inputs (3,713), port outputs (743) and
  scan inputs (101). Of the register-input cells, 1,901 served endpoints
  that met hold at FF and SS with and without the coupling once the class's
  cells were taken out, and 680 of those came from the repair on global
  routes, whose wires the detailed routes made slower. Run 051 repairs no
  hold on global routes.
* The memory-input cells of runs 048 to 051 stood in chains of two to four on most
  bank inputs. Their paths showed the cause: the bank clocks arrived about
  30 ps after the address registers that launch into them at FF (178 ps
  against 144 to 148 ps), because each bank hung on a branch whose leaves
  arrive at the register mean. In run 052 the banks hang one level higher
  (``memory_clock_raised_cells``) and arrive about 17 to 24 ps before the
  mean at SS; the delay cells at the memory inputs fell from 2,222 to
  1,043. The bank pins had 27 ps or more of coupled setup to give in run
  049. The directories stay at the mean, since their address pins had only
  8.6 ps, so the slot bit, launched at a directory, lost what the banks
  gained (+101.1 ps of signed-off slack, section 4).
* In runs 048 to 051 the level-update head gate's enable
  (``u_md_out.u_head_gate.u_icg/ENA``, from ``md_ready``) was the worst
  coupled setup endpoint. Its gate had been sized to ``ICGx8DC``, whose
  enable setup at SS is about 30 ps longer than that of the plain family.
  Run 053 barred the DC family, which the placement's repair also uses, so
  its placement differed from the others; it needed 9,342 hold cells and
  was stopped after routing, and the change was not taken. Run 052 met the
  gate's coupled setup without it (+17.5 ps, section 5).
* Spacing the data nets of setup victims (the recovery stage's first step,
  section 3) was undone in every build: with twice the spacing the router
  took the nets around, and coupled setup fell by 20 to 70 ps.

The settings of run 052 are those delivered (``flow/settings_950.tcl``):
hold repaired with no margin in the clock-tree stage, none on global
routes, 2 ps in hand on the detailed routes with the coupling counted
(15 ps at the fill and level-update outputs), and the banks one level
higher on the tree.

3. Recovery stage
=================

The recovery stage (``flow/recover.tcl``) runs on the routed database of
the delivered settings. Its log of run 055 (``5_recover.tsv``, shortened) is
given in the following table; the worst figures are the stage's own coupled
timing, both modes, in ps.

===================  ======  ======  ======  =====  ======  ======================================
Step                 Round   Cells   Result  Setup  Hold    Note
===================  ======  ======  ======  =====  ======  ======================================
start                -       -       -       +5.5   -22.1   10,418 SLVT cells, 6,899 hold cells
setup victims        -       5       undone  -17.4  -22.1   nets spaced and routed again
threshold, pass 1    1, 2    1,599   undone  +4.0   -18.2   62 and 1 endpoints lost
threshold, pass 1    -       7,537   kept    +5.0   -22.1   of 9,136 tried
threshold, pass 2    1       504     undone  -0.2   -22.1   31 endpoints lost
threshold, pass 2    -       596     kept    +4.6   -22.1
threshold, pass 3    1 to 4  295     undone  +5.0   -22.1   reference read again once
hold cells           -       0       -       +5.0   -22.1   none keeps 10 ps at zero delay
threshold again      -       76      kept    +4.6   -22.1   two passes
settle, pass 1 to 3  -       1,012   kept    +2.8   -22.1   835, 177 and 0 of 1,463, 317 and 59
end                  -       -       -       +2.9   -22.1   1,197 SLVT cells, 6,899 hold cells
===================  ======  ======  ======  =====  ======  ======================================

* Every set was judged by the whole design in both modes, setup at SS and
  hold at FF and SS, on the full extraction with the coupling. Where
  endpoints fell under 10 ps, the swaps on their 20 worst paths and on the
  cells loading those paths' nets were taken back; where none was, the
  swaps whose nets lie beside the worst path were. The losses that no swap
  explained came from the coupling's timing windows: an LVT aggressor
  switches later and overlaps its victim more.
* The coupled timing of an unchanged netlist, read again after a set of
  swaps and their undo, moved by up to 1.6 ps, so the stage allows 2 ps on
  endpoints already under 10 ps. No change may take an endpoint below zero.
* No hold cell qualified: every one keeps its endpoint within 10 ps of its
  need once its delay is zero, since the repair places them to need.
* Spacing the data nets of the setup victims was undone in every build:
  with twice the layer's spacing the router took those nets round, and
  coupled setup fell by 20 to 70 ps (run 058: 392 nets, -68.2 ps).
* Hold in the stage's timing reads -22.1 ps throughout, in shift mode at
  FF from ``rst_n`` to ``D`` of ``u_regs.cfg_*``. Sign-off, one mode a
  session, reads +8.3 ps of hold at FF on the same database (run 060), and
  the cause of the difference was not established; the stage holds that
  endpoint to its figure at the start.
* The stage took 9.5 minutes; the whole grade, synthesis to GDS, 14.4.

The recovery check (``make mfe-950-recover-check``) on the pre-recovery
final database of run 055 failed as it should: 10,361 of its 10,418 SLVT
cells were candidates, over the limit of 2,000. On the recovered database
it also failed: 59 SLVT cells were candidates at their own pins, and 50 of
them kept every endpoint when changed alone. The stage's last pass had
refused all 59, judged against its own reading of the design; the check's
reading, from the final database read afresh, differs by more than the
2 ps allowed on the endpoints under the margin. No hold cell was a
candidate. The 50 cells are listed as open.

4. Result
=========

Release 1.3 (run 045, power run 059) and release 1.4 (runs 055 and 060)
are compared in the following table. Power is sign-off's, on the workload
at the typical corner, split by ``make mfe-950-power``; leakage in mW.

==========================================  =============  =============
Figure                                      Release 1.3    Release 1.4
==========================================  =============  =============
Placed standard cells                       80,743         72,744
Hold cells                                  15,364         6,899
SLVT cells outside the clock network        12,761         1,197
Utilization (cell area, final stage)        58%            56%
Setup at SS, sign-off                       +45.3          +42.9
Hold at FF, sign-off                        +13.9          +8.3
Coupled setup at SS (crosstalk estimate)    -2.5           +2.9
Coupled hold at FF (crosstalk estimate)     +9.5           +2.2
Uncoupled setup at SS (estimate)            +51.3          +54.7
Slot bit, coupled (estimate)                +52.9          +9.7
Slot bit, sign-off parasitics (budgets)     +149.0         +101.1
Power, total (mW)                           85.67          85.47
Macros                                      76.21          76.21
Clock network                               3.28           3.28
Registers                                   3.99           3.99
Combinational cells                         2.00           1.90
Hold cells                                  0.20           0.10
Leakage, LVT cells                          0.099          0.097
Leakage, SLVT cells                         0.107          0.019
Leakage, macros                             2.320          2.320
==========================================  =============  =============

Standard-cell leakage fell from 0.205 to 0.116 mW. The slot bit takes
577.6 ps of delay against its budget of 576 ps, 1.6 ps over, with +101.1 ps
of slack (``make mfe-950-path-budgets`` on run 061's parasitics), because
the banks now clock earlier than the directories that launch it. The
hand-off views of run 055's database passed ``make handoff-compare``: all
4,376 port arcs within 3.5 ps at SS (largest +3.26 ps) and FF (+2.40 ps);
the chip-view sessions read ``fill_valid[2]``'s late arrival 0.58 ps (SS)
and 0.36 ps (FF) apart between the delivered and the disabled-arc view, and
``fill_credit``'s setup equal. Sign-off with ``--release`` (run 061) gave
SIGNOFF PASS with the figures of run 060. The hold cells of run
055 by class, with the stage database that first holds each and the need of
its endpoint (the audit's terms of section 1, functional mode; the shift
mode differs by four register-input cells in the need columns), are given
in the following table. Unread means that the endpoint behind the cell had
no hold path of its own in the audit's tables.

================  ======  ==========  ============  ==============  =========  =======  ======  ======
Class (func)      Cells   Clock tree  Global route  Detailed route  Uncoupled  Coupled  Margin  Unread
================  ======  ==========  ============  ==============  =========  =======  ======  ======
Memory inputs     2,235   1,260       0             975             1,416      609      1       209
Scan inputs       95      4           4             87              13         18       64      0
Register inputs   3,085   459         143           2,483           192        1,118    1,686   89
Port outputs      1,484   0           0             1,484           0          276      1,208   0
Total             6,899   1,723       147           5,029           1,621      2,021    2,959   298
================  ======  ==========  ============  ==============  =========  =======  ======  ======

The margin cells are those of the 2 ps kept on the detailed routes and the
15 ps at the east outputs, and cells larger than the last picoseconds
needed; none of them can go by the recovery's rule, which keeps 10 ps. The
147 cells first seen on global routes, where no hold repair runs in this
release, were not traced further. The audit of run 055 was read from the
same stage databases and the recovered routed database of run 056, which
equal run 055's.

5. Robustness and the spread between builds
===========================================

* Identical builds: run 054 gave the routed DEF of run 053 byte for byte,
  and run 056 gave the routed and recovered DEF and the recovery log of
  run 055; the placed DEF of runs 048 to 052 and 055 equals release 1.3's.
* Seeds: the delivered flow with placer seeds 2 and 3, settings otherwise
  unchanged, is compared with the delivered build in the following table
  (crosstalk estimate in ps, from ``make mfe-950-crosstalk`` and
  ``make mfe-950-spread``).

==========  ===========  ========  ==========  =================  ==========
Build       Setup at SS  Hold FF   Hold cells  Head gate enable   SLVT left
==========  ===========  ========  ==========  =================  ==========
Delivered   +2.9         +2.2      6,899       +10.8 (74.5 unc.)  1,197
Seed 2      +1.5         +2.8      8,609       +8.0 (79.9 unc.)   9,748
Seed 3      -11.7        -5.7      8,786       -11.7 (50.4 unc.)  5,162
==========  ===========  ========  ==========  =================  ==========

* Cause of the spread: the endpoint that moves is the level-update head
  gate's enable (``u_md_out.u_head_gate.u_icg/ENA``), with ``md_valid``
  beside it. Its path runs from ``md_ready`` at the east edge (x = 248 um)
  to the enable logic at x = 133 um, beside the level-update queue, and
  back to the gate at x = 200 um, about 180 um of wire. The coupling costs
  it 55 to 72 ps in every build (runs 048 to 058), while its uncoupled
  slack moves with the cells that repair chose for the enable cone and with
  the gate's clock arrival: 32.5 to 80.1 ps on one placement (runs 048 to
  052), 50.4 to 79.9 ps between seeds. The gate is clocked about 100 ps
  before its registers and needs 73 ps of enable setup as ``ICGx8DC``.
* Seed 3 misses both coupled targets against the delivered build's
  margins of +2.9 and +2.2 ps: the enable at -11.7 ps, and ``md_data[9]``
  at -5.7 ps of hold at FF, whose early edge the coupling hastened by
  97 ps. Seeds 2 and 3 exceed the 7,000 hold cells (8,609 and 8,786).
* In seed 2 the stage changed few SLVT cells: its worst coupled setup stood
  at +1.3 ps, within the timing's spread of zero, so every change read it
  below zero and was refused.

6. Open and unchecked
=====================

* The recovery check fails on the delivered database with 50 SLVT cells
  (section 3).
* Seed 3 misses the coupled targets, and both seeds exceed 7,000 hold
  cells (section 5).
* The stage's two-mode timing reads -22.1 ps of hold in shift mode that
  sign-off does not; the difference was not traced.
* The SLVT part of the audit (each cell's setup as LVT) was not run on the
  recovered database; the recovery check stands in for it.
* The 147 hold cells first seen in the global-route database were not
  traced.
