.. ============================================================================
.. 016-950-mhz-grade.rst : the 950 MHz grade of revision B1
.. ============================================================================

=============================================
Record 016: 950 MHz grade of revision B1
=============================================

The 950 MHz grade ``mfe_950`` is revision B1's function laid out afresh for a
core period of 1.052 ns in revision A's outline, pins, macro places, grid
and reserved M7 tracks (specification, section 13). It must close with the
router's coupled estimate non-negative for setup at SS and hold at FF; the
delivered grade meets hold and misses setup by 2.5 ps. This record gives the first synthesis, the trial at 1.052 ns, the closing trials
by cause, and the grade that release 1.3 delivers. Revisions A, B and B1 at
850 MHz are unchanged: their databases were rebuilt from the changed
scripts and came out byte for byte equal (section 5).

1. First synthesis
==================

Revision B1's RTL at 1.052 ns gave 54,127 standard cells (run 033). Placed
and timed after the clock tree, the worst path ran from ``rst_n`` to
``md_valid`` at -312.8 ps: synthesis had folded the port reset's bypass
multiplexer into the output gate (``OA21x2 _071955_``), so case analysis of
``test_mode`` no longer cut ``rst_n``, and 470 + 640 ps of port delay stood
against 1,052 ps. The 850 MHz netlists keep that multiplexer by chance. The
grade's synthesis keeps the net ``u_reset_sync.port_rst`` as the core
reset's already is, which gave 54,671 cells, the count of the grade's first
synthesis of record.

The core reset's bypass is still built with a redundant pair (record 002),
in one ``OAI222`` for the core reset and in a copy of it that synthesis made
for the configuration registers, so ``rst_n`` reached every reset load and
clock gate in functional mode. The trials timed these paths as they stood,
and a false path through the bypass outputs, with a proof on the netlist,
was tried and dropped (section 3). The first sign-off of the grade (run 040)
then failed its crossing check on them: ``rst_n``, a reset input, reached
1,500 clock-gate enables and reset loads. The floorplan stage of the grade
now replaces each such gate by the gate of its two other pairs
(``OAI22``), the same function, and ``rst_n`` reaches only the first stage
of its synchronizer (specification, section 13.8). Run 040 also failed the
power check, whose workload ran the core clock at the bench's default of
1.176 ns: the grade's configuration now passes ``+period_ns=1.052`` to it.

2. Trial at 1.052 ns
====================

The trial (run 034) took the 850 MHz flow and settings with only the period
and revision A's pins: placement, clock tree, global route and its repair,
then the coupled estimate on the global routes (``make mfe-950-trial``,
``tools/trial_classes.tcl``), before any detailed routing. The worst setup
path of each class at SS is given in the following table, with the router's
timing without and with its coupling model. The detailed route and its
estimate came after, for reference.

==========================  ==============  ==============  ==============  ==============
Class                       Global route    Global route    Routed          Routed
                            uncoupled       coupled         uncoupled       coupled
==========================  ==============  ==============  ==============  ==============
Remaining-quantity loop     +121.6 ps       -191.2 ps       +150.7 ps       -87.5 ps
Slot bit                    +22.3 ps        -257.5 ps       +81.0 ps        -141.1 ps
Bank read to capture        +413.1 ps       +315.1 ps       +419.8 ps       +349.1 ps
Input ports                 +26.0 ps        -141.1 ps       +53.8 ps        -61.9 ps
Output ports                +85.0 ps        -132.0 ps       +101.2 ps       -153.2 ps
Other register paths        +23.7 ps        -276.6 ps       +63.0 ps        -231.6 ps
Worst of all                +22.3 ps        -276.6 ps       +53.8 ps        -231.6 ps
Failing endpoints           0               2,383           0               1,163
Hold at FF                  +10.3 ps        -30.3 ps (513)  +10.2 ps        -27.5 ps (348)
==========================  ==============  ==============  ==============  ==============

