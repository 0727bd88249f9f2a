// ============================================================================
// reset_bypass.v : scan bypass of a reset with a consensus term
// ============================================================================

module mfe (clk, rst_n, test_mode, rst);
  input clk;
  input rst_n;
  input test_mode;
  output rst;
  wire \u_reset_sync.rst ;
  wire rst_n_low;
  wire test_low;
  wire reset_q;
  wire reset_qn;
  INVx1_ASAP7_75t_L rst_n_inverter (
    .Y(rst_n_low),
    .A(rst_n)
  );
  INVx1_ASAP7_75t_L test_inverter (
    .Y(test_low),
    .A(test_mode)
  );
  DFFHQNx1_ASAP7_75t_L core_reset_q (
    .QN(reset_qn),
    .CLK(clk),
    .D(rst_n_low)
  );
  INVx1_ASAP7_75t_L reset_inverter (
    .Y(reset_q),
    .A(reset_qn)
  );
  AO222x2_ASAP7_75t_L bypass (
    .Y(\u_reset_sync.rst ),
    .A1(test_mode),
    .A2(rst_n_low),
    .B1(test_low),
    .B2(reset_q),
    .C1(rst_n_low),
    .C2(reset_q)
  );
  BUFx2_ASAP7_75t_L output_buffer (
    .Y(rst),
    .A(\u_reset_sync.rst )
  );
endmodule
