# ============================================================================
# settings_b1.tcl : revision B1 metal-only ECO settings
# ============================================================================

# Change logic, mapped onto the cell types of the spare islands
set b1_cones_top  mfe_revb1_cones

# Port bits of the change logic: port, register (a %d takes the bit), pin,
# width. An input on a data pin takes the register's data net of revision B,
# read before any pin is moved, and an output drives that data pin. HALT is
# the spare flip-flop of CTRL.HALT, and a NET entry names a net.
set b1_inputs {
  state_qn       {u_sequencer.state_q[%d]}            QN   3
  state_d        {u_sequencer.state_q[%d]}            D    3
  walker_state_d {u_sequencer.state_q[%d]}            D    3
  halt_qn        HALT                                 QN   1
  code_d         {u_sequencer.status_code_q[%d]}      D    4
  quantity_d     {u_sequencer.status_quantity_q[%d]}  D    24
  active_d       u_walker.active_q                    D    1
  enter_valid_d  u_walker.enter_valid_q               D    1
  dir_ready_d    u_walker.dir_ready_q                 D    1
  reset          u_reset_sync.rst                     NET  1
  wdata2_qn      {u_ahb.hs_wdata[2]}                  QN   1
  ctrl_enable    u_regs.u_ctrl_gate.u_icg             ENA  1
  hs_state_qn    {u_regs.state[%d]}                   QN   2
  request_qn     u_regs.u_req_sync.q                  QN   1
  write_qn       u_ahb.hs_write                       QN   1
  address_qn     {u_ahb.hs_addr[%d]}                  QN   10
  rdata2_d       {u_regs.hs_rdata[2]}                 D    1
}
set b1_outputs {
  state2_next       {u_sequencer.state_q[2]}            D  1
  code_next         {u_sequencer.status_code_q[%d]}     D  4
  quantity_next     {u_sequencer.status_quantity_q[%d]} D  24
  active_next       u_walker.active_q                   D  1
  enter_valid_next  u_walker.enter_valid_q              D  1
  dir_ready_next    u_walker.dir_ready_q                D  1
  halt_next         HALT                                D  1
  rdata2_next       {u_regs.hs_rdata[2]}                D  1
}

# Ports whose net is taken at its buffered copy with a load nearest the
# register given: the core reset's root runs from the middle of the core, and
# the held AHB-Lite registers stand at the west edge.
set b1_net_near {
  reset          u_regs.cfg_stp_rule
  wdata2_qn      u_regs.cfg_stp_rule
  write_qn       u_regs.cfg_stp_rule
  address_qn*    u_regs.cfg_stp_rule
}

# CTRL.HALT takes the free spare flip-flop nearest this register. It joins
# the nearest leaf of the register clock tree, and the scan enable and scan
# chain of the nearest flip-flop on that leaf, right behind it.
set b1_flop_near      u_regs.cfg_stp_rule
set b1_flop_register  {u_regs.cfg_halt$_DFFE_PP_}
set b1_clock_leaves   clknet_leaf_*_clk

# A gate type that an island has run out of may be taken by another type:
# an AND2 by an OA21 with both OR inputs on the first input.
set b1_substitutes {
  AND2x2_ASAP7_75t_L {OA21x2_ASAP7_75t_L {A {A1 A2} B {B} Y {Y}}}
}

# Islands that the fix may draw on: the centre band's. The channel islands
# stay for the bank ports.
set b1_islands {registers sequencer walker datapath east}

# A new net with more loads than this is split behind spare buffers, and a
# late data net that the change logic reads farther than this (um) from its
# driver gets a spare buffer by the driver for those loads.
set b1_max_fanout 10
set b1_far_load   30

# The changed nets route on the signal layers, M1 for pin access only.
# Confined to M2 to M4, the long ones ran beside the order bus on M4 and the
# coupling estimate lost 625 ps at SS, while the existing nets that the fix
# joins change M5 to M7 in any case.
set b1_route_layers M2-M7
