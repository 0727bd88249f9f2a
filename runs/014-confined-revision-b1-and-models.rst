.. ============================================================================
.. 014-confined-revision-b1-and-models.rst : release 1.2
.. ============================================================================

===========================================================================
Record 014: revision B1 confined to its nets, and models that hold
===========================================================================

Release 1.1 signed off revisions A, B and B1 (record 013). Two parts of its
hand-off fell short of what a chip team that has taped out revision B's base
layers can take: the metal fix of revision B1 moved 15 unchanged nets, eight
of them clock nets, and changed M1 to M7, and the timing models of every
revision were 7.6 ps optimistic at SS (3.5 ps at FF) on the setup of
``fill_credit``. This record gives the cause and the repair of the models,
the trials of revision B1 made again as a metal change confined to the nets
that it changes, which did not reach a layout that can be signed off, and
the sign-off runs of release 1.2. Revisions A and B, their databases and the
netlist freeze are those of release 1.1, and so is revision B1's database.

1. Timing models
================

1.1 Cause
---------

The setup of a rising ``fill_credit`` against ``clk`` ends at the ``D`` pin
of ``u_fill_out.credit_q[4]$_DFF_P_`` (``SDFHx4``). Its path runs through
the two inverters at the port (``rebuffer14120``, ``INVx6``, and
``rebuffer275``, ``INVx5``), ``remap21331`` (``NAND2x2``), a chain of full
adders from ``_080065_`` to ``_092495_`` and ``_092496_`` (``AOI32xp33``).
The same cells carry the path in both views; what differs is how the first
and the last adder are passed:

* Flat timing of the netlist and SPEF in OpenSTA passes ``_080065_`` and
  ``_092495_`` from ``A`` through ``CON`` on to ``SN``, since the kit's
  ``FAx1`` has arcs from its output ``CON`` to its output ``SN`` under
  ``when`` conditions. That way is 6.1 ps later at ``_080065_`` and 1.5 ps
  later at ``_092495_`` than the direct arc from ``A`` to ``SN``.
* The model writer leaves out every arc from one output of a cell to
  another, so the model holds the direct arc only.

At SS in revision A the capture clock arrives after 245.3 ps and the setup
time is 33.1 ps. Both views read the first point of the setup table, with no
slew at the input and clock pins, so neither interpolation nor slew enters:
flat timing gives 114.67 ps, the model as written 107.05 ps, and flat timing
with ``CON`` to ``SN`` disabled on every ``FAx1`` 107.02 ps.

A chip that times the block from the models must see what flat timing of
the netlist sees, since both feed the same chip paths. The second arc kind
that the writer leaves out is an arc whose input case analysis holds: 609
in revisions A and B, through which OpenSTA passes the slew of the held net.
A plain OpenSTA session of the delivered views (``make handoff``, run 021,
``chip_view_SS.rpt`` and ``chip_view_FF.rpt`` of each revision) shows that
chip timing of the netlist follows both kinds:

::

  Chip timing of the hand-off netlist at SS: kit Liberty, revA/mfe.v,
  mfe_SS.spef and mfe_func.sdc as delivered, in a plain OpenSTA session

  View                                               fill_valid[2] rise     fill_credit rise
                                                     late arrival, ps      setup slack, ps
  As delivered, no arc disabled                                  537.72               151.82
  2360 output-to-output and 609 held arcs disabled               532.31               159.46
  Difference                                                       5.41                 7.64

The hand-off comparison of release 1.1 disabled the 609 held arcs in flat
timing and therefore compared the models with a view that no chip has; with
them enabled, the clock-to-output arcs of a rising ``fill_valid`` read up to
5.4 ps later than the models on this database (36 arcs and up to 9.2 ps
were read on an older database).

1.2 Repair
----------

The models are corrected after the writer (``scripts/handoff_correct.py``).
At each corner the hand-off netlist and SPEF are timed twice, in the chip's
view (nothing disabled) and in the writer's view (the two kinds of arcs
disabled), and the difference on a port arc is added to the whole table of
that arc in the written model, only where it makes the arc more pessimistic.
The correction never makes an arc less pessimistic than the writer wrote
it. ``make handoff-compare`` now compares the corrected models with the
chip's view and the models as written with the writer's view; either
comparison fails beyond 3.5 ps. The integration notes, section 10.2, give the
method and the corrections of each corner.

