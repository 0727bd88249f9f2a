.. ============================================================================
.. 015-confined-revision-b1.rst : revision B1 confined to its nets
.. ============================================================================

=======================================================
Record 015: revision B1 confined to the nets it changes
=======================================================

Revision B1 of release 1.1 moved 15 unchanged nets, eight of them clock
nets, and changed M1 to M7, so that its ``clk`` arrivals differed from
revision B's by up to 11.4 ps at SS (records 013 and 014). The stage of
record 014, section 2, which holds every unchanged wire, reached a clean
layout but not setup. This record gives the changes that took it to a
layout that meets setup and the clock-arrival limit, the trials, and the
revision B1 that release 1.2 now delivers. Revisions A and B and their
databases are unchanged.

1. Changes to the stage
=======================

The stage itself is that of record 014, section 2.1: the fix edits the
netlist on spares, a net that loses a pin loses that pin's stub alone, a net
that gains a pin gets a branch from its nearest pin, and the new wires are
routed in a session in which every other wire is held as special wiring,
in rounds that move new wires off held ones. Five changes were added.

* The change logic is mapped by hand onto the islands' cell types
  (``eco/revb1_cones_mapped.v``, 61 gates) in place of synthesis. No OA21
  takes three different nets, since most OA21 spares leave ``A2`` and ``B``
  one free M2 track to share. The 24 quantity registers take their enable
  from three NAND2 gates of their own, nine loads at most, and the late
  next-state nets of the sequencer pass at most three gates. A SAT proof
  holds the mapped netlist equal to ``mfe_revb1_cones`` before any spare is
  taken; it was seen to fail on a copy with two inputs exchanged.
* An OA21 that stands for an AND2 keeps ``A2`` on its low tie, so the track
  that ``A2`` and ``B`` may share goes to ``B`` alone, and such a spare
  counts as one with a track for each input.
* The walker's decode (``u_walker_clear``, ``u_walker_pass``) stands by the
  walker's registers, so that the long wires from the sequencer's
  next-state nets end on the decode's two small gates and not on the three
  gates that drive the registers.
* Clock keep-off. A keep-off blockage beside a clock wire is cut where it
  reaches a pin that the session routes to; before, the whole blockage was
  dropped. Around the leaf that takes the ``CTRL.HALT`` flip-flop
  (``clknet_leaf_66_clk``), every wire keeps two tracks free on M2 to M4,
  open only at the branch's own pins, because that leaf already carries the
  new clock pin.
* ``spare_walker_56`` to ``spare_walker_58`` are refused: with their tie
  stubs removed, the line end of the tie wire ``spare_walker_low_6`` met that
  of ``spare_walker_low_7``.

2. Trials
=========

The trials of run 027 are given in order in the following table, each with
the changes of the rows above it. Each ran the whole stage on 4 threads, in
3 to 7 minutes. Setup is the router's, at SS after extraction, and the
clock arrivals are those of ``make clock-arrivals`` against revision B.

====  ===============================================  =====================================================
Try   Change                                           Result
====  ===============================================  =====================================================
1     Hand-mapped logic; OA21 standing for an AND2     Clean after 4 rounds, 147 nets changed, none moved.
      counts its own tracks                            Setup +44.8 ps at ``u_walker.active_q``: the long
                                                       wire ended on the walker's three AND2 gates, the
                                                       last of which took 110.7 ps. ``clk`` +0.655 ps at
                                                       SS on the 20 sinks of ``clknet_leaf_66_clk``, which
                                                       took 1.01 fF more, 0.46 fF of it the new clock pin
2     Walker's decode by the walker's registers        15 faults at the splice; two tie wires of the walker
                                                       island met end to end, so the stage stopped
3     Three walker spares refused; keep-off            Clean after 3 rounds, 149 nets, none moved. Setup
      blockages cut at pins, not dropped, the leaf     +62.9 ps. ``clk`` +0.651 ps (20 sinks): keep-off
      that takes the branch included                   below 1 um and near pins let new wires run beside
                                                       the leaf on M2 to M4
4     Keep-off whole above M2 for every clock net      The new wire onto ``D`` of ``status_code_q[2]`` met
                                                       the held via of its ``SI`` in rounds 3 to 5; stopped
