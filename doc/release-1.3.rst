.. ============================================================================
.. release-1.3.rst : release 1.3 of the sweep engine
.. ============================================================================

=====================
Release 1.3
=====================

1. Content
==========

Release 1.3 of the sweep engine ``mfe`` is commit 39fbfc3. It adds
the 950 MHz grade ``mfe_950``: revision B1's function laid out afresh for a
core period of 1.052 ns, as a drop-in for the 850 MHz layout in the same
outline, pins, macro places, power grid and reserved M7 tracks (Sweep engine
specification, section 13; record 016). Revisions A, B and B1 at 850 MHz
keep the databases of release 1.2: their scripts now take the grade's
settings, with defaults that rebuild the same DEF files and netlists byte
for byte.

The sign-off of each layout in this release is given in the following
table, with the run of the run table that made it.

========  ==============================  =====================================  =========
Layout    Database                        Sign-off                               Runs
========  ==============================  =====================================  =========
A         that of release 1.2             SIGNOFF PASS with ``--release``        037
B         that of release 1.2             SIGNOFF PASS with ``--release``        038
B1        that of release 1.2             SIGNOFF PASS with ``--release``        039
mfe_950   new, 1.052 ns                   SIGNOFF PASS with ``--record`` and     042, 043
                                          ``--release``
========  ==============================  =====================================  =========

Runs 037 to 039 signed revisions A, B and B1 off from a clean checkout of
commit f21d652, in which all three were rebuilt. The constraints and
sign-off configurations that they read are the same at f21d652 and at the
release commit, and their DEF files and netlists, rebuilt again with the
scripts of the release, are the same as in those runs. The grade was built
with ``make mfe-950`` at commit fc5cccc (run 041), a clean checkout of that
commit rebuilt nothing and was signed off with ``--record`` (run 042), and a
clean checkout of commit 0a51bf6, which holds the recorded figures, with
``--release`` (run 043). The files that build and sign off the grade are
the same at both commits and at the release commit, but for
``signoff/pending``, which the release commit adds with one row of the
project's own: the crosstalk estimate, which sign-off does not judge. An
earlier build of the grade (commit f087d76) met that estimate but failed
sign-off's crossing check and power check (run 040, record 016, section 1).

2. The grade
============

The grade's targets and figures, from runs 041 and 042, are given in the
following table.

=================================  ============================  =========================
Target                             Limit                         Grade
=================================  ============================  =========================
Setup at SS, 5% OCV                slack >= 0 at 1,052 ps        +45.3 ps
Hold at FF and SS                  slack >= 0                    +13.9 ps, +38.2 ps
Coupled estimate, setup SS and     both >= 0                     -2.5 ps (2 endpoints,
hold FF                                                          open), +9.5 ps
Slot-bit path                      slack >= 0                    +149.0 ps
Port budgets                       547, 427 and 377 ps inside    pass
SLVT share                         at most 32%                   15.9% of 80,743 cells
Static IR drop                     within 3% per rail            1.89% VDD, 1.79% VSS
Fill rate                          14.4 fills per ns             15.2 fills per ns
First fill                         at most 8 cycles              7 cycles
Outline, pins, macros, grid, M7    revision A's                  equal
Global route overflow, DRC, LVS    none, clean                   0, 0, pass
Standard cells at synthesis        at most 96,000                54,671
Power on the workload              reported                      85.7 mW (A: 77.1 mW),
                                                                 leakage 2.53 mW (2.44)
=================================  ============================  =========================

The hand-off views of the grade are in ``build/handoff/mfe_950`` (run 044),
and the integration notes, section 13, give what equals the 850 MHz layout
and what differs.

3. Changes since release 1.2
============================

The changes are listed in the following table.

==============================  ==================================================================
Area                            Change
==============================  ==================================================================
Constraints                     The core period comes from ``CORE_PERIOD``, 1,176 ps when unset;
                                make sets it for the grade from its locked limits
Sign-off                        ``signoff/mfe_950.toml`` with the locked
                                ``signoff/mfe_950.limits.toml``; the modes of the 850 MHz layouts
                                moved to ``signoff/mfe_modes.toml``
Build                           The layout stages are one make macro, built for revision A in
                                ``build/pnr`` and for the grade in ``build/mfe_950``
                                (``make mfe-950``); the grade's settings in
                                ``flow/settings_950.tcl`` are read last
Synthesis                       A build may keep named nets apart; the grade keeps the port
                                reset's bypass
Floorplan and placement         Pins copied from a routed DEF; the first placement sees them
Hold                            Memory inputs repaired to their own need, with the delay cells
                                ahead of the gate where a late path joins
Crosstalk                       Clock trees double-spaced above the leaves; rounds of repair on
                                the detailed routes with the coupling counted; more hold in hand
                                at the fill and level-update outputs during them
Checks                          ``make mfe-950-dropin`` (drop-in against revision A's routed
                                DEF), ``mfe-950-crosstalk`` (fails on a coupled miss),
                                ``mfe-950-path-budgets`` (budgets from the period, fails on
                                negative slack), ``mfe-950-trial`` (path classes on global
                                routes), ``mfe-950-own-checks``, ``mfe-950-equiv``
Hand-off                        Views of the grade in ``build/handoff/mfe_950``
Documents                       Specification, section 13; design review of the grade; integration
                                notes, section 13; record 016; run table rows 033 to 044
==============================  ==================================================================

4. Open
=======

The following stay open at release 1.3; the README gives the same list.

* The grade's coupled setup estimate is -2.5 ps on ``md_valid`` and
  -1.8 ps on the enable of the level-update head clock gate, against zero
  (record 016, sections 3 and 6; ``signoff/pending``).
* The grade holds 15,364 hold cells against revision A's 4,589, from hold
  repair with the coupling counted at FF.
* The trials of the grade varied by up to 60 ps of coupled setup between
  placements; the committed flow rebuilds the delivered layout exactly.
* Revision B1's coupled setup estimate is -173.5 ps on 43 endpoints, and
  crosstalk of revisions A, B and B1 is not signed off (release 1.2).
* The crosstalk fixes of revision A cost 730 cells, and its memory-input
  delay cells (2,481) exceed the hold plan's 2,400 (record 010).
* Revision A's slot-bit path takes 744.8 ps against its budget of 700 ps,
  at +94.0 ps of slack.
* The model correction is measured at the comparison's boundary conditions;
  transition tables are not corrected, and the TT models are corrected but
  not compared.
* Sign-off counts two control mutants as survivors on every revision and
  the grade; ``make mutant-proofs`` proves both equivalent.
* After a core reset revisions B and B1, and the grade, take orders under
  rule A and trading until software writes ``CTRL``.
