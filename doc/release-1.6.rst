.. ============================================================================
.. release-1.6.rst : release 1.6 of the sweep engine
.. ============================================================================

=====================
Release 1.6
=====================

1. Content
==========

Release 1.6 of the sweep engine ``mfe`` makes revision B1 again on revision
B's database of release 1.5, so that it carries the mends of the register
handshake, the credit counter and ``hresetn`` (record 018) like the other
revisions. Its change logic stands on new cells, since the spares of this
base missed setup by 425.8 ps (specification, section 12.7; record 019).
The interface specification also states what ``STATUS`` bits 13:8 show
while steps are in flight (section 7.2).

The sign-off of each layout in this release is given in the following
table, with the run of the run table that made it.

========  ====================================  ======================================  =========
Layout    Database                              Sign-off                                Runs
========  ====================================  ======================================  =========
A         release 1.5, commit 031e064           SIGNOFF PASS with ``--record``          065
B         release 1.5, ECO on A, commit         SIGNOFF PASS with ``--record``          072
          3d59f62
B1        ECO on B with 62 new cells, commit    SIGNOFF FAIL with ``--record`` on the   077
          5452337                               targets of a fix in metal alone, which
                                                ``signoff/pending`` lists
mfe_950   release 1.5, commit 0ab6d5d           SIGNOFF PASS with ``--record``          071
========  ====================================  ======================================  =========

With those targets listed, a second run gave SIGNOFF OPEN (run 080).
Revision B1 passes every other check of sign-off, the testbench on its
routed netlist included, with +43.2 ps of setup at SS and +7.7 ps of hold
at FF. Its netlist is equivalent to the RTL patched twice, and that of
release 1.2 is not (``make revb1-equiv-old``). The layouts were built and
signed off in the working tree at the commits named. No ``--release`` run
was made. The hand-off views were not built from these layouts (record
019, section 5), so the integration notes keep the figures of earlier
databases and say so.

2. Changes
==========

The following table lists what changes for a user of revision B1.

==========================================  ==========================================
Item                                        Release 1.6
==========================================  ==========================================
Register handshake, credit counter,         Mended as in revisions A and B (release
``hresetn``                                 1.5)
Change logic of ``CTRL.HALT``               61 new gates and a new flip-flop on free
                                            sites; no spare used, no cell moved
Wiring against revision B                   871 nets change, 17 clock nets among them
``clk`` arrival against revision B          up to 1.160 ps later at SS
``STATUS`` bits 13:8, all revisions         Documented as the launch counter, up to
                                            five below the credits held at the ports
==========================================  ==========================================

3. Open items
=============

The open items are listed in ``signoff/pending`` and in record 019:

* Revision B1 misses the targets of a fix in metal alone: 62 cells added
  against none, the base layers and V5 to M7 changed, 871 nets with changed
  wiring against 119, and ``clk`` arrivals up to 1.160 ps from revision B's
  against 0.5 ps. The metal-only method routed clean on this base but
  missed setup by 425.8 ps (run 075).
* Revision B1's coupled estimate reads -322.0 ps of setup at SS; no limit
  asks for it outside the grade.
* ``make handoff`` stops at the model comparison of revision A on arcs from
  ``hresetn``; no hand-off views of releases 1.5 and 1.6 are delivered.
* The open items of release 1.5 for the 950 MHz grade and revisions A and B
  stand (hold cells, recovery check, slot-bit budget, coupled estimates).
