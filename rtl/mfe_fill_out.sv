// ============================================================================
// mfe_fill_out.sv : fill bus lane registers and credit counter
// ============================================================================

module mfe_fill_out
  import mfe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             port_rst,
  input  logic                             scan_en,

  // Beats
  input  logic                             beat_valid,
  input  logic [LANES-1:0]                 beat_lanes,
  input  logic [LANES-1:0][LANE_BITS-1:0]  beat_data,
  input  logic                             status_valid,
  input  logic [LANE_BITS-1:0]             status_record,

  // Credits
  input  logic                             fill_credit,
  input  logic [CREDIT_BITS-1:0]           cfg_fill_credits,
  input  logic                             credit_load,
  input  logic [CREDIT_BITS-1:0]           credit_load_value,
  input  logic                             walker_take,
  input  logic                             sequencer_take,
  input  logic [2:0]                       walker_return,
  input  logic                             cut_return,
  output logic                             credit_avail,
  output logic [CREDIT_BITS-1:0]           credits,

  // Fill bus
  output logic [LANES-1:0]                 fill_valid,
  output logic [LANES*LANE_BITS-1:0]       fill_data,

  // Events
  output logic [4:0]                       ev_fills,
  output logic [4:0]                       ev_self_trades,
  output logic                             ev_credit_error
);

  logic [LANES-1:0]                lane_valid_q;
  logic [LANES-1:0][LANE_BITS-1:0] lane_data_q;
  logic [LANES-1:0]                lane_valid_d;
  logic [LANES-1:0][LANE_BITS-1:0] lane_data_d;
  logic                            lane_clk;

  logic [CREDIT_BITS-1:0]          credit_q;
  logic [CREDIT_BITS-1:0]          port_credit_q;
  logic                            beat_sent;
  logic [2:0]                      walker_return_q;
  logic                            cut_return_q;
  logic [CREDIT_BITS+1:0]          credit_sum;
  logic                            credit_error;
  logic                            credit_accept;

  // Lane contents
  // Lanes without a record must read zero, so the registers also load in the
  // cycle after a beat to clear it.
  always_comb begin
    lane_valid_d = '0;
    lane_data_d  = '0;
    if (status_valid & ~rst) begin
      lane_valid_d[0] = 1'b1;
      lane_data_d[0]  = status_record;
    end else if (beat_valid & ~rst) begin
      lane_valid_d = beat_lanes;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_data_d[lane] = beat_lanes[lane] ? beat_data[lane] : '0;
      end
    end
  end

  mfe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (status_valid | beat_valid | (lane_valid_q != '0) | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Reset reaches the lanes through lane_valid_d and lane_data_d, which are
  // zero during reset, to keep the reset net off 768 data flops.
  always_ff @(posedge lane_clk) begin
    lane_valid_q <= lane_valid_d;
    lane_data_q  <= lane_data_d;
  end

  // Fill bus
  assign fill_valid = lane_valid_q & {LANES{~port_rst}};
  assign fill_data  = lane_data_q;

  always_comb begin
    ev_fills       = '0;
    ev_self_trades = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ev_fills       = ev_fills + 5'(lane_valid_q[lane] & (lane_data_q[lane][1:0] == REC_FILL));
      ev_self_trades = ev_self_trades + 5'(lane_valid_q[lane] & (lane_data_q[lane][1:0] == REC_SELF_TRADE));
    end
  end

  // Internal returns
  // Credits of squashed steps and empty beats are taken back a cycle late, to
  // keep the cut loop off the counter. A consumer pulse can never find the
  // counter full while one of them waits, because that credit was never sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      walker_return_q <= '0;
      cut_return_q    <= 1'b0;
    end else begin
      walker_return_q <= walker_return;
      cut_return_q    <= cut_return;
    end
  end

  // Credits seen at the ports
  // FILL_CREDITS less the beats sent and not returned. The walker takes its
  // credit five cycles before the beat, so credit_q runs low while steps are
  // in flight and cannot judge a consumer pulse.
  assign beat_sent = lane_valid_q != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_credit_q <= CREDIT_BITS'(LANES);
    end else if (credit_load) begin
      port_credit_q <= credit_load_value;
    end else begin
      port_credit_q <= port_credit_q + CREDIT_BITS'(credit_accept) - CREDIT_BITS'(beat_sent);
    end
  end

  // Credit counter
  // A returned pulse with every credit already held is dropped and counted.
  assign credit_error  = fill_credit & (port_credit_q >= cfg_fill_credits);
  assign credit_accept = fill_credit & ~credit_error;
  assign credit_sum    = (CREDIT_BITS+2)'(credit_q) + (CREDIT_BITS+2)'(credit_accept) +
                         (CREDIT_BITS+2)'(walker_return_q) + (CREDIT_BITS+2)'(cut_return_q) -
                         (CREDIT_BITS+2)'(walker_take) - (CREDIT_BITS+2)'(sequencer_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= CREDIT_BITS'(LANES);
    end else if (credit_load) begin
      credit_q <= credit_load_value;
    end else begin
      credit_q <= credit_sum[CREDIT_BITS-1:0];
    end
  end

  assign credit_avail    = credit_q != '0;
  assign credits         = credit_q;
  // Counted a cycle late to keep the fill_credit input path short
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_credit_error <= 1'b0;
    end else begin
      ev_credit_error <= credit_error;
    end
  end

  // Credit checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(status_valid && beat_valid));
      assert (beat_valid == (beat_lanes != '0));
      assert (credit_load || (credit_q <= cfg_fill_credits));
      assert (credit_load || (port_credit_q <= cfg_fill_credits));
      assert (credit_load || (credit_q <= port_credit_q));
      assert (!(beat_sent && port_credit_q == '0));
      assert (!(walker_take && credit_q == '0));
      assert (!(sequencer_take && credit_q == '0));
    end
  end

endmodule