The other register paths are the long control nets of the write-back
(``u_writeback.dw_change_q``), 10 to 60 um victims with a mean coupled loss
of about 200 ps. The slot bit passed through two delay cells at each bank
address pin, which the 30 ps hold uncertainty of the memory inputs put there.
The input ports were the fill credit's and the level-update ready's paths,
and the outputs the level-update data, whose budget is 377 ps.

3. Closing trials
=================

Each trial of run 035 changed the causes above. The trials ran the stages on
4 threads from the trial's netlist and took 8 to 15 minutes. The coupled
figures are those of ``make crosstalk`` (late data share 0.94, router's full
extraction), setup at SS and hold at FF with their failing endpoints.
Tries 6 to 12 were estimated with the reset-bypass false path of section 1
in force, and try 11 also without it (+4.4 ps setup, the same hold).

====  ====================================================  ==========  =================  ================  =========
Try   Change                                                Uncoupled   Coupled setup      Coupled hold      Cells
====  ====================================================  ==========  =================  ================  =========
1     Memory inputs repaired to their own 63 ps need,       +66.7 ps    -198.2 ps (1,018)  -41.0 ps (853)    69,578
      delay cells ahead of the slot bit's join; every
      clock level above the leaves double-spaced
2     1, and three rounds of repair on the detailed         +50.3 ps    -49.0 ps (118)     -10.8 ps (9)      82,071
      routes with the coupling counted
3     2, with every repair from the clock tree on           +17.1 ps    -62.1 ps (56)      +1.8 ps           84,318
      counting the coupling
4     2 at the estimate's late data share of 0.94 in        +53.6 ps    -34.4 ps (115)     +1.8 ps           79,877
      place of 1.04, six rounds
5     4, with weak cells free to go SLVT and delay cells    +59.3 ps    -7.0 ps (9)        +4.4 ps           81,120
      ahead of every join at a memory input
6     5, with the reset-bypass false path in every          +34.7 ps    -51.0 ps (121)     +10.0 ps          85,528
      stage
7     6, with 40 ps of setup kept in hand in the clock      +69.3 ps    -46.7 ps (73)      +0.4 ps           81,796
      tree and route stages and long late nets spaced
8     5, rounds going on for any gain                       +48.1 ps    -13.8 ps (2)       +5.6 ps           82,091
9     8, the false path also in the repair's rounds         +58.0 ps    -20.8 ps (15)      +0.1 ps           81,060
10    9 with twelve rounds and 15 ps of setup in hand       +50.4 ps    -17.2 ps (18)      +2.6 ps           80,685
11    8, first placement with revision A's pins             +60.3 ps    +4.8 ps (0)        -8.5 ps (49)      82,070
12    11, the false path in every stage                     +50.7 ps    -39.4 ps (89)      +10.0 ps          82,596
13    11, 25 ps of hold in hand everywhere                  +30.6 ps    +3.8 ps (0)        +5.1 ps           114,483
14    11, 25 ps of hold in hand at the fill and             +64.1 ps    +13.0 ps (0)       +10.0 ps          84,765
      level-update outputs alone
====  ====================================================  ==========  =================  ================  =========

What the trials showed, by cause:

* Coupled losses of 100 to 270 ps fell on short and long data nets alike,
  and no clock net was a victim (the sort by cause of each estimate). Repair on the detailed routes with the coupling counted (try 2)
  took the worst from -198 to -49 ps; aimed at the estimate's share (try 4)
  and with SLVT twins of the weak cells (try 5), to -7 ps.
* Counting the coupling in every stage (try 3) read the global routes so
  pessimistically that repair there spent its effort on the wrong paths and
  ended further from closure.
* The slot bit went from +22.3 to +139 to +192 ps uncoupled, and from
  -141 to +60.7 ps coupled, once its delay cells stood on the register
  branches of the address multiplexer (section 4).
