.. ============================================================================
.. 003-pipeline-timing.rst : RTL pipelining for placed timing at SS
.. ============================================================================

==================================================
Record 003: RTL pipelining for placed timing at SS
==================================================

1. Runs
=======

Sixteen synthesis and placement runs were made on successive RTL changes,
from the RTL of commit e137e1c to that of commit fdc66ce. Each run rebuilt
synthesis and the flow through placement with the committed scripts, and each
RTL change passed the testbench and a model comparison of random order streams
before its run.

::

    make synth place

2. Diagnosis
============

After the reset fix of record 002, placed worst setup slack was -405 ps. The
worst endpoints were the level totals of the update buffer, the write-back
crossbar into the bank write registers, the directory word of write-back, the
intake entry and the running totals. The paths were logic depth, not wire:
ASAP7 cells at SS take 30 to 90 ps each, and a row of full adders across the
lanes took about 175 ps. Synthesis relaxes the whole clock whenever one path
misses by far, and then builds every sum as a ripple chain, so the worst
group had to go first each time. The intake computed ``price - BAND_BASE``
behind the 470 ps input budget, although the pipeline puts the band check in
DEC.

3. Changes
==========

The main changes, in the order in which they moved the figures, were:

1. Write-back only selects and rotates. Refresh records are built in CUT, and
   the level totals are summed over three cycles (lane quantities, a
   carry-save tally of each lane's change, then the totals).
2. The intake registers the raw order word and checks the band in DEC, by
   equality against ``BAND_BASE[31:6]`` and its successor, which a register
   follows one cycle after ``BAND_BASE``.
3. The event counters take registered events and split their carry.
4. The running totals leave SUM in carry-save form, the window stage forms
   their first row, and the cut completes them in its subtraction, so the
   remaining-quantity loop stays one cycle.
5. A second reset flip-flop gates only ``ord_ready``, ``fill_valid`` and
   ``md_valid``, and each bank port keeps its own copy of the aggressor's
   owner and the cancel handle.

Level updates, the status beat and the next order take come two cycles later
after a sweep's last step. The first beat stays at cycle 7.

4. Result
=========

The figures of the first and last runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (e137e1c)
     - After (fdc66ce)
   * - Standard cells at synthesis
     - 43,870
     - 52,149
   * - Registers
     - 9,631
     - 13,232
   * - Placed WNS at SS
     - -404.9 ps
     - +73.5 ps
   * - Placed TNS at SS
     - -251.4 ns
     - 0
   * - Die
     - 238.14 x 158.76 um
     - 247.86 x 165.24 um
   * - Utilization at floorplan, after placement
     - 47.3%, 52.7%
     - 47.2%, 52.5%
   * - First beat, sweep rate (bench)
     - 7 cycles, 16.00
     - 7 cycles, 16.00

Between runs, slack moved by up to 100 ps, because synthesis rebuilds sums
in its own way. The 14th run, which registered the ``BAND_BASE`` successor,
first fell to -82 ps, since its increment was built as a ripple chain. The
worst placed paths of the last run are the level total into the directory
word (+73.5 ps), the intake level into the walker's range (+78 ps), the lane
changes of the tally (+81 ps) and the credit counter (+81 ps). Timing after
the clock tree and routing, and hold, were not part of these runs.
