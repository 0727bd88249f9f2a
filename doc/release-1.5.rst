.. ============================================================================
.. release-1.5.rst : release 1.5 of the sweep engine
.. ============================================================================

=====================
Release 1.5
=====================

1. Content
==========

Release 1.5 of the sweep engine ``mfe`` mends three faults at the ports in
the RTL that every revision carries (design review rows P-1 to P-3; record
018): a write answered ERROR across a short core reset no longer takes
effect, a stray ``fill_credit`` pulse early in a sweep is ignored and
counted, and an ``hresetn`` that falls at the edge of a raise no longer
tears the held request. Revision A was laid out again, revision B made
again by its ECO, and the 950 MHz grade laid out again. The interface
specification also gains the corrections of sections 6, 7.2, 7.3 and 8.3
listed in record 018.

The sign-off of each layout in this release is given in the following
table, with the run of the run table that made it.

========  ==============================  =====================================  =========
Layout    Database                        Sign-off                               Runs
========  ==============================  =====================================  =========
A         laid out again, commit 031e064  SIGNOFF PASS with ``--record``         065
B         ECO on A, commit 3d59f62        SIGNOFF PASS with ``--record``         072
B1        none with the mends             not signed off (section 3)             \-
mfe_950   laid out again, commit 0ab6d5d  SIGNOFF PASS with ``--record``         071
========  ==============================  =====================================  =========

Each layout was built and signed off in the working tree at the commit
named, whose uncommitted changes touched no input of that layout. No
``--release`` run was made. The hand-off views were not built from these
layouts, so the views and the integration notes' figures are those of
release 1.4.

2. Changes at the ports
=======================

The following table lists what a user of the ports sees change.

==========================================  ==========================================
Case                                        Release 1.5
==========================================  ==========================================
Request that reaches the core in the first  ERROR after the 15-cycle wait, or dropped
six ``clk`` cycles after a core reset       by the ``hclk`` side with ERROR; never
                                            performed (interface specification,
                                            section 8.3)
``fill_credit`` pulse while steps are in    Judged against ``FILL_CREDITS`` less the
flight                                      beats sent and not returned; ignored and
                                            counted when that count is full
``hresetn`` falling at any time             Only its release is timed; a request that
                                            it cuts carries one transfer's values
Wait states of interface section 7.4        Unchanged for transfers whose address
                                            phase comes after the core left reset
==========================================  ==========================================

3. Open items
=============

The open items are listed in ``signoff/pending`` and in record 018,
section 6:

* Revision B1 has no database with the mends. Its metal-only ECO ended with
  10 violations after ten rounds on revision B's new database, 8 at best,
  in three attempts (record 018, section 3). Release 1.2's revision B1
  database stays the last one signed off, without the mends.
* The grade holds 7,666 hold cells against the ceiling of 7,000, and its
  recovery check finds 200 SLVT cells that could return to LVT.
* The grade's slot bit takes 591.0 ps against its 576 ps budget, at
  +110.0 ps of slack.
* The router's coupled estimate of revisions A and B reads -104.0 and
  -108.1 ps of setup at SS; no limit asks for it outside the grade.
