.. ============================================================================
.. release-1.4.rst : release 1.4 of the sweep engine
.. ============================================================================

=====================
Release 1.4
=====================

1. Content
==========

Release 1.4 of the sweep engine ``mfe`` is commit 8e516cb. It
recovers the 950 MHz grade ``mfe_950`` (Sweep engine specification,
section 14; record 017): the same function, limits, outline, pins, macro
places, grid and reserved M7 tracks, laid out again with hold repaired to
the paths' need and the banks clocked one level higher on the register
tree, and ended by a recovery stage on the routed database that turns SLVT
cells back to LVT where the whole design keeps its margins. Revisions A, B
and B1 keep the databases of release 1.2.

The sign-off of each layout in this release is given in the following
table, with the run of the run table that made it.

========  ==============================  =====================================  =========
Layout    Database                        Sign-off                               Runs
========  ==============================  =====================================  =========
A         that of release 1.2             SIGNOFF PASS with ``--release``        037
B         that of release 1.2             SIGNOFF PASS with ``--release``        038
B1        that of release 1.2             SIGNOFF PASS with ``--release``        039
mfe_950   recovered, 1.052 ns             SIGNOFF PASS with ``--record`` and     060, 061
                                          ``--release``
========  ==============================  =====================================  =========

The grade was built with ``make mfe-950`` from a clean checkout of commit
c91596c (run 055) and signed off there with ``--record`` (run 060), and
from a clean checkout of commit 9413e98, which adds the recorded figures,
with ``--release`` (run 061). This release changes scripts that revision
A's layout reads (the clock-tree and route stages and the shared
settings), with defaults that rebuild revision A's placed and routed DEF
and its netlist byte for byte, as the build of commit c91596c showed.
Revisions B and B1 are ECOs on that database with unchanged scripts, so
runs 037 to 039 stand for them. After commit 9413e98 the release commit
changes documents, ``signoff/pending`` and the make rule of the grade's
placement picture, which now reads the layout before the recovery; nothing
that sign-off reads.

2. The grade
============

The grade's targets and figures, from runs 055, 060 and 061, are given in
the following table, with release 1.3's beside them.

=================================  ============================  ===================  ===================
Target                             Limit                         Release 1.4          Release 1.3
=================================  ============================  ===================  ===================
Setup at SS, 5% OCV                slack >= 0 at 1,052 ps        +42.9 ps             +45.3 ps
Hold at FF and SS                  slack >= 0                    +8.3 ps, +22.8 ps    +13.9 ps, +38.2 ps
Coupled estimate, setup SS and     both >= 0                     +2.9 ps, +2.2 ps     -2.5 ps, +9.5 ps
hold FF
Hold cells                         at most 7,000                 6,899                15,364
Slot-bit path                      slack >= 0                    +101.1 ps            +149.0 ps
SLVT share                         at most 32%                   1.7% of 72,744       15.9% of 80,743
Static IR drop                     within 3% per rail            1.89% VDD, 1.79%     1.89%, 1.79%
                                                                 VSS
Fill rate, first fill              14.4 per ns, 8 cycles         15.2 per ns, 7       15.2, 7
Outline, pins, macros, grid, M7    revision A's                  equal                equal
Global route overflow, DRC, LVS    none, clean                   0, 0, pass           0, 0, pass
Power on the workload              reported                      85.5 mW              85.7 mW
Standard-cell leakage              reported                      0.116 mW             0.205 mW
Recovery check                     no recoverable cell           fails (50 SLVT)      -
=================================  ============================  ===================  ===================

The hand-off views of the grade are in ``build/handoff/mfe_950`` (run 055's
database), and the integration notes, section 13, give its clock latency,
port timing and power.

3. Changes since release 1.3
============================

The changes are listed in the following table.

==============================  ==================================================================
Area                            Change
==============================  ==================================================================
Hold repair                     The grade repairs hold with no margin in the clock-tree stage,
                                none on global routes (``global_route_hold_repair``), 2 ps on
                                the detailed routes with the coupling counted and 15 ps at the
                                east outputs
Clock tree                      Memories named by ``memory_clock_raised_cells`` hang one level
                                higher on the register tree; the grade names the banks
Recovery                        ``flow/recover.tcl`` on the routed database: setup victims
                                spaced on trial, SLVT to LVT and hold cells removed, each set
                                judged by the whole design's coupled timing in both modes
Checks                          ``make mfe-950-recover-check``, ``mfe-950-audit``,
                                ``mfe-950-spread``, ``mfe-950-power``; the grade's checks,
                                pictures, hand-off and sign-off read the recovered layout
Robustness                      ``PLACEMENT_SEED`` builds the layout in folders of its own
Documents                       Specification, section 14; design review rows RC-1 to RC-5;
                                integration notes, section 13; record 017; run table rows 045
                                to 061
==============================  ==================================================================

4. Open
=======

The following stay open at release 1.4; the README gives the same list.

* The grade's recovery check finds 50 SLVT cells that it judges
  recoverable on the final database, which the recovery stage had refused
  against its own timing (record 017, section 3; ``signoff/pending``).
* Placer seed 3 misses the coupled targets (-11.7 ps setup, -5.7 ps hold
  at FF), and seeds 2 and 3 exceed 7,000 hold cells (record 017,
  section 5).
* The recovery stage's two-mode timing reads -22.1 ps of shift-mode hold
  from ``rst_n`` that sign-off does not see; the difference was not traced.
* Revision B1's coupled setup estimate is -173.5 ps on 43 endpoints, and
  crosstalk of revisions A, B and B1 is not signed off (release 1.2).
* The items of release 1.3 that the grade did not change stay: revision
  A's slot-bit path over its budget, the model correction's limits, the two
  control mutants that ``make mutant-proofs`` proves equivalent, and rule A
  after a core reset until software writes ``CTRL``.
