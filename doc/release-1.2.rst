.. ============================================================================
.. release-1.2.rst : release 1.2 of the sweep engine
.. ============================================================================

=====================
Release 1.2
=====================

1. Content
==========

Release 1.2 of the sweep engine ``mfe`` is commit 4bcff9e. It makes the
timing models of every revision hold against chip timing on every port arc,
and adds a chip-view run and a clock-arrival check to the hand-off. The
databases of all three revisions are those of release 1.1: revisions A and B
on the netlist frozen at commit d0edcf3, and revision B1, the metal-only
fix on revision B's database. A revision B1 confined to the nets that it
changes was tried and did not reach a layout that can be signed off
(record 014, section 2); it stays open.

The sign-off of each revision in this release is given in the following
table, with the run of the run table that made it.

========  ==============================  =====================================  =========
Revision  Database                        Sign-off                               Runs
========  ==============================  =====================================  =========
A         that of release 1.1             SIGNOFF PASS with ``--release``        025
B         that of release 1.1             SIGNOFF PASS with ``--release``        024
B1        that of release 1.1             SIGNOFF PASS with ``--release``        026
========  ==============================  =====================================  =========

Runs 024 and 025 signed revisions B and A off from a clean checkout of
commit 980c81a. The files that their sign-off reads (configuration, limits,
design, RTL, testbench, constraints and the layout stages of revisions A and
B) are the same at 980c81a and at the release commit; the commits between
them change the hand-off scripts, the run table, documents and nothing that
builds revision A or B. Run 026 signed revision B1 off from a clean checkout of commit 8969b99, whose files that build and sign off revision B1 are those of the release commit; it rebuilt the revision B1 stage there, and its DEF equals that of run 017.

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
Documents                       Integration notes, sections 10.1 and 10.2; record 014
==============================  ==================================================================

3. Open
=======

The following stay open at release 1.2; the README gives the same list.

* Revision B1 is that of release 1.1: its metal-only stage moved 15
  unchanged nets, eight of them clock nets, and changes M1 to M7. The
  clock-arrival check fails on it: ``clk`` arrives up to +11.4 ps later than
  in revision B at SS and +7.9 ps at FF, and ``hclk`` differs by at most 0.07 ps (run 023). A stage confined to
  the changed nets was tried (record 014, section 2): its best layout moved
  no unchanged net and kept V5 to M9, but missed setup at SS by 129.5 ps,
  and its clock arrivals differed by up to 0.78 ps.
* Crosstalk is not signed off, and no limit asks for it: the router's
  coupling estimate reads -46.4 ps of setup at SS for revision A, -48.4 ps
  for revision B and -260.1 ps for revision B1 (integration notes,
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
