.. ============================================================================
.. release-1.7.rst : release 1.7 of the sweep engine
.. ============================================================================

=====================
Release 1.7
=====================

1. Content
==========

Release 1.7 of the sweep engine ``mfe`` delivers the hand-off views of the
delivered databases (record 020). Their layouts are those of release 1.6
and were not changed. The views of each layout are given in the following
table, with the run of the run table that wrote them.

========  ============================  ==========================================  ====
Layout    Database                      Timing models against flat timing           Run
========  ============================  ==========================================  ====
A         run 065, commit 031e064       within 3.5 ps at SS and FF                  081
B         run 072, commit 3d59f62       within 3.5 ps at SS and FF                  081
B1        run 077, commit 5452337       within 3.5 ps at SS and FF                  081
mfe_950   run 071, commit 0ab6d5d       within 3.5 ps at FF; at SS 17 arcs up to    082
                                        6.17 ps early
========  ============================  ==========================================  ====

The sign-off of each layout is that of release 1.6: SIGNOFF PASS with
``--record`` for revisions A and B and the grade, and SIGNOFF OPEN for
revision B1 with its misses listed. No ``--release`` run was made.

2. Changes
==========

The following table lists what changes for a user of the views.

==========================================  ==========================================
Item                                        Release 1.7
==========================================  ==========================================
Timing models, ``hresetn``                  Setup and hold on both edges; the chip
                                            cuts the fall in its own constraints
Views of every layout                       Written from the delivered databases
Integration notes, sections 2, 10 and 13.2  Clock latencies, corrections and model
                                            comparison of the delivered databases
==========================================  ==========================================

3. Open items
=============

The open items are listed in ``signoff/pending`` and in records 019 and 020:

* The grade's SS timing model gives 17 late clock-to-output arcs to a
  rising ``md_valid`` and ``fill_valid`` up to 6.17 ps early, against the
  tolerance of 3.5 ps.
* The open items of release 1.6 stand: revision B1's misses of the targets
  of a fix in metal alone, its coupled estimate, and the grade's hold
  cells, recovery check, slot-bit budget and coupled estimates.
