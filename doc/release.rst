.. ============================================================================
.. release.rst : release 1.0 of the sweep engine
.. ============================================================================

=====================
Release 1.0
=====================

1. Content
==========

Release 1.0 of the sweep engine ``mfe`` is commit 80925bd. It holds
both revisions of the block, each built from this repository by
``make signoff`` and signed off by the sign-off command with its own
configuration. Their results are given in the following table.

========  ==============================  =================================  ==================
Revision  Database                        Sign-off                           Run
========  ==============================  =================================  ==================
A         routed, frozen at commit        SIGNOFF PASS with ``--release``,   run 009
          d317406 (netlist freeze)        29 checks, own checks pass
B         ECO on revision A's database:   SIGNOFF PASS with ``--release``,   runs 008 and 009
          133 cells added, none moved     30 checks, own checks pass
========  ==============================  =================================  ==================

Revision B differs from revision A only in the self-trade rule, selected by
``CTRL.STP_RULE`` (Sweep engine interface specification, sections 4.3 and
7.2). Its ports, pins, outline and clock tree are revision A's.

2. Deliverables
===============

The release consists of the following.

* RTL of revision A (``rtl/``) and the RTL patch of revision B
  (``eco/revb_rtl.patch``), with the testbench and reference model and their
  revision B patches.
* Constraints of the functional and scan shift modes (``constraints/``).
* Synthesis, floorplan, power grid, scan, placement, clock tree, routing and
  ECO scripts (``flow/``, ``eco/``, ``tools/``), driven by make.
* Sign-off configurations ``signoff/mfe.toml`` and ``signoff/mfe_revb.toml``
  with the locked limits.
* Hand-off views of each revision, written by ``make handoff``: GDS, LEF,
  Liberty and SPEF at SS, TT and FF, netlist and stand-alone SDC of each mode.
  The integration notes describe them.
* The specification, interface specification, design review, integration
  notes and run records.

3. Open items
=============

Nothing is open in either sign-off configuration, and no pending row exists.
The following stay open outside sign-off, and the README gives their
figures:

* the crosstalk exposure estimated by the router's coupling model, which no
  limit asks for (integration notes, section 11);
* two control mutants that change no output, proved by the project's own
  script, which sign-off's count still shows as survivors (specification,
  section 11.2);
* one extraction for all corners in the hand-off SPEF (integration notes,
  section 10.3).