* The trials of tries 1 to 10 placed the level-update unit by the west
  edge, 170 um from its east pins (mean register at x = 45 um against 223 um
  in revision A), because the first, untimed placement ran without the pins
  and came out mirrored. The outputs and the ready input then missed by 14
  to 40 ps. With the pins in the first placement (try 11) the unit sits at
  x = 217 um as in revision A, and setup closed.
* The fill data outputs then missed hold at FF by 8.5 ps: 768 bits run in
  parallel to the east pins, and coupling hastened their early edges by about
  38 ps. The repair's quick extraction read their hold about 10 ps above the
  full one. 25 ps of hold kept in hand everywhere (try 13) closed it for
  29,000 more delay cells, most of them on scan paths; kept at those outputs
  alone (try 14), it closed with 2,193 more than try 11.
* The reset-bypass false path made every trial worse that took it in the
  stages (tries 6, 9 and 12): timed from ``rst_n``, the reset tree is built
  short, and the real paths from the synchronized reset to the clock-gate
  enables, which have the early clock of the gate, gain by it. It was
  dropped. Dropping the redundant pairs at the floorplan (section 1) takes
  those paths out as the false path did, and the same flow then read
  -2.5 ps where try 14 read +13.0 ps (section 6).

Try 14 became the grade's flow (commit f087d76). Built from a clean
checkout it gave the same DEF (run 036), but its sign-off (run 040) failed
the crossing check on the reset bypass (section 1). With the redundant pairs
dropped at the floorplan (commit fc5cccc), every stage ran anew (run 041)
and the coupled setup ended at -2.5 ps on two endpoints (section 6).

4. Hold at the memories
=======================

In the grade every memory input is repaired to its own need (63 ps at FF),
and the 118 nets into memory inputs that a gate of two or more inputs drives
are held during hold repair, so the delay cells go on that gate's inputs.
At a bank address pin the slot bit from the directories joins the write
address and write enable registers in an ``OAI22``; the delay cells now sit
on the two register inputs, and none on the slot bit's. The memory-input
delay cells numbered 2,231 in the trial and 2,790 in the grade, against 2,481 in revision A.

5. Revisions A, B and B1
========================

The shared scripts gained the grade's settings with defaults that leave the
850 MHz flow as it was. Revisions A, B and B1 were rebuilt with them from
clean copies of the build: their DEF files, netlists and synthesized
netlists are byte for byte those of release 1.2, and the GDS files differ in
their time stamps alone. Run 037 gave SIGNOFF PASS with ``--release`` for
revision A from a clean checkout of commit f21d652, whose constraints and
sign-off configurations are those of release 1.3; runs 038 and 039 did the
same for revisions B and B1.

6. Result
=========

The grade of release 1.3 was built from synthesis to GDS with
``make mfe-950`` in 17.5 minutes (run 041, commit fc5cccc), and a clean
checkout of that commit rebuilt nothing and was signed off (runs 042 and
043). Its figures are given in the following table, against those of try 14
and the 850 MHz revision A.

==================================  ===================  ==================  ==================
Figure                              Revision A, run 017  Try 14, run 036     Grade, run 041
==================================  ===================  ==================  ==================
Core period                         1,176 ps             1,052 ps            1,052 ps
Standard cells at synthesis         54,702               54,671              54,671
Placed standard cells               70,881               84,765              80,743
SLVT share                          2.0%                 17.6%               15.9%
Hold cells                          4,589                17,347              15,364
Memory-input delay cells            2,481                2,523               2,790
Utilization with macros             56%                  58%                 58%
Setup at SS, router                 +66.9 ps             +64.1 ps            +51.3 ps
Hold at FF, router                  +7.2 ps              +13.8 ps            +14.0 ps
Coupled setup at SS                 -46.4 ps (13)        +13.0 ps (0)        -2.5 ps (2)
Coupled hold at FF                  -31.4 ps (239)       +10.0 ps (0)        +9.5 ps (0)
==================================  ===================  ==================  ==================

The grade's placed and routed layouts are drawn in
``doc/figures/mfe_950_placement.png`` and ``doc/figures/mfe_950_routed.png``
(``make mfe-950-picture``): the level-update and fill units sit by their
east pins and the order intake by the west edge, as in revision A.

