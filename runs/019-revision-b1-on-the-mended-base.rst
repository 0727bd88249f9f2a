.. ============================================================================
.. 019-revision-b1-on-the-mended-base.rst : revision B1 with the mends
.. ============================================================================

=====================================================
Record 019: revision B1 on the mended revision B
=====================================================

Revision B1 of release 1.2 was built from the RTL before the mends of
release 1.5 (record 018), so it still showed the three port faults. This
record gives the attempts to make revision B1 again on revision B's
database of release 1.5 (run 072), the method that gave it, and its
sign-off, for release 1.6.

1. Equivalence against the mended RTL
=====================================

``make revb1-equiv-old`` rebuilds revision B1 of release 1.2 from its own
commit (5a43be7) in a folder of its own and proves its netlist against the
RTL patched twice on today's sources. It passes only when the proof answers
not equivalent, and it did (run 076): the first point found to differ is
``ord_ready``, and 9,583 points differ in all, since the start state of the
register handshake holds the core in its first cycles after reset. The new
database's netlist is equivalent (``make revb1-equiv`` and sign-off's own
proof, run 077).

2. The metal-only method on the new base
========================================

The stage of release 1.5 (commit 102b68c), run unchanged on the new
revision B database, left the violation counts of the following table
after each routing round (run 073), and no round was clean.

=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Round    1      2      3      4      5      6      7      8      9      10
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Count    33     16     13     15     78     54     9      11     12     52
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The violations that stay are end-of-line faults between a new wire and a
held one: the router of a round sees held wiring as separate rectangles
and does not apply every end-of-line rule against it. A trial that also
routed again, from round 3 on, each held signal net on M1 to M5 that a new
wire met did no better (run 074: 33, 16, 13, then 50, 50 and 36 by round
8, with 15 unchanged nets routed again) and was dropped.