5     As 3, and keep-off whole above M2 around the     Clean after 3 rounds. Setup +66.7 ps. ``clk``
      leaf that takes the branch                       +0.549 ps (2 sinks), the leaf +0.83 fF
6     Every wire of that leaf, however short, two      Clean after 4 rounds. Setup +63.7 ps. ``clk``
      tracks off                                       +0.508 ps at ``u_regs.count_low_q[12]``, the branch
                                                       point, alone; the leaf +0.74 fF
7     On M2 as well, open only at the branch's pins    Clean after 3 rounds, 149 nets, none moved. Setup
                                                       +66.9 ps. ``clk`` +0.441 ps at SS and +0.306 ps at
                                                       FF, ``hclk`` +0.160 and +0.077 ps: pass. The leaf
                                                       +0.64 fF
====  ===============================================  =====================================================

Try 7 is commit ``2dc2a7c``. ``make eco-b1`` on main (commit ``34c9d97``)
rebuilt it with the same DEF (run 028).

3. Revision B1 before and after
===============================

The following table gives revision B1 of release 1.1 (runs 017, 023 and
026) against that of this record (runs 028 and 031). Setup and hold are
sign-off's; the coupled estimates are the router's (``make crosstalk``).

==============================================  ===========================  ===========================
Figure                                          Release 1.1                  Release 1.2
==============================================  ===========================  ===========================
Nets changed, by the stage                      155 routed anew              149 (new or joined), 0 moved
Unchanged nets moved                            15, eight of them clock      0
Nets with changed wiring (sign-off)             170                          149
Layers changed                                  V1 to V6, M1 to M7           V1 to V4, M1 to M5
Layers held by sign-off                         V7, M8, V8, M9               V5 to M9
``clk`` arrival against B, SS, max and mean     +11.382, +7.146 ps           +0.441, +0.015 ps
``clk`` arrival against B, FF, max and mean     +7.856, +4.349 ps            +0.306, +0.008 ps
``hclk`` arrival against B, SS, max and mean    +0.072, +0.057 ps            +0.160, +0.075 ps
``hclk`` arrival against B, FF, max and mean    +0.050, +0.038 ps            +0.077, +0.036 ps
Spares used                                     70 of 676                    66 of 676
Spare distance from its place, mean and max     13.4 um, 37.4 um             13.6 um, 38.3 um
Setup at SS (revision B: +62.8 ps)              +27.0 ps                     +58.4 ps
Hold at FF and SS                               +7.0 ps, +12.8 ps            +7.0 ps, +13.0 ps
Coupled setup estimate, SS                      -260.1 ps, 43 endpoints      -173.5 ps, 43 endpoints
Coupled hold estimate, FF                       -32.3 ps, 237 endpoints      -31.4 ps, 234 endpoints
``fill_credit`` setup rise, SS, model - flat    -7.59 ps, fail (written)     +0.02 ps, pass (corrected)
==============================================  ===========================  ===========================

The 149 nets are 66 new nets (``eco_b1_net_*``) and 83 nets of revision B
that gain or lose a pin, ``clknet_leaf_66_clk`` among them, listed in
``build/eco_b1/nets_rerouted.txt``; record 013 lists the 15 nets that
release 1.1 moved.

Only the removal of stubs changes V4 and M5: those of ``_056041_`` (to the
``D`` pin of ``status_code_q[3]``) and ``_056068_`` (to that of
``state_q[2]``) ran up to M5, and both pins leave those nets for the new
gates. The new wires and branches use M2 to M4 and the vias onto the pins;
sign-off counts those vias as M1 changes.

The clock arrivals differ from revision B's most where the ``CTRL.HALT``
flip-flop loads ``clknet_leaf_66_clk``: its 20 sinks arrive 0.33 to 0.44 ps
later at SS (0.18 to 0.31 ps at FF), and every other ``clk`` sink within
0.22 ps (0.12 ps). New wires near the AHB-Lite registers add 0.05 fF each to
the ``hclk`` trunk net ``clknet_1_0__f_hclk`` and to ``clknet_leaf_3_hclk``,
so every ``hclk`` sink arrives up to 0.16 ps later at SS.

4. Coupled setup estimate
=========================