On global routes the grade read +30.4 ps without coupling and -201.3 ps
with it (``make mfe-950-trial``); the rounds on the detailed routes took the
coupled figure from -150.9 to -0.8 ps in their own extraction, after which
a fifth round lost more than it gained. The two endpoints left are level
updates: ``md_valid`` (-2.5 ps, 35.7 ps of coupling on a 39 um net of the
output gate) and the enable of the head clock gate from ``md_ready``
(-1.8 ps, 27.0 ps on a 75 um net). Both live in the 377 ps that the level
updates leave inside, the enable before a gate that is clocked about 100 ps
ahead of the registers.

Sign-off and the own checks gave the following:

* Sign-off with ``--record`` (run 042): SIGNOFF PASS, 29 checks. Setup
  +45.3 ps at SS, hold +13.9 ps at FF and +38.2 ps at SS, scan shift
  +1,547 ps; clock skew 19.2 ps, port skew 11.5 ps; DRC 0 and LVS pass;
  pins and outline equal revision A's (``[frozen]``); 85.7 mW on the
  workload, 2.53 mW of it leakage; static drop 1.89% on VDD and 1.79% on
  VSS; 57.8% utilization, 11,078.2 um2 of cells.
* Own checks (run 041): scan shift through all 16 chains (13,237
  flip-flops), no unknown control output after reset on the RTL, the
  synthesized and the routed netlist, SLVT 15.9% of 80,743 cells, the
  floorplan and drop-in check, and equivalence of the routed netlist with
  revision B1's RTL passed; the crosstalk estimate failed at -2.5 ps.
* Hand-off (run 044): views written one corner a session, read back
  (outline and pins equal to revision A's); corrected models against flat
  timing in the chip's view and models as written against the writer's
  view, all 4,376 arcs within 3.5 ps at SS (largest +2.92 ps) and FF
  (+1.96 ps); chip-view sessions ran, but their reports were not read for release 1.3, and release 1.4
  replaced the grade's views (record 017, section 4).

The routed path budgets at SS with sign-off's parasitics
(``make mfe-950-path-budgets``) are given in the following table.

======================================  ==========  ======  ========  ========
Path                                    Delay (ps)  Budget  Margin    Slack
======================================  ==========  ======  ========  ========
Remaining-quantity loop                 687.7       917     +229.3    +230.6
Slot bit, directory to bank address     551.0       576     +25.0     +149.0
Bank read to capture                    300.3       747     +446.7    +417.7
Owner bits through the mask             300.3       747     +446.7    +417.7
======================================  ==========  ======  ========  ========

The slot bit now takes 551.0 ps against 744.8 ps at 850 MHz, because its
delay cells left the bank address pins (section 4) and its cone took SLVT.
Of the 722 ps in its cycle, the grade's tree and OCV use 22.0 ps
(722 - 551.0 - 149.0); the report's budget keeps the 850 MHz reserve of
146 ps, against which the path still keeps 25.0 ps.


7. Open and unchecked
=====================

* The coupled setup estimate misses its target of zero by 2.5 ps, on
  ``md_valid`` and the enable of the level-update head clock gate (section
  6). Try 14 met it at +13.0 ps on a netlist whose reset bypass failed the
  crossing check; the attempts are those of section 3, each with its
  figure, and the grade as delivered is the best that passes sign-off.
* The grade holds 15,364 hold cells against revision A's 4,589: with the
  coupling counted at FF, the rounds pad register and scan paths whose early
  edges coupling hastens.
* The trials varied by up to 60 ps of coupled setup from one placement to
  the next. The committed flow rebuilds the delivered layout exactly, but a
  change to its inputs can move the coupled figures by that much.
* The coupled estimate is the router's model; no sign-off check times
  crosstalk.
* Trials 6 to 12 were estimated with a false path that was later dropped
  (section 3); their figures are not comparable one to one with the others.