The lines of the comparison tables for the setup of ``fill_credit`` against
``clk`` are given below, in ps, before (the model as written against flat
timing in the chip's view, as release 1.1 delivered it) and after (the
corrected model against the same flat timing), from run 021.

========  ======  ====  ===========  ================  ===============  ==========  ==========
Revision  Corner  Edge  Flat timing  Model as written  Corrected model  Before      After
========  ======  ====  ===========  ================  ===============  ==========  ==========
A         SS      rise  114.665      107.050           114.690          -7.62 fail  +0.03 pass
A         SS      fall  122.554      121.080           122.590          -1.47       +0.04
A         FF      rise  61.569       58.050            61.570           -3.52 fail  +0.00 pass
A         FF      fall  63.783       63.340            63.810           -0.44       +0.03
B         SS      rise  114.481      106.870           114.510          -7.61 fail  +0.03 pass
B         SS      fall  122.371      120.890           122.400          -1.48       +0.03
B         FF      rise  61.490       57.960            61.480           -3.53 fail  -0.01 pass
B         FF      fall  63.706       63.250            63.720           -0.46       +0.01
B1        SS      rise  107.532      99.940            107.580          -7.59 fail  +0.05 pass
B1        SS      fall  115.449      114.000           115.510          -1.45       +0.06
B1        FF      rise  56.757       53.220            56.740           -3.54 fail  -0.02 pass
B1        FF      fall  58.992       58.530            59.000           -0.46       +0.01
========  ======  ====  ===========  ================  ===============  ==========  ==========

Every arc of every revision is within the tolerance in both comparisons of
run 021; the largest differences of each kind are given in the integration
notes, section 10.2.


2. Revision B1 confined to its nets: trials
===========================================

Revision B1 of release 1.1 moved 15 unchanged nets, eight of them clock
nets, when its router cleared end-of-line faults at the splice (record 013),
so that its clock arrivals differ from revision B's by up to 11.4 ps at SS.
A stage that leaves every unchanged wire in place was written and tried on
the revision B database of this release (run 022, 4 threads, trials one at a
time). It did not reach a layout that meets setup and the clock-arrival
limit together in this release, and revision B1 of release 1.2 is therefore
the database of release 1.1. The stage is commit ``7df0c08``,
which the history of main holds without taking its files (merge
``692d3ab``); main builds revision B1 as release 1.1 did.

2.1 The stage tried
-------------------

* Joined nets keep their wiring. A load that leaves a net loses its stub
  alone: the wiring elements that lead only to that pin are removed from
  the net's DEF statement. A net that gains a pin gets a branch, a scratch
  net from the new pin to the joined net's nearest pin that has free tracks
  above it, and the routed branch is added to the net's kept wiring.
* Every other net is held. In the routing session every unchanged net, every
  clock net and the kept wiring of every joined net are special wiring, which
  the router does not move; only the new nets and the branches are routed,
  on M2 to M4, with M1 for pin access.
* Rounds. The routed wires are spliced into the layout and the whole layout
  is checked with the router's rules. A fault between a new wire and a held
  one becomes a blockage in front of the held wire, and the new wires near
  it are routed again while all others are held. A fault between held wires
  stops the stage. A script then fails the stage where an unchanged net's
  wiring differs from revision B, or a joined net lost more than its stubs.
* Spares. Only a spare whose signal pins each have a free M2 track above
  them past the held wiring is used; 300 of the 372 spares of the centre
  band's islands are.

2.2 Trials and results
----------------------

The trials are given in order in the following table. Faults are those of
the router's check of the spliced layout.

====  ==================================================  ==================================================
Try   Change                                              Result
====  ==================================================  ==================================================
1     Double spacing for nets of 20 um and more, one      Over 1,500 faults at the splice; 1,180 with
      free track beside clock wires of 5 um and more      double spacing from 50 um only
      on M3 and M4
