// ============================================================================
// revb1_cones_mapped.v : revision B1 change logic mapped onto spare cells
// ============================================================================

// Written by hand, gate for gate, from mfe_revb1_cones. No gate uses all
// three inputs of an OA21, whose A2 and B pins most spares leave one free
// track to share, and the late state nets pass at most three gates.
module mfe_revb1_cones(state_qn, state_d, walker_state_d, halt_qn, code_d, quantity_d, active_d, enter_valid_d,
    dir_ready_d, reset, wdata2_qn, ctrl_enable, hs_state_qn, request_qn, write_qn, address_qn,
    rdata2_d, state2_next, code_next, quantity_next, active_next, enter_valid_next, dir_ready_next, halt_next,
    rdata2_next);
  input [2:0] state_qn;
  input [2:0] state_d;
  input [2:0] walker_state_d;
  input halt_qn;
  input [3:0] code_d;
  input [23:0] quantity_d;
  input active_d;
  input enter_valid_d;
  input dir_ready_d;
  input reset;
  input wdata2_qn;
  input ctrl_enable;
  input [1:0] hs_state_qn;
  input request_qn;
  input write_qn;
  input [9:0] address_qn;
  input rdata2_d;
  output state2_next;
  output [3:0] code_next;
  output [23:0] quantity_next;
  output active_next;
  output enter_valid_next;
  output dir_ready_next;
  output halt_next;
  output rdata2_next;

  wire state_low, state_busy, idle_n, take_clear, halted, pass_west, pass_middle, pass_south;
  wire walker_clear, walker_pass, write_clear, ctrl_enable_n, write_state, request_clear, handshake_read, address_low;
  wire address_middle, address_upper_low, address_upper_high, address_lower, address_upper, halt_clear, halt_read, address_read, ctrl_read, ctrl_read_n, rdata2_n;

  // Halted take, from the early state and halt registers
  AND2x2_ASAP7_75t_L u_state_low (.A(state_qn[0]), .B(state_qn[1]), .Y(state_low));
  NAND2x1_ASAP7_75t_L u_state_busy (.A(state_low), .B(state_qn[2]), .Y(state_busy));
  OR2x2_ASAP7_75t_L u_idle_n (.A(state_busy), .B(halt_qn), .Y(idle_n));
  NOR2x1_ASAP7_75t_L u_take_clear (.A(idle_n), .B(state_d[2]), .Y(take_clear));
  AND2x2_ASAP7_75t_L u_halted (.A(take_clear), .B(state_d[0]), .Y(halted));

  // One pass enable for each group of quantity registers, so that no
  // gate drives more than nine of them
  NAND2x1_ASAP7_75t_L u_pass_west (.A(take_clear), .B(state_d[0]), .Y(pass_west));
  NAND2x1_ASAP7_75t_L u_pass_middle (.A(take_clear), .B(state_d[0]), .Y(pass_middle));
  NAND2x1_ASAP7_75t_L u_pass_south (.A(take_clear), .B(state_d[0]), .Y(pass_south));

  // Sequencer registers: S_STATUS, code 13, quantity 0
  OR2x2_ASAP7_75t_L u_state2_next (.A(state_d[2]), .B(halted), .Y(state2_next));
  OR2x2_ASAP7_75t_L u_code_next_0 (.A(code_d[0]), .B(halted), .Y(code_next[0]));
  AND2x2_ASAP7_75t_L u_code_next_1 (.A(code_d[1]), .B(pass_west), .Y(code_next[1]));
  OR2x2_ASAP7_75t_L u_code_next_2 (.A(code_d[2]), .B(halted), .Y(code_next[2]));
  OR2x2_ASAP7_75t_L u_code_next_3 (.A(code_d[3]), .B(halted), .Y(code_next[3]));
  AND2x2_ASAP7_75t_L u_quantity_next_0 (.A(quantity_d[0]), .B(pass_west), .Y(quantity_next[0]));
  AND2x2_ASAP7_75t_L u_quantity_next_1 (.A(quantity_d[1]), .B(pass_west), .Y(quantity_next[1]));
  AND2x2_ASAP7_75t_L u_quantity_next_2 (.A(quantity_d[2]), .B(pass_west), .Y(quantity_next[2]));
  AND2x2_ASAP7_75t_L u_quantity_next_3 (.A(quantity_d[3]), .B(pass_west), .Y(quantity_next[3]));
  AND2x2_ASAP7_75t_L u_quantity_next_7 (.A(quantity_d[7]), .B(pass_west), .Y(quantity_next[7]));
  AND2x2_ASAP7_75t_L u_quantity_next_8 (.A(quantity_d[8]), .B(pass_west), .Y(quantity_next[8]));
  AND2x2_ASAP7_75t_L u_quantity_next_9 (.A(quantity_d[9]), .B(pass_west), .Y(quantity_next[9]));
  AND2x2_ASAP7_75t_L u_quantity_next_11 (.A(quantity_d[11]), .B(pass_west), .Y(quantity_next[11]));
  AND2x2_ASAP7_75t_L u_quantity_next_4 (.A(quantity_d[4]), .B(pass_middle), .Y(quantity_next[4]));
  AND2x2_ASAP7_75t_L u_quantity_next_5 (.A(quantity_d[5]), .B(pass_middle), .Y(quantity_next[5]));
  AND2x2_ASAP7_75t_L u_quantity_next_6 (.A(quantity_d[6]), .B(pass_middle), .Y(quantity_next[6]));
  AND2x2_ASAP7_75t_L u_quantity_next_10 (.A(quantity_d[10]), .B(pass_middle), .Y(quantity_next[10]));
  AND2x2_ASAP7_75t_L u_quantity_next_13 (.A(quantity_d[13]), .B(pass_middle), .Y(quantity_next[13]));
  AND2x2_ASAP7_75t_L u_quantity_next_14 (.A(quantity_d[14]), .B(pass_middle), .Y(quantity_next[14]));
  AND2x2_ASAP7_75t_L u_quantity_next_15 (.A(quantity_d[15]), .B(pass_middle), .Y(quantity_next[15]));
  AND2x2_ASAP7_75t_L u_quantity_next_12 (.A(quantity_d[12]), .B(pass_south), .Y(quantity_next[12]));
  AND2x2_ASAP7_75t_L u_quantity_next_16 (.A(quantity_d[16]), .B(pass_south), .Y(quantity_next[16]));
  AND2x2_ASAP7_75t_L u_quantity_next_17 (.A(quantity_d[17]), .B(pass_south), .Y(quantity_next[17]));
  AND2x2_ASAP7_75t_L u_quantity_next_18 (.A(quantity_d[18]), .B(pass_south), .Y(quantity_next[18]));
  AND2x2_ASAP7_75t_L u_quantity_next_19 (.A(quantity_d[19]), .B(pass_south), .Y(quantity_next[19]));
  AND2x2_ASAP7_75t_L u_quantity_next_20 (.A(quantity_d[20]), .B(pass_south), .Y(quantity_next[20]));
  AND2x2_ASAP7_75t_L u_quantity_next_21 (.A(quantity_d[21]), .B(pass_south), .Y(quantity_next[21]));
  AND2x2_ASAP7_75t_L u_quantity_next_22 (.A(quantity_d[22]), .B(pass_south), .Y(quantity_next[22]));
  AND2x2_ASAP7_75t_L u_quantity_next_23 (.A(quantity_d[23]), .B(pass_south), .Y(quantity_next[23]));

  // Walker registers, from a decode of their own
  NOR2x1_ASAP7_75t_L u_walker_clear (.A(idle_n), .B(walker_state_d[2]), .Y(walker_clear));
  NAND2x1_ASAP7_75t_L u_walker_pass (.A(walker_clear), .B(walker_state_d[0]), .Y(walker_pass));
  AND2x2_ASAP7_75t_L u_active_next (.A(active_d), .B(walker_pass), .Y(active_next));
  AND2x2_ASAP7_75t_L u_enter_valid_next (.A(enter_valid_d), .B(walker_pass), .Y(enter_valid_next));
  AND2x2_ASAP7_75t_L u_dir_ready_next (.A(dir_ready_d), .B(walker_pass), .Y(dir_ready_next));

  // CTRL.HALT, loaded with the CTRL clock gate's enable
  OR2x2_ASAP7_75t_L u_write_clear (.A(wdata2_qn), .B(reset), .Y(write_clear));
  INVx1_ASAP7_75t_L u_ctrl_enable_n (.A(ctrl_enable), .Y(ctrl_enable_n));
  OAI22x1_ASAP7_75t_L u_halt_next (.A1(ctrl_enable_n), .A2(write_clear), .B1(ctrl_enable), .B2(halt_qn), .Y(halt_next));

  // Read-back of CTRL.HALT in HS_IDLE at word address 0x3fe
  AND2x2_ASAP7_75t_L u_write_state (.A(write_qn), .B(hs_state_qn[1]), .Y(write_state));
  NOR2x1_ASAP7_75t_L u_request_clear (.A(request_qn), .B(hs_state_qn[0]), .Y(request_clear));
  AND2x2_ASAP7_75t_L u_handshake_read (.A(write_state), .B(request_clear), .Y(handshake_read));
  AND2x2_ASAP7_75t_L u_address_low (.A(address_qn[2]), .B(address_qn[3]), .Y(address_low));
  AND2x2_ASAP7_75t_L u_address_middle (.A(address_qn[4]), .B(address_qn[5]), .Y(address_middle));
  AND2x2_ASAP7_75t_L u_address_lower (.A(address_low), .B(address_middle), .Y(address_lower));
  AND2x2_ASAP7_75t_L u_address_upper_low (.A(address_qn[6]), .B(address_qn[7]), .Y(address_upper_low));
  AND2x2_ASAP7_75t_L u_address_upper_high (.A(address_qn[8]), .B(address_qn[9]), .Y(address_upper_high));
  AND2x2_ASAP7_75t_L u_address_upper (.A(address_upper_low), .B(address_upper_high), .Y(address_upper));
  NOR2x1_ASAP7_75t_L u_halt_clear (.A(halt_qn), .B(reset), .Y(halt_clear));
  AND2x2_ASAP7_75t_L u_halt_read (.A(halt_clear), .B(address_lower), .Y(halt_read));
  AND2x2_ASAP7_75t_L u_address_read (.A(handshake_read), .B(address_upper), .Y(address_read));
  AND2x2_ASAP7_75t_L u_ctrl_read (.A(halt_read), .B(address_read), .Y(ctrl_read));
  NAND2x1_ASAP7_75t_L u_ctrl_read_n (.A(ctrl_read), .B(address_qn[1]), .Y(ctrl_read_n));
  INVx1_ASAP7_75t_L u_rdata2_n (.A(rdata2_d), .Y(rdata2_n));
  OAI21x1_ASAP7_75t_L u_rdata2_next (.A1(address_qn[0]), .A2(ctrl_read_n), .B(rdata2_n), .Y(rdata2_next));

endmodule
