// ============================================================================
// revb1_cones.sv : revision B1 logic between existing register pins
// ============================================================================

// Inputs are register outputs (QN) and the old data inputs of the changed
// registers; outputs are their new data inputs and the halt flip-flop's.
module mfe_revb1_cones (
  input  logic [2:0]  state_qn,
  input  logic [2:0]  state_d,
  input  logic [2:0]  walker_state_d,
  input  logic        halt_qn,
  input  logic [3:0]  code_d,
  input  logic [23:0] quantity_d,
  input  logic        active_d,
  input  logic        enter_valid_d,
  input  logic        dir_ready_d,
  input  logic        reset,
  input  logic        wdata2_qn,
  input  logic        ctrl_enable,
  input  logic [1:0]  hs_state_qn,
  input  logic        request_qn,
  input  logic        write_qn,
  input  logic [9:0]  address_qn,
  input  logic        rdata2_d,
  output logic        state2_next,
  output logic [3:0]  code_next,
  output logic [23:0] quantity_next,
  output logic        active_next,
  output logic        enter_valid_next,
  output logic        dir_ready_next,
  output logic        halt_next,
  output logic        rdata2_next
);

  logic halt;
  logic idle;
  logic halted;
  logic walker_halted;
  logic ctrl_read;

  // Halted take: the state register leaves S_IDLE (0) for S_SWEEP (1)
  // From S_IDLE the next state is S_SWEEP exactly when bit 0 is set and bit
  // 2 is clear, because S_STATUS (5) is the only other next state with bit
  // 0 set. The late data nets then pass two gates before the changed
  // registers' own gate.
  // The walker's registers lie far from the sequencer's, so they take a
  // decode of their own, from the same nets bound to a port of their own.
  assign halt          = ~halt_qn;
  assign idle          = halt & (state_qn == 3'b111);
  assign halted        = idle & state_d[0] & ~state_d[2];
  assign walker_halted = idle & walker_state_d[0] & ~walker_state_d[2];

  // S_STATUS (5), code 13, quantity 0, walker idle
  assign state2_next      = state_d[2] | halted;
  assign code_next        = halted ? 4'd13 : code_d;
  assign quantity_next    = halted ? 24'd0 : quantity_d;
  assign active_next      = active_d & ~walker_halted;
  assign enter_valid_next = enter_valid_d & ~walker_halted;
  assign dir_ready_next   = dir_ready_d & ~walker_halted;

  // CTRL.HALT and its read-back
  // The spare flip-flop runs on a free clock leaf, so the enable of the CTRL
  // clock gate (a CTRL write or the core reset) selects its new value. A
  // read of CTRL is performed in HS_IDLE (1) with the synchronized request
  // and the core out of reset.
  assign halt_next   = ctrl_enable ? (~reset & ~wdata2_qn) : halt;
  assign ctrl_read   = ~reset & (hs_state_qn == 2'b10) & ~request_qn & write_qn &
                       (address_qn == 10'h3fe);
  assign rdata2_next = rdata2_d | (ctrl_read & halt);

endmodule
