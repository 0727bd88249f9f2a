.. ============================================================================
.. 009-netlist-freeze-and-release.rst : sign-off of both revisions, release 1.0
.. ============================================================================

=========================================================
Run 009: netlist freeze and sign-off of both revisions
=========================================================

1. Netlist freeze
=================

``make signoff`` was run from a clean checkout of commit d317406, on 8
threads, with ``--record``. It rebuilt revision A from synthesis to GDS, ran
the ECO of revision B on the routed database, and signed off both. It took
68 minutes.

::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

Revision A passed every check of the sign-off command and every own check::

    SIGNOFF PASS mfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  scan shift: 16 chains, 13233 flops, build/pnr/final.v
    PASS  reset X check on build/pnr/final.v: 588 samples, no unknown control output
    PASS  SLVT share 1.2% of 68936 standard cells (limit 32%), build/pnr/final.v
    PASS  floorplan and scan: 0 failure(s)

The netlist was frozen at that commit (specification, section 9.2). The slack
of each mode and corner is given in the following table, in ps. The worst
setup is the AHB-Lite output path from ``hresetn`` to ``hresp``; the worst
internal setup at SS is +104.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Corner
     - Setup
     - Hold
     - Worst hold endpoint
   * - ``func``
     - SS
     - +77.2
     - +29.5
     - AHB-Lite write data input
   * - ``func``
     - TT
     - +107.4
     - +15.4
     - scan input of chain 13
   * - ``func``
     - FF
     - +123.7
     - +8.4
     - AHB-Lite write data input
   * - ``shift``
     - SS
     - +1,352.4
     - +29.5
     - AHB-Lite write data input

Revision B in the same run passed every check but the four that run the
testbench (run 008, section 4), because that commit did not yet hold the
revision B testbench patch.

2. Release run
==============

``make signoff`` was run again from a clean checkout of commit 80925bd,
which adds the revision B testbench patch and the wait-state cases, on 8
threads, with ``--release``, so that nothing could stay open::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt both revisions, with the same figures as the freeze run, and the
record check of each configuration compared them with ``runs/signoff.csv``.
It took about 65 minutes. The ECO and its checks gave the figures of run 008,
and revision B's ``frozen`` check and its goal of at most 150 moved cells
(0 moved) passed.
The verdicts and the own checks are given below.

::

    SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mfe_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutation check caught 30 of 30 mutants over all modules and 18 of 20 in
control logic on revision A, and 30 of 30 and 18 of 20 on revision B; coverage was
99.8% of lines and 99.7% of branches on both. The own checks passed on both
revisions: scan shift (13,233 and 13,236 flip-flops), the reset X check on
the RTL and on the synthesized and routed netlists, the SLVT share (1.2%),
and the floorplan and scan check.
