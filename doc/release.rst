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
configuration. Their results are given in the following table, with the
runs of the run table that made them.

========  ==============================  =================================  ==========================
Revision  Database                        Sign-off                           Runs
========  ==============================  =================================  ==========================
A         routed, frozen at commit        SIGNOFF PASS with ``--release``,   011 (freeze), 013
          d317406 (netlist freeze)        29 checks, own checks pass
B         ECO on revision A's database:   SIGNOFF PASS with ``--release``,   012 (ECO), 013
          133 cells added, none moved     30 checks, own checks pass
========  ==============================  =================================  ==========================

Run 013, the release run, gave both verdicts with ``--release``. The routed
netlist of each revision was then proved equivalent to its RTL in functional
mode (run 014), as section 4 describes.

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

3. Notes of sign-off
====================

Sign-off passed with notes on what it estimated, sampled or left out. The
notes of run 013 are given in the following table, with the figure of each
and what the project's own runs add to it. Where the revisions differ,
revision A's figure comes first.

.. list-table::
   :header-rows: 1
   :widths: 12 36 18 34

   * - Check
     - Note
     - Figure
     - Added by the project
   * - ``rtl``
     - Compare points rest on 20,000 random cycles rather than a proof
       (``u_regs.event_q[11]`` and others)
     - 9 of 41,857, 10 of 41,866
     - Equivalence proves both routed netlists equal to their RTL, these
       registers included through the outputs they reach (run 014,
       described in section 4)
   * - ``rtl``, ``equiv``
     - Compared only with ``scan_en`` and ``test_mode`` at 0, scan outputs
       not compared
     - 16 outputs
     - The scan shift check shifts a pattern through all 16 chains of each
       routed netlist, 13,233 and 13,236 flip-flops (run 013)
   * - ``mutants``
     - Mutants set aside by rule without proof and redrawn, each on a RAM's
       idle pins, unused reads, word order or scan mode
     - 19
     - None
   * - ``mutants``
     - Control mutants that survive (``bitmap_changed_q`` stuck at 0, the DW
       gate enable stuck at 1)
     - 2 of 20
     - ``make mutant-proofs`` proves that neither changes an output
       (specification, section 11.2)
   * - ``crossings``
     - The ``rst_n`` bypass of the reset synchronizer in shift mode is listed
       with a reason and not verified
     - 1 crossing
     - None
   * - ``crossings``
     - Structure only, with Gray coding, pulse widths and data stability left
       to the testbench
     - 503, 504 crossings
     - The testbench and the protocol model of the register handshake
       (specification, section 11.3)
   * - ``crossings``
     - Shift mode is not searched, and an input that the SDC times against a
       clock is taken as synchronous unless listed
     - -
     - None
   * - ``structure``
     - Constant outputs and unread inputs are listed with a reason
     - 8 and 1
     - None
   * - ``power``
     - Activity comes from a simulation without cell delays, so glitch power
       is left out
     - 77.15, 77.18 mW at TT
     - None
   * - ``power``
     - SRAM power is only what Liberty and the locked macro power give, so
       power and IR drop are estimates
     - 68.4 mW in the macros
     - None. The locked figures are the specification's 1.5 mW per bank and
       0.4 mW per directory (integration notes, section 7.3)
   * - ``ir``
     - Static, with ideal supplies at the 15 M9 pin shapes of each rail
     - 1.71% (11.9 mV) on VDD
     - None. The integration notes, section 7.2, give the chip grid's share
       of the limit
   * - ``slack``
     - Paths through the SRAMs are estimates, because their timing views are
       typical only
     - -
     - None
   * - ``corners``
     - One set of RC rules serves the slow and the fast corner
     - -
     - None
   * - ``drc``
     - The deck ran on a sample of windows, and another seed draws others
     - 85 of 425 windows
     - The router's detailed route ends with no violation of its own rules on
       either revision (run 013)
   * - ``drc``
     - Markers in rules that stock blocks also break are not judged
     - 51,978, 52,300 in 12 rules
     - None
   * - ``drc``, ``lvs``
     - The SRAMs are black boxes, taken as their LEF pins
     - 18 macros
     - None
   * - ``lvs``
     - The kit has no LVS deck. Metal and vias were traced to the cells' pins,
       and no device was extracted
     - -
     - None
   * - ``routing``
     - Nets with a non-default rule were held to the LEF's spacing, not to
       that rule's
     - -
     - None
   * - ``electrical``
     - Neither Liberty nor the SDC limits fanout
     - -
     - None
   * - ``frozen``
     - Revision A's configuration freezes nothing. Revision B's clock tree
       allows the changes of the three new flip-flops
     - 3 changes
     - None
   * - ``antenna``, ``rebuilt``, ``levels``, ``faults``
     - Not applicable, as the kit has no antenna rules and the configurations
       list no rebuilt view, hardened macro or fault
     - -
     - None

4. Equivalence with the RTL
===========================

Equivalence proved the routed netlist of each revision of run 013 equal to
its RTL, the patched RTL for revision B, with ``scan_en`` and ``test_mode``
held at 0 (run 014). On each revision every one of its 2,332 compare points
was proved: the 884 outputs other than the scan outputs, the 1,274 input pins
of the SRAM macros and the 174 inputs of the 58 clock gates. None was left
open or undecided.

Equivalence matches registers by their behaviour rather than pairing them by
name. The registers that sign-off's rtl check left to random cycles (nine in
revision A and ten in revision B) are therefore not compare points of their
own, and they are covered only through the outputs that they reach. A fault
put into the logic ahead of ``u_regs.event_q[11]`` made the proof fail at the
AHB-Lite read data (run record 009, section 3).

The following were not proved:

* the next-state function of each of those registers taken alone, which
  sign-off still counts as resting on random cycles;
* scan mode and the 16 scan outputs, which are left to the scan shift check;
* glitches on clocks and resets;
* reset values, because equivalence lets the RTL start in whatever state
  matches the netlist (sign-off's rtl check proved the resets of every
  register).

5. Open items
=============

Nothing is open in either sign-off configuration, and no pending row exists.
The following stay open outside sign-off, with their figures in the README
and in section 3:

* the crosstalk exposure estimated by the router's coupling model, which no
  limit asks for (integration notes, section 11);
* two control mutants that change no output, proved by the project's own
  script, which sign-off's count still shows as survivors (specification,
  section 11.2);
* one extraction for all corners in the hand-off SPEF (integration notes,
  section 10.3);
* the notes of section 3 that no run of the project covers, chiefly the DRC
  sample of 85 of 425 windows and glitch power.
