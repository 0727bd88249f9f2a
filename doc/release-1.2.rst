.. ============================================================================
.. release-1.2.rst : release 1.2 of the sweep engine
.. ============================================================================

=====================
Release 1.2
=====================

1. Content
==========

Release 1.2 of the sweep engine ``mfe`` is commit 5a43be7. It makes
the timing models of every revision hold against chip timing on every port
arc, adds a chip-view run and a clock-arrival check to the hand-off, and
makes revision B1 again as a metal change confined to the nets that it
changes (record 015). Revisions A and B are those of release 1.1, on the
netlist frozen at commit d0edcf3. An earlier cut of this release, commit
4bcff9e, delivered revision B1 of release 1.1 (record 014).

The sign-off of each revision in this release is given in the following
table, with the run of the run table that made it.

========  ==============================  =====================================  =========
Revision  Database                        Sign-off                               Runs
========  ==============================  =====================================  =========
A         that of release 1.1             SIGNOFF PASS with ``--release``        025
B         that of release 1.1             SIGNOFF PASS with ``--release``        024
B1        confined to its nets            SIGNOFF PASS with ``--release``        032
========  ==============================  =====================================  =========

Runs 024 and 025 signed revisions B and A off from a clean checkout of
commit 980c81a. The files that their sign-off reads (configuration, limits,
design, RTL, testbench, constraints and the layout stages of revisions A and
B) are the same at 980c81a and at the release commit; the commits between
them change the hand-off scripts, the revision B1 stage, the run table and
documents, and nothing that builds revision A or B. Revision B1 was
signed off from clean checkouts in which the stage was rebuilt, with a DEF
equal to that of runs 027 and 028: with ``--release`` on commit 34c9d97 it
failed the record check alone (run 029), since its setup slack, +58.4 ps,
differed from release 1.1's recorded +27.0 ps; ``--record`` then wrote its
figures (run 031), and ``--release`` passed on commit e16536e, which
holds them (run 032). The files that build and sign off revision B1 are the
same at both commits and at the release commit.

Release 1.1 (commit 6139e25) stays buildable from its own commit, and its
records are unchanged.

2. Changes since release 1.1
============================

The changes are listed in the following table.

==============================  ==================================================================
Area                            Change
==============================  ==================================================================
Timing models                   Corrected after the writer by the difference between flat timing
                                as the chip sees it and the writer's view, in the pessimistic
                                direction only (``scripts/handoff_correct.py``); the models as
                                written are kept in ``written/``
Hand-off comparison             The corrected models against flat timing with no arc disabled,
                                and the models as written against the writer's view, both within
                                3.5 ps (``make handoff-compare``)
Chip view                       ``chip_view_SS.rpt`` and ``chip_view_FF.rpt`` of each revision:
                                the delivered netlist timed as a chip does, and again with the
                                writer's arcs disabled
Clock arrivals                  ``make clock-arrivals`` compares revision B1's clock arrivals with
                                revision B's at every sink, at SS and FF, and fails above 0.5 ps;
                                the own checks of revision B1 run it
Revision B1                     Made again on revision B's database as a metal change confined to
                                the nets that it changes: change logic mapped by hand onto the
                                spares, every unchanged wire held, branches from the nearest pin
                                of each joined net, keep-off beside clock wires; 149 nets changed
                                and none moved, V5 to M9 unchanged, clock arrivals within 0.441 ps
                                of revision B; ``nets_rerouted`` goal in ``signoff/mfe_revb1.toml``
Documents                       Integration notes, sections 2, 10, 11 and 12; specification,
                                section 12.4; records 014 and 015
==============================  ==================================================================

3. Open
=======

The following stay open at release 1.2; the README gives the same list.

* Revision B1's coupled setup estimate is -173.5 ps on 43 endpoints,
  against the aim of revision B's -48.4 ps on 9: 168 ps of the loss of its
  worst path lies on revision B's own wiring up to the next-state net that
  the halt logic must read, and 73 ps on one new 133 um net between the
  sequencer and the walker, where no island lies to break it (record 015,
  section 4).
* Crosstalk is not signed off, and no limit asks for it: the router's
  coupling estimate reads -46.4 ps of setup at SS for revision A, -48.4 ps
  for revision B and -173.5 ps for revision B1 (integration notes,
  section 11).
* The crosstalk fixes cost 730 cells against the few hundred aimed at, and
  the memory-input delay cells (2,481) exceed the hold plan's 2,400
  (record 010).
* The slot-bit path takes 744.8 ps against its budget of 700 ps, at +94.0 ps
  of slack (Sweep engine specification, section 8.3).
* The model correction is measured at the comparison's boundary conditions
  (no slew at the input and clock pins, the hand-off loads) and moves every
  point of a table by the same amount; transition tables are not corrected,
  and the TT models are corrected but not compared.
* Sign-off counts two control mutants as survivors; ``make mutant-proofs``
  proves both equivalent (Sweep engine specification, section 11.2).
* After a core reset revisions B and B1 take orders under rule A and
  trading until software writes ``CTRL`` (interface specification, section
  8.1).
