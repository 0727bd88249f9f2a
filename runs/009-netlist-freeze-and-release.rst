.. ============================================================================
.. 009-netlist-freeze-and-release.rst : sign-off of both revisions, release 1.0
.. ============================================================================

============================================================
Record 009: netlist freeze and sign-off of both revisions
============================================================

1. Netlist freeze (runs 011 and 012)
====================================

``make signoff`` was run from a clean checkout of commit d317406, on 8
threads, with ``--record``. It rebuilt revision A from synthesis to GDS
(run 011), ran the ECO of revision B on the routed database (run 012), and
signed off both. It took 68 minutes.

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

Revision B in run 012 passed every check but the four that run the
testbench (record 008, section 4), because that commit did not yet hold the
revision B testbench patch.

2. Release run (run 013)
========================

``make signoff`` was run again from a clean checkout of commit 80925bd,
which adds the revision B testbench patch and the wait-state cases, on 8
threads, with ``--release``, so that nothing could stay open::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt both revisions, with the same figures as runs 011 and 012, and the
record check of each configuration compared them with ``runs/signoff.csv``.
The routed netlists of both revisions came out identical to those of the
freeze run. It took 65 minutes 22 seconds on a 15-core machine. The ECO
and its checks gave the figures of run 012, and revision B's ``frozen`` check
and its goal of at most 150 moved cells (0 moved) passed.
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

The routed path budgets came out as in runs 011 and 012. Revision A gave::

    slot bit (directory to bank)     644.5 ps  budget   700 ps  margin   +55.5 ps  slack  +165.9 ps
    bank read to capture             249.7 ps  budget   871 ps  margin  +621.3 ps  slack  +583.0 ps
    owner bits through the mask      249.7 ps  budget   871 ps  margin  +621.3 ps  slack  +583.0 ps

and revision B::

    slot bit (directory to bank)     644.6 ps  budget   700 ps  margin   +55.4 ps  slack  +165.6 ps
    bank read to capture             304.6 ps  budget   871 ps  margin  +566.4 ps  slack  +528.0 ps
    owner bits through the mask      277.9 ps  budget   871 ps  margin  +593.1 ps  slack  +554.7 ps

3. Equivalence of the released netlists (run 014)
=================================================

Sign-off's rtl check left compare points to random simulation on both
revisions::

    note: not a full proof: 9 of 41857 compare points rest on 20000 random cycles (u_regs.event_q[11], ...)
    note: not a full proof: 10 of 41866 compare points rest on 20000 random cycles (u_regs.event_q[11], ...)

The points are registers of the event and tally counters: bits 6, 7 and 11
to 13 of ``u_regs.event_q`` and bits 1 and 2 of
``u_writeback.tally_refresh_count_q`` and ``tally_retired_count_q``, with bit
8 of ``event_q`` added in revision B.

``make equiv`` and ``make revb-equiv`` were run on commit 24e6559 with the
routed netlists of run 013, in a build folder of their own. The RTL and the
synthesized netlists matched the checksums that sign-off recorded in run 013.
``make revb-equiv`` was given ``-o`` for the ECO netlist and the patched
netlist, so that make took them as they were and ran no layout stage.
Equivalence compares every output and every SRAM input pin with
``scan_en`` and ``test_mode`` held at 0, and matches the registers by their
behaviour rather than pairing them by name. Both netlists were proved
equivalent to their RTL, each in under 20 seconds on 4 threads, with a
checked certificate and no point left open. The compare points of each proof
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Compare points
     - Revision A
     - Revision B
   * - Outputs (scan outputs removed)
     - 884 proved
     - 884 proved
   * - SRAM input pins (18 macros)
     - 1,274 proved
     - 1,274 proved
   * - Inputs of the 58 clock gates
     - 174 proved
     - 174 proved
   * - Open, undecided or different
     - 0
     - 0

Because the registers are not paired, the counter bits above are not compare
points of their own, and no next-state function of a single register is
proved. They are covered through the outputs that they reach. To see that,
the gate ahead of ``u_regs.event_q[11]`` in a copy of the revision A netlist
was changed from AOI211 to OAI211. The same proof then failed after about
5 minutes, with a difference at the AHB-Lite read data (``hrdata[10]``).

Neither proof covers scan mode or the 16 scan outputs, which the scan shift
check exercises, or glitches on clocks and resets. Equivalence also lets the
RTL start in whatever state matches the netlist, so reset values are left to
sign-off's rtl check, which proved the resets of every register.