2     No double spacing; each round routes every new      88 faults, then 47 to 65 after six rounds: the
      wire again                                          blockages walled in pins, and the router gave up
                                                          after three passes in each round
3     Only the flagged wires routed again, the rest       37 to 39 faults, the same ones in every round
      held
4     Spares whose side-by-side inputs share their one    16 faults left, all at three OA21 spares whose
      free track count 40 um farther                      A2 and B pins share one track
5     The change logic mapped without OA21 (OR2 and       No fault after two rounds, no unchanged net
      AND2), shared spares 1,000 um farther, one          moved, 167 nets changed; setup at SS -466.9 ps
      branch start moved                                  (router's timing)
6     As 5, shared spares 40 um farther                   No fault, no unchanged net moved; setup at SS
                                                          -129.5 ps
7     OA21 kept and split into OR2 and AND2 only on a     The router found no way into the output of one
      shared spare (9 gates), one free track on M2        OR2 past a held neighbour, and with both routed
      and two above beside clock wires of 1 um and        the two wires met; with that spare refused, two
      more                                                trimmed tie wires met end to end
====  ==================================================  ==================================================

The causes, as read from the faults and paths:

* An OA21 spare's ``A2`` and ``B`` pins lie 54 nm apart. In most of the
  islands' OA21 spares the tie wire runs on one of the two M2 tracks above
  both pins and another net on the only other one, so the two new wires end
  face to face on the one free track, which breaks the end-of-line rules
  whichever of them is routed again. Only 18 of the 57 OA21 spares of the
  centre band have a track of their own for each input, and the change
  logic maps onto 21 OA21 that use all three inputs.
* Without OA21, the halt logic's OR of the take enables drives the 24
  quantity bits through a buffer of another island (try 6, 121 ps on
  ``spare_registers_54``), and try 5 put the ``CTRL.HALT`` next state
  through an OAI22 of the sequencer island, 25 fF away (299 ps).
* Removing a stub that ends a tie wire moves the tie's line end back, where
  it can meet a neighbouring tie's end (``spare_sequencer_low_10`` against
  ``spare_sequencer_low_6``); leaving the stub's metal in place leaves a dead
  end at each removed pin (78 of them), and neither can be cleared by
  routing new wires.
* Clock arrivals. With one free track beside clock wires of 5 um and more on
  M3 and M4 (try 5), 86 clock nets took up to 0.71 fF more coupling from the
  new wires, and the arrival of ``clk`` at SS differed from revision B's by
  up to +0.783 ps (90 sinks above 0.5 ps; FF +0.424 ps, ``hclk`` +0.068 ps
  at SS and +0.033 ps at FF), against +11.4 ps in release 1.1.

