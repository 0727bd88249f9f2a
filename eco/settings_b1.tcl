# ============================================================================
# settings_b1.tcl : revision B1 ECO settings
# ============================================================================

# Change logic, mapped onto the cell types of the spare islands
set b1_cones_top  mfe_revb1_cones

# Gates on new cells, legalized among the locked base cells and routed by
# the router. On revision B's database of release 1.5 the spares left the
# quantity and state paths 426 ps short of setup (record 019), so the fix
# does not stay in metal. "spares" is the metal-only method.
set b1_method            cells
set b1_cell_route_layers M2-M5
set b1_unlock_distance   10
set b1_hold_margin       0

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

# Gates that stand by the register given, whatever their pins connect to.
# The walker's decode stands by the walker's registers, so that the long
# wire from the sequencer's late state nets ends on one small gate input and
# not on the three gates that drive the registers (record 015).
set b1_gate_sites {
  u_walker_clear  u_walker.active_q
  u_walker_pass   u_walker.active_q
}

# Spares that the fix does not take. The output of this OR2 lies beside a
# pin of the sequencer's halt enable net: held, either wire shut the other's
# pin in, and routed together they ended face to face (record 014).
# The tie wire of the walker island's spare_walker_low_6 ends beside that of
# spare_walker_low_7, and with the stubs of this NAND2 and NOR2 removed its
# line end met the other's (record 015).
set b1_spares_refused {spare_sequencer_65 spare_walker_56 spare_walker_57 spare_walker_58}

# A gate type that an island has run out of may be taken by another type:
# an AND2 by an OA21 whose second OR input stays on its low tie. A2 then
# keeps its tie wire, so the track that A2 and B may share goes to B alone
# and such a spare counts as one with a track for each input.
set b1_substitutes {
  AND2x2_ASAP7_75t_L {OA21x2_ASAP7_75t_L {A {A1} B {B} Y {Y}}}
}

# Islands that the fix may draw on: the centre band's. The channel islands
# stay for the bank ports.
set b1_islands {registers sequencer walker datapath east}

# A new net with more loads than this is split behind spare buffers, and a
# late data net that the change logic reads farther than this (um) from its
# driver gets a spare buffer by the driver for those loads.
set b1_max_fanout 10
set b1_far_load   30

# A spare whose input pins side by side share their only free track counts
# this much farther (um) when spares are chosen, since the wires to those pins
# end face to face on that track and the router walls one of them in: such a
# spare is taken only where it is much nearer than another. At 1000 um the
# CTRL.HALT logic took an OAI22 of the sequencer island and missed setup at
# SS by 467 ps (record 014).
set b1_shared_track_penalty 40.0


# Pins from which no branch starts, INSTANCE/PIN: the branch of a joined
# net starts from its nearest pin with free tracks above it. Five address
# nets would branch from the five side-by-side inputs of revision B's AND5
# eco_cell_80, whose M2 line ends then met pairwise in every round. B and D
# branch from their buffers instead, which leaves A, C and E two pitches
# apart.
set b1_start_refused {
  eco_cell_80/B
  eco_cell_80/D
}

# The new wires and branches route on M2 to M4, M1 for pin access only, so
# that V4 and everything above it stay as in revision B.
set b1_route_layers M2-M4

# New wires keep tracks free beside every clock wire of this length (um) or
# more, one on M2 and two above, so that they couple less to the clock: with
# one track above M2 from 5 um, 86 clock nets took up to 0.7 fF more and 90
# sinks arrived up to 0.78 ps later at SS (record 014).
set b1_clock_keep_off 1.0

# Nets whose pins span this length (um) or more would route with double
# spacing. Empty: none does. Against the held wiring the router left over a
# thousand spacing violations at the splice with double spacing from 20 um
# and from 50 um, against under a hundred without it (record 014).
set b1_spaced_length {}