The coupled setup estimate misses its aim, revision B's -48.4 ps on 9
endpoints. Of the 43 failing endpoints, 32 are registers of the halted take
(the 24 quantity and 4 code registers of the sequencer's status,
``state_q[2]`` and the walker's three registers), and 11 are revision B's
own. The worst path runs from ``u_regs.cfg_band_base[0]`` through the band
check to ``_056068_``, the next-state net of ``u_sequencer.state_q[2]``,
which it reaches with 168 ps of coupling loss on revision B's own wiring;
the halt logic must read that net, since it decides the take. The new
wires add 103 ps more, 73 ps of it on ``eco_b1_net_64``, the 133 um net
from the spare buffer by that net's driver to the walker's decode and the
sequencer's gates, which runs on M4 beside revision B's nets with 59% of
its capacitance coupled. No island lies between the sequencer and the
walker to break it. Double spacing of the new wires was not tried again:
against the held wiring it left over a thousand faults in record 014. The
spares are chosen by distance, and the coupled delay is not counted when
they are chosen.
Without coupling, that path has +97.4 ps, and the worst endpoint of the
halted take +67.7 ps (``u_walker.active_q``).

5. Sign-off and hand-off
========================

Revision B1 was signed off from clean checkouts in a folder beside the
project's, where the lock check reads the locked limits; each rebuilt the
revision B1 stage, with a DEF equal to that of runs 027 and 028. The first
run, with ``--release`` on commit ``34c9d97`` (run 029), passed 29 checks
and failed the record check alone, since its setup slack differed from the
figure recorded for release 1.1:

::

  FAIL  record       16 of 17 items passed, 0 s
          fail setup_slack_ns: 0.058417, recorded as 0.02704 (within 0.0235)
  SIGNOFF FAIL mfe_revb1 (not signed off): 29 passed; failed: record; ...

The run with ``--record`` on the same commit (run 031) wrote the figures of
revision B1 to ``runs/signoff.csv``, which commit ``e16536e`` holds, and
``--release`` on that commit (run 032) passed with 30 checks, the record
check among them, in 30 minutes on 8 threads. Lines of run 031:

::

  PASS  frozen       13 of 13 items passed, 422 s
          note: clock_tree: frozen.except allows 1 changes
  PASS  slack        36 of 36 items passed, 560 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... setup_slack_ns=0.058417 hold_slack_ns=0.007018 ...
  SIGNOFF PASS mfe_revb1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's ``[frozen]`` check held the base layers, pins, outline and clock
tree (the ``CTRL.HALT`` flip-flop under ``except``) and the layers V5 to
M9, and its goals gave ``cells_added`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 149, at the limit of 149.

Sign-off's own timing gives +58.4 ps of setup at SS, at
``u_walker.active_q`` from ``u_order_in.word_q[1][16]``, 4.4 ps below
revision B's +62.8 ps, whose worst path (``u_regs.cfg_band_base[0]`` to the
bid directory's SRAM) reads +62.8 ps here too. Hold is +7.0 ps at FF and
+13.0 ps at SS, and scan shift +1,405 ps.

The own checks of revision B1 (run 028) pass: scan shift through all 16
chains (13,237 flip-flops, ``CTRL.HALT`` behind ``u_regs.count_low_q[12]``),
no unknown control output after reset on the RTL and both netlists, an
SLVT share of 2.0%, the floorplan and scan check, and the clock-arrival
comparison. ``make revb1-equiv`` proves the routed netlist equal to the RTL
patched for revisions B and B1.

``make handoff`` wrote the views of revision B1 again (run 030). The
comparison passes at SS and FF on all 4,376 arcs; the largest differences
are +2.06 ps of setup (``hresetn`` at SS), -0.25 ps of hold and +1.19 ps of
clock-to-output. Its clock latencies equal revision B's to 0.1 ps
(integration notes, section 2). The views of revisions A and B are those of
run 021. The lines of the comparison for the setup of a rising
``fill_credit`` against ``clk`` are given below, in ps.

======  ===========  ================  ===============  ==========  ==========
Corner  Flat timing  Model as written  Corrected model  Before      After
======  ===========  ================  ===============  ==========  ==========
SS      114.578      106.960           114.600          -7.62 fail  +0.02 pass
FF      61.547       58.020            61.540           -3.53 fail  -0.01 pass
======  ===========  ================  ===============  ==========  ==========

``make signoff`` as a whole was not run in this release: revisions A and B
are unchanged since runs 024 and 025.
