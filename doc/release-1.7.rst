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

========  ============================  ==================================  ====
Layout    Database                      Timing models against flat timing   Run
========  ============================  ==================================  ====
A         run 065, commit 031e064       within 3.5 ps at SS and FF          083
B         run 072, commit 3d59f62       within 3.5 ps at SS and FF          083
B1        run 077, commit 5452337       within 3.5 ps at SS and FF          083
mfe_950   run 071, commit 0ab6d5d       within 3.5 ps at SS and FF          083
========  ============================  ==================================  ====

Revisions A and B and the grade, rebuilt from their scripts, gave SIGNOFF
PASS with ``--release`` (runs 085, 086 and 087), with the figures of their
``--record`` runs of release 1.5. Revision B1 keeps the SIGNOFF OPEN of
release 1.6 with its misses listed and was not run with ``--release``,
which they would fail.

2. Changes
==========

The following table lists what changes for a user of the views.

==========================================  ==========================================
Item                                        Release 1.7
==========================================  ==========================================
Timing models, ``hresetn``                  Setup and hold on both edges; the chip
                                            cuts the fall in its own constraints
Views of every layout                       Written from the delivered databases
Comparison of the models                    Arcs of a held input disabled in the
                                            writer's view where a cell has several
                                            held inputs
Integration notes                           Clock latencies, timing models, power,
                                            static drop, scan chains and crosstalk
                                            estimates of the delivered databases
==========================================  ==========================================

3. Open items
=============

The open items of release 1.6 stand, as ``signoff/pending`` and records 019
and 020 list them: revision B1's misses of the targets of a fix in metal
alone and its coupled estimate, and the grade's hold cells, recovery
check, slot-bit budget and robustness.
