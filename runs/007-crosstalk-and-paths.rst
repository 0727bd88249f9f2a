.. ============================================================================
.. 007-crosstalk-and-paths.rst : crosstalk exposure and routed path budgets
.. ============================================================================

======================================================
Record 007: crosstalk exposure and routed path budgets
======================================================

1. Crosstalk
============

The layout stages time without coupling between wires from the clock tree on,
because sign-off times without it, and no limit asks for crosstalk margin.
``make crosstalk`` reads the final database and times it twice with the
router's own extraction and the share of late data of the layout stages:
once without coupling, as a baseline, and once with the router's coupling
model. The estimate of each database is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Database
     - Setup SS, no coupling
     - Hold FF, no coupling
     - Setup SS, coupling
     - Hold FF, coupling
   * - Run 008 (commit 333d52c)
     - +69.2 ps, 0 failing
     - +7.2 ps, 0 failing
     - -121.8 ps, 317 failing
     - -38.6 ps, 1,668 failing
   * - Freeze run, revision A
     - +68.7 ps, 0 failing
     - +8.7 ps, 0 failing
     - -143.5 ps, 697 failing
     - -48.4 ps, 1,461 failing
   * - Freeze run, revision B
     - +68.7 ps, 0 failing
     - +8.7 ps, 0 failing
     - -270.2 ps, 1,873 failing
     - -48.6 ps, 1,463 failing

Both figures go negative with the coupling model, on 1,500 to 1,900 of the
28,600 endpoints. In revision B the worst setup endpoint, the read data of the
register handshake on its maximum delay from the ``hclk`` side, reads
-115.7 ps against +84.9 ps in revision A, because the ECO rerouted the
handshake's address nets, which feed that whole read multiplexer. To see what a repair would cost, the routing stage was run
once with the coupling model on, from the clock tree database of this
branch (scan chains along the tree, skew bound of 25 ps). Repair on global
routes then added 1,300 buffers against slew and coupling, resized 5,560
cells and added 9,483 hold buffers, and left 51.3 ps of setup at SS and
2.5 ps of hold at FF with coupling. Cell area rose from 21,118 to 21,870 um2
(with the macros), and setup on global routes fell to +2.7 ps before routing
gave it back.

That is more hold cells than section 2 of record 006 removed, and it buys margin
against an effect that the sign-off of the block does not time and that no
limit of the specification asks for. The repair was not kept. The estimate
stands in the integration notes, section 11, with the advice that the chip's
sign-off with crosstalk should time the block's SPEF with its neighbours and
that the handshake read data paths named there need attention first.

2. Path budgets
===============

``make path-budgets`` times the routed design at SS with sign-off's
parasitics and compares the internal paths of the specification, section
8.3, with their budgets. The delay runs from the first pin of the path to its
end, and the slack is the path's own.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path (budget)
     - Run 008
     - Freeze run, revision A
     - Freeze run, revision B
   * - Slot bit, directory to bank address (700 ps)
     - 615.0 ps, slack +202.4
     - 644.5 ps, slack +165.9
     - 644.6 ps, slack +165.6
   * - Bank read to capture (871 ps)
     - 256.9 ps, slack +589.7
     - 249.7 ps, slack +583.0
     - 304.6 ps, slack +528.0
   * - Owner bits through the mask (871 ps)
     - 256.9 ps, slack +589.7
     - 249.7 ps, slack +583.0
     - 277.9 ps, slack +554.7

The slot-bit path, never compared before, keeps 55 to 85 ps of its budget,
so it stays unregistered and the first fill stays at cycle 7. The bank read path
that revision B lengthens had about 590 ps of slack, far more than the three
gates of the ECO need, so no remedy was needed before the netlist froze. The
ECO added 28 ps to the owner bits' path and 55 ps to the worst bank read
path, the spare flag through the enable term, and left over 520 ps.
