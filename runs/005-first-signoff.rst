.. ============================================================================
.. 005-first-signoff.rst : first full sign-off of revision A
.. ============================================================================

=============================================
Record 005: first full sign-off of revision A
=============================================

1. Run
======

``make signoff`` rebuilt every stage from a clean checkout of commit 01d6fad,
from synthesis to the GDS, on 8 threads, and ran the sign-off command with
``--record`` and the project's own checks. It took 29 minutes.

::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

2. The run before
=================

The same target on commit c6cdfe6 (RTL of commit fdc66ce) failed two checks
and passed the other 26:

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 8 constant outputs not listed ...: md_data[39], md_data[57], ...
            fail unread_input: 1 unread inputs not listed ...: htrans[0]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 502 crossings with no [[crossing]] entry: ...

The constant outputs are reserved bits of the level update, and ``htrans[0]``
is not needed by a slave that handles SEQ and NONSEQ transfers alike. Both
are now listed with their reasons. The crossings were the register
handshake and the core reset, which are now listed. With them listed, the
crossing check found one fault of the design: the first stage of the reset
synchronizer fed two flip-flops, the core reset and the twin that gates the
ports. Both now load the settled second stage (commit 44cccbc), so the
logic and the ports enter reset together on the third edge.

3. Result
=========

The verdict and the lines of the checks, as the command printed them
(times left out):

::

    PASS  lock, size, design, structure, crossings, equiv, bench, placement,
          lvs, rtl, grid, coverage, macros, power, electrical, parasitics,
          slack, corners, routing, ir, gatesim, exceptions, constrained,
          clocks, sdc, drc, mutants, goals
    N/A   frozen, antenna (no antenna rules in the kit), rebuilt, levels,
          faults, record (figures written to runs/signoff.csv)
    SIGNOFF PASS mfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack of each mode and corner is given in the following table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +77.9
     - +21.8
   * - ``func``
     - TT
     - +107.7
     - +14.9
   * - ``func``
     - FF
     - +123.8
     - +7.7
   * - ``shift``
     - SS
     - +1,355.3
     - +21.8
   * - ``shift``
     - TT
     - +1,528.4
     - +14.9
   * - ``shift``
     - FF
     - +1,629.2
     - +7.7

Other figures of the run are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Standard cells at synthesis, placed cells
     - 54,702, 75,254
   * - Die, core, utilization at floorplan
     - 247.86 x 165.24 um, 243.54 x 160.92 um, 47.6%
   * - Clock latency, skew, port skew
     - 265 ps, 23.3 ps, 12.6 ps
   * - Static IR drop
     - 11.9 mV (1.70%)
   * - Power (typical corner, workload)
     - 76.4 mW, of which 68.4 mW in the macros
   * - DRC violations
     - 0
   * - First beat, sweep rate
     - 7 cycles, 16 fills per cycle

Placement reached -33.7 ps of setup slack at SS in this run, against +73.5 ps
in run 004's RTL, because synthesis built the design differently after the
reset change (54,702 cells against 52,149). Repair after the clock tree and
routing closed it.

The own checks of the run passed for scan shift (16 chains, 13,233 flops),
the SLVT share (1.0% of 75,254 placed cells) and the floorplan and scan check.
The reset X check failed in all three of its simulations, because its
testbench sampled the gated ports from the second clock edge of the reset,
which the reset now reaches on the third. After that testbench was corrected
it passed on the RTL and on the synthesized and routed netlists of this run.
The figures of the SRAM macros rest on their typical-only abstract views and
are estimates.

4. Run on the current commit
============================

``make signoff`` was run again from a clean checkout of commit 333d52c,
which holds the corrected reset X testbench, on 12 threads, in 26 minutes.
The sign-off command gave the same figures, and its record check compared
them with ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS mfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed::

    PASS  scan shift: 16 chains, 13233 flops, build/pnr/final.v
    PASS  reset X check on RTL: 588 samples, no unknown control output
    PASS  reset X check on build/syn/mfe.v: 588 samples, no unknown control output
    PASS  reset X check on build/pnr/final.v: 588 samples, no unknown control output
    PASS  SLVT share 1.0% of 75254 standard cells (limit 32%), build/pnr/final.v
    PASS  floorplan and scan: 0 failure(s)