The stage then stopped at the first round that did worse than the best
one before it and sent that splice through one pass of the router with
every net regular (commit fa607eb, run 075). Round 3's splice, with 13
violations, came out clean, and the pass moved 4 unchanged nets, among
them a 48 nm jog of the clock leaf ``clknet_leaf_1_clk``. Setup at SS then
failed by 425.8 ps (router's timing, 32 endpoints, -7.96 ns in total), as
the following lines of the spares' path report show.

.. code-block:: text

   u_sequencer.status_quantity_q[2]$_DFFE_PP_/D   -425.78 (VIOLATED)
   u_sequencer.status_quantity_q[6]$_DFFE_PP_/D   -409.43 (VIOLATED)
   u_sequencer.status_code_q[1]$_DFFE_PP_/D       -263.58 (VIOLATED)
   u_sequencer.state_q[2]$_DFFE_PP_/D             -146.30 (VIOLATED)
   u_walker.dir_ready_q$_DFF_P_/D                  -46.79 (VIOLATED)

On this base only 25 of the datapath island's 60 spares have a free track
above their pins, so eight quantity gates went to the walker island, 50 to
58 um from their registers, against 37.4 um at most in release 1.2. On the
worst path the ``AND3x1`` of revision B that drives the pass nets carries
38.6 fF and takes 217 ps, and four x1 spares in series take 590 ps more.
Closing that in spares would take another mapping and other islands, and
the base is frozen, so the metal-only method was not pursued further. Its
make rules, settings and the scripts of its routing rounds ran at commit
fa607eb and stay in the tree, outside the build.

3. Revision B1 on new cells
===========================

The stage now creates each of the 61 gates of the mapped change logic
(``eco/revb1_cones_mapped.v``, proved equal to the change logic) and the
``CTRL.HALT`` flip-flop as new cells at their places, as the spares were
placed before, and legalizes them with every cell of revision B locked
(commit 5452337, run 077). Repairs size and buffer the new cells alone and
upsized 5 of them. The flip-flop joins ``clknet_leaf_54_clk``, the nearest
leaf that clocks a scan flip-flop, and the chain behind
``u_regs.credit_load``. The changed nets are routed by global routing on M2
to M5 and the router. The stage added 62 cells, moved none, changed 119
nets by its own count and left no routing violation. The router's timing
gave +59.5 ps of setup at SS and +8.1 ps of hold at FF.

A trial that routed the changed nets of this layout in the rounds of
section 2, with every other wire held, stopped in round 1 (run 078): 17
pins of new cells had no access point, because the legalizer had put the
cells under held wiring of revision B. It was dropped.

4. Sign-off and open items
==========================

Revision B1 was signed off with ``--record`` on the database of run 077
(commit 5452337). The verdict was SIGNOFF FAIL, with 27 checks passed and
two failed, ``frozen`` and ``goals``, on the targets of a fix in metal
alone that this database does not meet, as the following lines show.

.. code-block:: text

   FAIL  frozen       8 of 13 items passed
         fail base_layers: 481 changes: FILLER_234_109 (... gone ...) and 476 more
         fail layer/V5: 235 changes: _000034_ (VIA56 new at 174.06 75.664) ...
         fail layer/M7: 120 changes: _000034_ (VIA67 new at 174.672 75.664) ...
   FAIL  goals        4 of 6 items passed
         fail cells_added: 62 (at most 0)
         fail nets_rerouted: 871 (at most 119)

Pins, outline and the clock tree (but for the new flip-flop) match revision
B, no cell of revision B moved, and every other check passed, the
testbench on the synthesized and the routed netlist (24 runs) included.
The own checks pass but one: scan shift through 16 chains (13,243
flip-flops), no unknown control output after reset, SLVT 1.3% of 71,366
cells, and the floorplan. With those misses listed in ``signoff/pending``,
a second run on the same database without ``--record`` gave SIGNOFF OPEN,
28 checks passed and ``frozen`` and ``goals`` open (run 080). ``make
clock-arrivals`` fails: ``clk`` arrives up
to 1.160 ps later at SS (170 sinks above 0.5 ps) and 0.843 ps at FF, from
17 clock nets that the router moved near new wires, while ``hclk`` moves
0.075 ps at most. These misses are listed in ``signoff/pending``.

The figures of the delivered database are given in the following table,
against revision B (run 072) and revision B1 of release 1.2 (runs 028 and
031).

==============================  ================  =================  ================
Figure                          B (072)           B1, 1.2 (028/031)  B1 (077)
==============================  ================  =================  ================
Setup at SS                     +85.2 ps          +58.4 ps           +43.2 ps
Hold at FF / SS                 +7.7 / +26.5 ps   +7.0 / +13.0 ps    +7.7 / +26.4 ps
Setup in scan shift, SS         +1,486 ps         +1,405 ps          +1,486 ps
Coupled setup / hold estimate   -108.1 / -37.5    -173.5 / -31.4     -322.0 / -37.5
Cells added, moved (against B)  \-                0, 0 (spares)      62, 0
Nets with changed wiring        \-                149                871
Placed cells                    71,304            71,047             71,366
Power, IR drop (VDD)            76.5 mW, 1.71%    77.2 mW, 1.71%     76.5 mW, 1.71%
==============================  ================  =================  ================

The local CI run (``.ci/run`` from a clean clone, empty HOME) passed all 13
steps on commit 92f483e in 26 minutes, beside the sign-off run 080.

The coupled estimate of revision B1 reads -322.0 ps at SS on
``u_sequencer.status_quantity_q[4]`` (282 endpoints), against +59.5 ps
without coupling: the new nets of the quantity paths run long on M2 to M5
beside other wires from x1 and x2 gates. No limit asks for it outside the
grade, and it was not worked on. Setup at SS stays 42.0 ps below revision
B's, against the 15 ps that the specification, section 12.4, aims at.

5. Hand-off views
=================

``make handoff`` was run on the layouts of revisions A, B and B1 (run 079)
and stopped at the comparison of revision A's models: the writer's view
holds setup, hold and output arcs from ``hresetn`` that the chip's view
does not, since the constraints of release 1.5 time only the release of
``hresetn``. The cause was not traced further, so no hand-off views of
this release are delivered, and the integration notes keep the figures of
earlier databases, marked there.
