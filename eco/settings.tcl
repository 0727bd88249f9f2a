# ============================================================================
# settings.tcl : revision B ECO settings
# ============================================================================

# Registers whose data input the patched RTL changes or adds. Their cones are
# copied from the synthesized netlist of the patched RTL.
set eco_registers {
  u_regs.cfg_stp_rule*
  u_regs.hs_rdata[1]*
  u_sequencer.stp_all_q*
  u_sequencer.stp_optin_q*
}

# Each new register joins the clock net, scan enable and scan chain of its
# neighbour, right behind it. The order is the order of insertion.
set eco_neighbours {
  u_regs.cfg_stp_rule*     u_regs.cfg_enable*
  u_sequencer.stp_all_q*   u_sequencer.stp_q*
  u_sequencer.stp_optin_q* u_sequencer.stp_all_q*
}

# Rule registers that drive the 16 bank ports: the rule A term, then the
# opt-in term
set eco_rule_registers {u_sequencer.stp_all_q* u_sequencer.stp_optin_q*}

# Bank port: the memory below its port, owner bit 0 of the aggressor, and
# the record's spare flag and owner bit 0 (bits 0 and 40)
set eco_memory_suffix {\.u_sram\.u_ram$}
set eco_owner_bit     {owner_q[0]}
set eco_spare_pin     {rd_out[0]}
set eco_owner_pin     {rd_out[40]}

set eco_inverter      INVx1_ASAP7_75t_L
set eco_enable_gate   AOI21x1_ASAP7_75t_L
set eco_select_gate   AO22x1_ASAP7_75t_L

# A new cell that finds no free site unlocks the frozen cells within this
# distance (um) for one more legalization.
set eco_unlock_distance 10

# Hold repair pads only the new paths that miss hold. The frozen paths keep
# what the base database gave them.
set eco_hold_margin   0

# A tap whose loads lie this far (um) from the frozen driver gets a repeater
# of the larger buffer halfway to them. On the base of release 1.5 the taps
# beside the sequencer's state register and the intake's count reached the
# register file's cones over 130 to 146 um, with 0.39 ns of slew at SS from
# a BUFx4 and 0.35 ns from a BUFx12f, over the 0.32 ns limit (record 018).
set eco_long_tap_distance 80
set eco_long_tap_buffer   BUFx12f_ASAP7_75t_L
