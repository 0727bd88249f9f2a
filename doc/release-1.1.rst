.. ============================================================================
.. release-1.1.rst : release 1.1 of the sweep engine
.. ============================================================================

=====================
Release 1.1
=====================

1. Content
==========

Release 1.1 of the sweep engine ``mfe`` is commit 6139e25. It reopens
the base of release 1.0 once, before tapeout, to add spare-cell islands and
to fix the crosstalk exposure at its cause, freezes it again at commit
d0edcf3, remakes revision B on it with the ECO stage of 1.0, and adds
revision B1, a trading halt made in metal alone on the spares. Each revision
is built from this repository by ``make signoff`` and signed off with its own
configuration. Their results are given in the following table, with the run
of the run table that made them.

========  ==============================  =================================  ==========================
Revision  Database                        Sign-off                           Runs
========  ==============================  =================================  ==========================
A         routed, netlist frozen at       SIGNOFF PASS with ``--record``     017 (freeze), 018
          commit d0edcf3, 676 spare       and ``--release``, 29 checks,
          cells in 13 islands             own checks pass
B         ECO on revision A's database:   SIGNOFF PASS with ``--record``     017 (ECO), 018
          175 cells added, 9 removed,     and ``--release``, 30 checks,
          none moved                      own checks pass
B1        metal-only ECO on revision B's  SIGNOFF PASS with ``--record``     017 (ECO), 018, 020
          database: 70 spares used, no    and ``--release``, 30 checks,
          cell added, removed or moved    own checks pass
========  ==============================  =================================  ==========================

Run 017 made the databases from clean checkouts of d0edcf3 (revisions A and
B) and cc5860b (revision B1) and signed them off with ``--record``. Run 018
signed them off with ``--release`` from clean checkouts of f396fb2
(revision A), b6579fb (revision B) and 6139e25 (revision B1); these commits
and the release commit differ from those of run 017 in documents, the
sign-off record and the revision B1 stage alone, and the revision B1 stage
is the same at cc5860b and 6139e25. Run 020 proves the revision B1 netlist
equal to the RTL patched for revisions B and B1.

Release 1.0 (commit 80925bd) stays buildable from its own commit, and its
records and release note are unchanged in substance.

2. Changes since release 1.0
============================

The changes are listed in the following table.

==============================  ==================================================================
Area                            Change
==============================  ==================================================================
Base layout                     Thirteen spare-cell islands from the data flow, 676 spares and 88
                                ties, inputs tied, gates dont_touch (specification, section 7.7)
Crosstalk                       HB4 delay cells, a hold uncertainty on the memory inputs during
                                repair, a slew rule on long slow nets, ECO taps by the driver of
                                frozen nets (record 010)
Revision B                      The same ECO stage, with taps for frozen nets that reach new cells
                                far from their driver
Revision B1                     ``CTRL.HALT`` and ``REJ_HALTED`` (specification, section 12;
                                interface specification, sections 4.2, 5.3 and 7.2), RTL,
                                testbench and model patches in ``eco/``, a metal-only ECO stage
                                (``make eco-b1``) and ``signoff/mfe_revb1.toml``
Hand-off                        Views of all three revisions; the timing models are compared with
                                flat timing at SS and FF for every port arc (``make
                                handoff-compare``)
Checks                          The floorplan and scan check holds the spare islands to the plan;
                                the crosstalk estimate sorts its failing endpoints by cause
Documents                       Run numbers follow the run table, the sign-off notes of each
                                release are listed, a review of the B1 plan (RB1-1 to RB1-12)
==============================  ==================================================================

3. Notes of sign-off
====================

The release runs gave SIGNOFF PASS with notes on what sign-off estimated,
sampled or left out. The notes of revision A in run 018 are given in the
following table, with what the project's own runs add; revisions B and B1
carry the same notes with their own figures.

===============================================  ===============================================
Note of sign-off                                 What the project's own runs add
===============================================  ===============================================
DRC ran on 85 of the die's 425 windows, and      The router's own check of the whole die left no
56,419 markers in 13 rules that stock blocks     violation (records 011 to 013)
also break are not judged (51,978 in 1.0)
The rtl check rests 9 of 41,857 compare points   ``make equiv`` proves the placed netlist, and
on 20,000 random cycles (``u_regs.event_q``      ``make revb1-equiv`` the revision B1 netlist,
and others)                                      equal to their RTL in functional mode
The ``rst_n`` crossing is listed with a reason   The testbench's ``resets`` run and the reset
and not verified                                 X check of every revision
Glitch power is left out; SRAM power and IR      None; the figures are estimates
drop rest on typical-only views
One set of RC rules serves SS and FF             None; the hand-off SPEF is the same at every
                                                 corner
Nets with a non-default rule are held to the     None
LEF's spacing, not to the rule's
No LVS deck: metal and vias traced to the        None
cells' pins, no device extracted
Two control mutants survive (a bitmap flag       ``make mutant-proofs`` proves that neither
stuck at 0, the write-back gate enable stuck     changes an output (specification, section
at 1); 19 mutants set aside by rule              11.2)
===============================================  ===============================================

4. Open
=======

The following stay open at release 1.1; the README gives the same list.

* Crosstalk is not signed off, and no limit asks for it. The router's
  coupling estimate reads -46.4 ps of setup at SS (13 endpoints) and
  -31.4 ps of hold at FF (239) for revision A, -48.4 ps (9) and -31.4 ps
  (234) for revision B, and -260.1 ps (43) and -32.3 ps (237) for revision
  B1, whose halt logic runs on long nets between spares (integration notes,
  section 11). Release 1.0 read -143.5 ps and -48.4 ps for revision A.
* The crosstalk fixes cost 730 cells against the few hundred aimed at, and
  the memory-input delay cells (2,481) exceed the hold plan's 2,400
  (record 010).
* The slot-bit path takes 744.8 ps against its budget of 700 ps, at +94.0 ps
  of slack (Sweep engine specification, section 8.3).
* The timing models of every revision are 7.6 ps optimistic at SS (3.5 ps
  tolerance) on the setup of ``fill_credit``; every other arc agrees
  (integration notes, section 10.2).
* Revision B1's metal-only stage moved 15 unchanged nets, eight of them
  clock nets, and changes M1 to M7. Its mean ``clk`` latency at SS is
  6.2 ps later than revision B's, and its setup slack is +27.0 ps against
  +62.8 ps (record 013).
* Sign-off counts two control mutants as survivors; ``make mutant-proofs``
  proves both equivalent (Sweep engine specification, section 11.2).
* After a core reset revisions B and B1 take orders under rule A and
  trading until software writes ``CTRL`` (interface specification, section
  8.1).
