.. ============================================================================
.. 008-eco-revision-b.rst : revision B by ECO on the frozen database
.. ============================================================================

====================================================
Record 008: revision B by ECO on the frozen database
====================================================

1. Run
======

In run 012, ``make eco`` read the routed revision A database of the netlist
freeze (run 011) and made the change of the specification, section 10.5, as
one scripted stage (``flow/eco.tcl`` with ``eco/settings.tcl``). The cones of
the four changed and new registers came from the synthesized netlist of the
patched RTL (``build/revb/syn/mfe.v``), written out by
``scripts/eco_cones.py``. The stage took about 3 minutes on 4 threads, most
of it in the incremental detailed route.

::

    eco: u_regs.cfg_stp_rule$_DFF_P_ in the scan chain behind u_regs.cfg_enable$_DFF_P_
    eco: u_sequencer.stp_all_q$_DFFE_PP_ in the scan chain behind u_sequencer.stp_q$_DFFE_PP_
    eco: u_sequencer.stp_optin_q$_DFF_P_ in the scan chain behind u_sequencer.stp_all_q$_DFFE_PP_
    eco: 133 cells added, 8 removed, 0 moved, 0 resized, 246 nets rerouted
    eco: detailed route leaves 0 violations

2. What was added
=================

The cells of the ECO are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part
     - Cells
     - Note
   * - New flip-flops
     - 3
     - ``SDFHx1``, on the clock nets of ``cfg_enable`` (gated) and ``stp_q``
   * - Cones of the new flip-flops and of ``hs_rdata[1]``
     - 55
     - Copied from the patched netlist; the reset takes the existing
       ``u_reset_sync.rst`` net
   * - Bank outputs, 16 ports
     - 48
     - AOI21, INV and AO22 at owner bit 0 of each compare
   * - Rule nets
     - 2
     - Inverters at the two sequencer flip-flops
   * - Repair buffers
     - 25
     - Repair of the new nets only, chiefly the two rule nets to all 16 ports
   * - Removed
     - 8
     - Gates of the old cone of ``hs_rdata[1]`` that drove nothing after it

No frozen cell moved or changed size. The legalizer placed every new cell
with all frozen cells locked, so the unlock distance of the plan was not
needed.

3. Checks
=========

``make revb-equiv`` proved the ECO netlist equivalent to the patched RTL,
and proved it again on the ECO netlist of run 013 (run 014, record 009,
section 3). Sign-off of revision B (``signoff/mfe_revb.toml``) compared the
final database with the frozen revision A database: the clock tree, pins and
outline are unchanged apart from the three new flip-flops, which the
``[frozen]`` table lists.

The first ECO of this branch copied a second gate of the reset's scan bypass,
which synthesis had built for ``CTRL.STP_RULE``. The crossing check took the
copy as a new path from ``rst_n`` to that flip-flop::

    FAIL  crossings    6 of 7 items passed
            fail reset/rst_n: rst_n to u_regs.cfg_stp_rule: stage 1 of 2 (u_regs.cfg_stp_rule)
            must feed one flip-flop of its own clock and nothing else

A cone now takes a named net of the frozen netlist wherever its gate copies
that net's driver, and the check passes.

4. Result
=========

The sign-off figures of revision A in run 011 and of revision B in run 012,
both from the netlist freeze at commit d317406, are given in the following
table, in ps where not marked. The mask path is the owner bits' path through
the self-trade mask into the captured fillable quantity, from the path budget
report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A (frozen)
     - Revision B (ECO)
   * - Setup, func SS (worst, internal)
     - +77.2, +104.7
     - +77.2, +103.4
   * - Hold, func FF and SS
     - +8.4, +29.5
     - +8.7, +29.5
   * - Setup, shift SS
     - +1,352.4
     - +1,314.4
   * - Mask path at SS, delay and slack
     - 249.7, +583.0
     - 277.9, +554.7
   * - Worst bank read to capture, delay and slack
     - 249.7, +583.0
     - 304.6, +528.0
   * - Cells added, removed, resized, moved
     - -
     - 133, 8, 0, 0
   * - Nets rerouted (ECO stage; sign-off's count of changed wiring)
     - -
     - 246; 523
   * - Cell area, um2
     - 9,547.5
     - 9,558.7
   * - Static IR drop, VDD
     - 1.71%
     - 1.71%
   * - Power at TT on the workload, mW
     - 77.15
     - 77.18

In run 012 every layout, timing and logic check of revision B passed,
``frozen`` with no change to the clock tree, pins or outline beyond the three
listed flip-flops, and ``goals`` with no moved cell. The checks that run the
testbench failed only in the ``ahb`` run, which expected ``CTRL`` bit 1 to
read zero as in revision A; the commit had not yet the testbench patch of
revision B. With the patch (commit 014d772), every testbench run passes on
the patched RTL and netlists (run 013, record 009, section 2). The own checks
passed on the ECO database: scan shift through all 16 chains (13,236
flip-flops, three more than revision A), the reset X check on the patched RTL
and on the synthesized and ECO netlists, the SLVT share (1.2%) and the
floorplan and scan check.
