// Small netlist with one hold cell of each class
module mfe (clk, din, dout, scan_in);
  input clk;
  input din;
  input scan_in;
  output dout;
  wire q1, q2, h1, h2, h3, h4, h5, g1, mem_out;
  SDFHx1_ASAP7_75t_L \a$_DFF_P_ (.CLK(clk), .D(h5), .SE(1'b0), .SI(h1), .QN(q1));
  SDFHx1_ASAP7_75t_L \b$_DFF_P_ (.CLK(clk), .D(h2), .SE(1'b0), .SI(scan_in), .QN(q2));
  HB1xp67_ASAP7_75t_L hold1 (.A(q2), .Y(h1));
  HB1xp67_ASAP7_75t_L hold2 (.A(q1), .Y(h2));
  HB1xp67_ASAP7_75t_L hold3 (.A(q1), .Y(h3));
  HB1xp67_ASAP7_75t_L hold4 (.A(q2), .Y(h4));
  HB1xp67_ASAP7_75t_L hold5 (.A(din), .Y(h5));
  NAND2xp5_ASAP7_75t_L gate (.A(h4), .B(q1), .Y(g1));
  fakeram_256x64 ram (.clk(clk), .ce_in(h3), .we_in(g1), .addr_in({q1, q2}), .wd_in({q1}), .rd_out({mem_out}));
  BUFx2_ASAP7_75t_L port (.A(mem_out), .Y(dout));
endmodule
