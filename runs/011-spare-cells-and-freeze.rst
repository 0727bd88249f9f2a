.. ============================================================================
.. 011-spare-cells-and-freeze.rst : spare islands and the netlist freeze of 1.1
.. ============================================================================

=========================================================
Record 011: spare-cell islands and the netlist freeze
=========================================================

Release 1.1 reopens the base once to add spare-cell islands (specification,
section 7.7) and the crosstalk fixes of record 010, and freezes it again.
Trial layouts were made on this machine with the flow's thread counts (run
016), and the freeze run from a clean checkout (run 017).

1. Placing the islands
======================

The islands are inserted by ``flow/place.tcl`` after global placement, at
the mean place of the registers of the units they serve, or at the centre
of their channel. The trials of the following table were judged by the
router's figures of the final stage and by the floorplan check.

===========================================  =========  ========  ======  ===========================
Trial                                        Setup SS   Hold FF   Hold    Floorplan check
                                             (router)   (router)  cells
===========================================  =========  ========  ======  ===========================
Release 1.0 base                             +68.7 ps   +8.8 ps   3,655   pass
Islands after timing placement, legalized    +68.3 ps   +4.8 ps   5,219   pass
Islands held through the timing placement    -          -         -       fail: islands away from
                                                                          their units, channel islands
                                                                          pushed out of the channels
Islands after timing placement, held         +70.0 ps   +7.1 ps   3,864   pass
through an incremental placement, channel
islands in their channel's group
Islands as needed by revision B1 (two west   +66.7 ps   +5.9 ps   4,055   pass
islands, walker island, OA21 and buffers)
With the crosstalk fixes of record 010       +66.9 ps   +7.2 ps   4,589   pass
===========================================  =========  ========  ======  ===========================

Legalizing islands into a placed design pushed cells aside and raised the
hold cells by 1,564, because the tree built on the disturbed placement
spread the register arrivals by 59.0 ps against 52.6 ps. Placed first from
the registers of the first placement, the islands stood where the units had
been before the pins were placed (the east island at x = 128 um instead of
228 um). The islands are therefore laid out after the timing placement and
held fixed while an incremental placement packs the logic round them. A
channel island joins its channel's group, whose region keeps other cells
out. The register-read path of revision B1 then showed that one west island
at the mean of four units sat 55 um from the register file, and the
walker's island 50 um from the walker's control, so both were split by data
flow (record 013).

The tie nets were first named like their tie cells, which a netlist reader
of sign-off refused; they are now ``spare_ISLAND_low_N``.

2. Freeze
=========

In run 017, ``make`` built every stage in a clean checkout of commit
d0edcf3, and the sign-off command gave **SIGNOFF PASS** for revision A with
``--record`` (28 checks passed, 21.5 minutes on 14 threads). The record of
the run is in ``runs/signoff.csv``. The own checks were then run on the same
build with the scripts of commit cdd8462, whose layout inputs equal those of
d0edcf3: the scan shift check of d0edcf3 counted the 28 free spare
flip-flops as flops on no chain, and cdd8462 admits a spare whose clock a
tie cell holds. All passed::

    PASS  scan shift: 16 chains, 13233 flops, build/pnr/final.v (28 spare flops with a tied clock outside the chains)
    PASS  reset X check on build/pnr/final.v: 588 samples, no unknown control output
    PASS  SLVT share 2.0% of 70881 standard cells (limit 32%), build/pnr/final.v
    PASS  floorplan and scan: 0 failure(s)

The netlist freeze of release 1.1 is commit d0edcf3 (specification, section
9.2). Revisions B and B1 are made on its database (records 012 and 013).

3. Before and after
===================

The figures of revision A in run 017 against release 1.0 (run 013) are
given in the following table. Cell counts leave fill out, as sign-off
counts them.

==========================================  =====================  =====================
Figure                                      Release 1.0            Release 1.1
==========================================  =====================  =====================
Standard cells at synthesis                 54,702                 54,702
Placed standard cells                       68,936                 70,881
Spare cells and ties                        -                      676 and 88
Cell area                                   9,547.5 um2            10,173.7 um2
Hold cells (``scripts/hold_cells.py``)      3,655                  4,589
Memory-input delay cells                    1,649                  2,481
Leakage, typical workload                   2.41 mW                2.44 mW
Total power                                 77.15 mW               77.14 mW
Setup slack, SS                             +77.2 ps               +63.2 ps
Hold slack, FF and SS                       +8.4 ps, +29.5 ps      +7.8 ps, +13.5 ps
Scan shift setup, SS                        +1,352 ps              +1,409 ps
Static IR drop                              1.71%                  1.71%
Coupled setup SS (estimate)                 -143.5 ps, 697 ends    -46.4 ps, 13 ends
Coupled hold FF (estimate)                  -48.4 ps, 1,461 ends   -31.4 ps, 239 ends
Slot-bit path (budget 700 ps)               644.5 ps               744.8 ps
==========================================  =====================  =====================

The spares take 76.6 um2 of the 626 um2 of added cell area and about 0.45 uW
of leakage at TT; the rest is the crosstalk fixes (HB4 delay cells, the
memory-input hold uncertainty and driver resizing, record 010). Setup slack
fell by 14 ps and hold slack at FF by 0.6 ps.

4. Open and unchecked
=====================

* The memory-input delay cells (2,481) exceed the hold plan's 1,200 to
  2,400 (specification, section 8.4), because of the hold uncertainty of 30
  ps that the crosstalk fix gives the memory inputs during repair.
* The slot-bit path exceeds its 700 ps budget by 44.8 ps, with +94.0 ps of
  slack (specification, section 8.3). The cause is inferred, not traced.
* The crosstalk estimate still fails (record 010); no limit asks for it.
* The DRC of sign-off judged the die in windows and left 56,419 markers in
  rules that stock blocks also break unjudged (51,978 in release 1.0).
