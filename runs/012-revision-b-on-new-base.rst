.. ============================================================================
.. 012-revision-b-on-new-base.rst : revision B remade on the base of 1.1
.. ============================================================================

========================================================
Record 012: revision B remade on the base of release 1.1
========================================================

Revision B is made on the new base (record 011) by the ECO stage of release
1.0 (``make eco``, ``flow/eco.tcl``), unchanged but for what the new base
needs: frozen nets that the stage extends far from their driver reach their
new loads through a buffer beside the driver (record 010). In run 017 the
stage ran from a clean checkout::

    eco: u_regs.cfg_stp_rule$_DFF_P_ in the scan chain behind u_regs.cfg_enable$_DFF_P_
    eco: u_sequencer.stp_all_q$_DFFE_PP_ in the scan chain behind u_sequencer.stp_q$_DFFE_PP_
    eco: u_sequencer.stp_optin_q$_DFF_P_ in the scan chain behind u_sequencer.stp_all_q$_DFFE_PP_
    eco: 51 frozen nets reach their new loads through a buffer beside the driver
    eco: 176 cells added, 9 removed, 0 moved, 0 resized, 288 nets rerouted
    eco: detailed route leaves 0 violations

The 43 cells more than in release 1.0 are 51 buffers of the taps less the
buffers that the ECO's own repair no longer needed. No cell of the base
moved, so the goal of at most 150 moved cells holds with 0, and sign-off's
``[frozen]`` table (clock tree, pins, outline) passes with the three new
flip-flops of the specification, section 10.5, as its only exceptions.

The figures of run 017 against release 1.0 are given in the following
table.

==========================================  ===========================  ===========================
Figure                                      Release 1.0 (run 013)        Release 1.1 (run 017)
==========================================  ===========================  ===========================
Verdict                                     SIGNOFF PASS                 SIGNOFF PASS (``--record``)
Cells added, removed, moved (sign-off)      133, 8, 0                    175, 9, 0
Nets with changed wiring (sign-off)         523                          536
Placed cells                                69,061                       71,047
Cell area                                   9,558.7 um2                  10,189.3 um2
Setup slack, SS                             +77.2 ps                     +62.8 ps
Hold slack, FF and SS                       +8.7 ps, +29.5 ps            +7.1 ps, +12.4 ps
Scan shift setup, SS                        +1,314 ps                    +1,405 ps
Static IR drop                              1.71%                        1.71%
Leakage                                     2.41 mW                      2.44 mW
Mask path, worst bank read (slack)          +554.7 ps, +528.0 ps         +526.8 ps, +499.2 ps
Coupled setup SS, hold FF (estimate)        -270.2 ps, -48.6 ps          -48.4 ps, -31.4 ps
==========================================  ===========================  ===========================

The own checks of section 11.4 of the specification passed on revision B
(scan shift through 16 chains and 13,236 flops, with the 28 free spare
flip-flops outside the chains; no unknown control output after reset on the
RTL, the synthesized and the routed netlist; SLVT 2.0% of 71,047 cells; the
floorplan and scan check).

The taps keep the ECO from stretching frozen nets: in release 1.0 the
stage's reroute of the handshake address nets took the worst coupled path
from +84.9 to -115.7 ps, and the coupled setup estimate of revision B was
-270.2 ps on 1,873 endpoints against -143.5 ps on 697 for revision A. In run
017 revision B reads -48.4 ps on 9 endpoints against -46.4 ps on 13 for
revision A.
