.. ============================================================================
.. 004-clock-tree-and-route.rst : first clock tree, routing and GDS
.. ============================================================================

=============================================
Record 004: first clock tree, routing and GDS
=============================================

1. Run
======

The RTL of commit fdc66ce was taken through the clock tree, global and
detailed routing, fill and the GDS merge, and sign-off's slack, electrical
and clock checks were run on the final DEF.

::

    make gds
    signoff run signoff/mfe.toml --only slack,electrical,clocks

2. Failures and fixes
=====================

The first three sign-off runs failed the electrical check, each for one
cause:

1. 27 ports had no buffer, because placement leaves them bare. The clock
   tree stage now puts a buffer on each port.
2. ``scan_out[11]`` was driven straight from a register, which sign-off counts
   as logic. Every port now has a buffer or an inverter of its own.
3. The ``scan_en`` buffer tree reached 346 ps of slew against 320 ps, because
   case analysis hid it from repair. It is now repaired with the case
   lifted.

At the clock tree stage the router's crosstalk model asked for 13,518 hold
buffers and still left setup at -0.8 ps and hold at -9.4 ps. No limit asks
for crosstalk margin, so the model is off from the tree on. The stage then
needed 5,236 buffers and met both.

3. Result
=========

The slack after each stage is given in the following table, in ps, from the
router's own timing except the last row.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup SS
     - Hold FF
     - Hold SS
   * - Placement
     - +73.5
     - -
     - -
   * - Clock tree
     - +69.3
     - +10.0
     - +19.9
   * - Global route, before repair
     - +37.1
     - -3.5
     - +7.4
   * - Global route, after repair
     - +68.6
     - +10.1
     - +28.0
   * - Detailed route and fill
     - +69.8
     - +8.3
     - +20.2
   * - Sign-off (extracted, 5% derates)
     - +76.3
     - +8.3
     - +20.6

The core clock tree has a latency of 296 to 307 ps with 11.5 ps of skew, and
the ``hclk`` tree 73 to 75 ps. Sign-off reads a mean latency of 286 ps, a skew
of 20.4 ps, 12.9 ps of skew at port registers and 30.9 ps of clock slew.
Global routing ended with no overflow. Its fullest spot lies beside the
directories at 115% of what detailed routing fills, and 1.8% of the die is
above 100%. Detailed routing left no violation, and none at a macro pin.

The worst hold slack at FF on the 1,184 bank and 72 directory input pins is
+14.3 ps, with 1,529 buffers and delay cells in front of them, all placed in
the pin channels beside the bank rows. Each memory clock pin has a buffer of
its own, fed from the nearest ungated branch whose leaves arrive within 10 ps
of the register mean, since a memory straight on a leaf gave 163 ps of slew.
The memory clocks still arrive 5 to 14 ps (FF) after the register mean, which
costs delay cells.

4. Open
=======

About 8,700 hold cells were inserted, 5,000 of them on scan inputs, because
the chains are stitched by location before the tree. DRC, LVS, IR drop,
routing and equivalence of the final layout were not run in this record.