What try 5 shows of the aims of the confined change: no unchanged net
moved; the fix changed V1 to M4 and, by the removal of the stubs of
``_056041_`` and ``_056068_``, which ran on M5, also V4 and M5, and left V5
to M9 unchanged, which sign-off's ``[frozen]`` check confirmed
(``--only frozen,goals``, ``nets_rerouted`` 167 equal to the stage's count).
M1 itself holds no new wire, but sign-off counts the new vias onto the pins
as M1 changes. The coupled estimates of the trials were not measured.

2.3 What remains
----------------

A layout that can be signed off needs spares whose pins the held wiring
leaves room for. Two ways are open: reserve the OA21 spares' second input
track when the islands are placed (a base-layer change, which revision B1
may not make), or map the halt logic onto two-input gates and place its
high-fanout nets on spare buffers of their own islands, which the stage's
buffering does not do yet. The clock keep-off must grow to two tracks on
every layer where new wires run beside clock wires, and the arrival check
must pass with it.

3. Clock arrivals of revision B1
================================

``make clock-arrivals`` times revisions B and B1 at SS and FF, each in a
session of its own with the router's extraction, and compares the early and
late arrival of ``clk`` and ``hclk`` at every sink; it fails on a difference
above 0.5 ps, the ``CTRL.HALT`` flip-flop excepted. The own checks of
revision B1 run it. On the revision B1 database of this release, that of
release 1.1, it fails (run 023), a listed miss:

::

  clock   corner   sinks   late max  late mean  early max  early mean   above  result
  clk     SS       13215    +11.382     +7.146    +10.137      +6.522   13215  FAIL
  hclk    SS          97     +0.072     +0.057     +0.065      +0.051       0  PASS
  clk     FF       13215     +7.856     +4.349     +6.934      +3.914   13215  FAIL
  hclk    FF          97     +0.050     +0.038     +0.044      +0.034       0  PASS

The worst sink is ``u_regs.cfg_band_high_next[3]$_DFF_P_`` on
``clknet_leaf_66_clk``, the leaf that the ``CTRL.HALT`` flip-flop joins.
Against revision B itself the check passes, and it failed on the first
layout of a trial at +0.783 ps (section 2.2), so it is seen to fail and to
pass. The integration notes, section 2, give the clock latencies of the
revision B1 views, which the chip must take for revision B1.

4. Sign-off of release 1.2
==========================

The databases of release 1.2 are those of release 1.1. Each revision was
signed off with ``--release`` from a clean checkout in a folder beside the
project's, where the lock check reads the locked limits:

========  ======  =========  ===================================  ==========
Revision  Run     Commit     Verdict                              Time
========  ======  =========  ===================================  ==========
B         024     980c81a    SIGNOFF PASS, 30 checks              45 min
A         025     980c81a    SIGNOFF PASS, 29 checks              48 min
B1        026     8969b99    SIGNOFF PASS, 30 checks              52 min
========  ======  =========  ===================================  ==========

Excerpts of the output of runs 024, 025 and 026:

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 376 s
  PASS  frozen       4 of 4 items passed, 625 s
  PASS  lvs          7 of 7 items passed, 875 s
  PASS  slack        36 of 36 items passed, 1030 s
  PASS  drc          3 of 3 items passed, 2606 s
  SIGNOFF PASS mfe_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 288 s
  PASS  lvs          7 of 7 items passed, 836 s
  PASS  slack        36 of 36 items passed, 1448 s
  PASS  drc          3 of 3 items passed, 2758 s
  SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 617 s
  PASS  lvs          7 of 7 items passed, 867 s
  PASS  equiv        6 of 6 items passed, 1100 s
  PASS  slack        36 of 36 items passed, 1428 s
  PASS  drc          3 of 3 items passed, 2983 s
  SIGNOFF PASS mfe_revb1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revisions A and B were built at 980c81a and revision B1 at 8969b99, whose
files that build and sign off each revision are those of the release commit.
Runs 024 to 026 ran on 8 threads each, beside one another, the trials of
run 022, run 021 and a CI run. Their figures equal those of run 017: setup
at SS +63.2, +62.8 and +27.0 ps and hold at FF +7.8, +7.1 and +7.0 ps for
revisions A, B and B1. Sign-off counts 170 nets of revision B1 with changed
wiring against revision B, as in run 017: the 155 nets of the fix and the
15 unchanged nets that its stage moves.

5. Open
=======

* Revision B1 confined to its nets (section 2): not reached. Revision B1 of
  release 1.1 moves 15 unchanged nets, changes M1 to M7, and its clock
  arrivals differ from revision B's beyond the 0.5 ps limit (section 3).
* The aims of the confined change on crosstalk (coupled setup no worse than
  revision B's -48.4 ps at SS, hold no worse than -31.4 ps at FF) and on
  setup (within 15 ps of revision B's +62.8 ps) were not reached by any
  trial; the best setup of a trial was -129.5 ps at SS, and the coupled
  estimates of the trials were not measured. Revision B1 of release 1.1
  reads -260.1 ps of coupled setup at SS (43 endpoints) and -32.3 ps of
  coupled hold at FF (237), and +27.0 ps of setup (record 013).
* The model correction is measured at the comparison's boundary conditions
  and moves every point of a table alike; transition tables are not
  corrected, and the TT models are corrected but not compared.
