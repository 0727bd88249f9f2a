.. ============================================================================
.. 002-reset-bypass.rst : reset bypass timed in functional mode
.. ============================================================================

=================================================
Record 002: reset bypass timed in functional mode
=================================================

1. Run
======

The committed RTL (commit 495fa03) was synthesized and placed with the flow
through placement, in a clean checkout, as CI runs it.

::

    make synth ci-flow

2. Observation
==============

Placed worst setup slack at SS was -606 ps. The latest paths of the synthesis
estimate started at ``rst_n`` and reached every register with a synchronous
reset, although ``test_mode`` is held at 0 in functional mode and the scan
bypass of the reset synchronizer should be off. In the netlist the bypass
multiplexer was built as one AOI222 cell with ``rst_n`` on two of its inputs::

    AOI222  A1=test_mode A2=rst_n  B1=...  B2=...  C1=rst_n C2=...

The reset synchronizer's output also fed the ``hclk`` synchronizer of
``mfe_ahb``. Synthesis builds a multiplexer that feeds a synchronizer free of
glitches, with a redundant term. Case analysis cannot cut that term, so
``rst_n`` stayed timed through the whole reset tree. Synthesis then missed the
clock by far on those paths and relaxed it for the whole design, which left
the arithmetic as slow ripple adders.

3. Fix
======

``mfe_reset_sync`` gives the second flip-flop of the synchronizer as a second
output (``rst_synced``), and the ``hclk`` synchronizer takes it instead of the
multiplexer (commit e137e1c). The synthesis script keeps the net of the bypass
output as its own cell.

4. Result
=========

The figures before and after the fix are given in the following table. Both
runs used the same scripts and settings.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (495fa03)
     - After (e137e1c)
   * - Standard cells
     - 45,925
     - 43,870
   * - Synthesis estimate of the miss
     - 467 ps
     - 289 ps
   * - Placed WNS at SS
     - -606 ps
     - -405 ps
   * - Placed TNS at SS
     - -454.8 ns
     - -251.4 ns
   * - Utilization after placement
     - 53.0%
     - 52.7%

The remaining misses are logic depth in the write-back, the bank write
crossbar, the level totals of the update buffer and the intake's band check,
which sits before the intake register instead of in the DEC cycle. They are
RTL work.
