// ============================================================================
// mfe_regs.sv : register file and clk side of the register handshake
// ============================================================================

module mfe_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hs_req,
  input  logic        hs_write,
  input  logic [9:0]  hs_addr,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic        hs_err,
  output logic [31:0] hs_rdata,
  output logic [31:0] cfg_band_base,
  output logic [25:0] cfg_band_high_next,
  output logic        cfg_enable,
  output logic        cfg_stp_rule,
  output logic [5:0]  cfg_fill_credits,
  output logic        credit_load,
  output logic [5:0]  credit_load_value,
  input  logic        st_idle,
  input  logic        st_book_empty,
  input  logic [5:0]  st_credits,
  input  logic [4:0]  st_md_count,
  input  logic        ev_order,
  input  logic [4:0]  ev_fills,
  input  logic [4:0]  ev_self_trades,
  input  logic        ev_reject,
  input  logic        ev_update,
  input  logic        ev_credit_error
);

  typedef enum logic [1:0] {
    HS_START,
    HS_IDLE,
    HS_ACK
  } hs_state_t;

  // The wait covers the hclk cycles in which a reset-cut answer can still be
  // sampled plus the synchronizer delay of hs_req, so a request that was
  // already answered is not refused.
  localparam logic [3:0] REFUSE_DELAY = 4'd15;

  // A request that the hclk side raised before it saw this reset can reach
  // req_sync in the sixth cycle after the reset ends, and the hclk side may
  // still drop it with ERROR. The start state holds for those six cycles,
  // and a request seen in them is refused after the wait or dropped, never
  // performed.
  localparam logic [3:0] START_DELAY = 4'd5;

  logic        req_sync;
  hs_state_t   state;
  logic [3:0]  refuse_wait;
  logic        perform;
  logic        refuse;
  logic        read_hit;
  logic [31:0] read_data;
  logic        write_ctrl;
  logic        write_band_base;
  logic        write_fill_credits;
  logic        write_error;
  logic        access_error;
  logic        ctrl_clk;
  logic        band_base_clk;
  logic        fill_credits_clk;

  // Counters, in register map order
  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0][4:0]  event_q;
  logic [COUNTERS-1:0][15:0] count_low_q;
  logic [COUNTERS-1:0][15:0] count_high_q;
  logic [COUNTERS-1:0]       carry_q;
  logic [COUNTERS-1:0][16:0] low_sum;
  logic [COUNTERS-1:0][31:0] count;

  // Request synchronizer
  mfe_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (hs_req),
    .q   (req_sync)
  );

  // Handshake state
  assign perform = ~rst & (state == HS_IDLE) & req_sync;
  assign refuse  = ~rst & (state == HS_START) & req_sync & (refuse_wait == REFUSE_DELAY);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= HS_START;
      refuse_wait <= 4'd0;
      hs_ack      <= 1'b0;
    end else begin
      case (state)
        HS_START: begin
          if (!req_sync && refuse_wait >= START_DELAY) begin
            state <= HS_IDLE;
          end else if (refuse) begin
            state  <= HS_ACK;
            hs_ack <= 1'b1;
          end else begin
            refuse_wait <= refuse_wait + 4'd1;
          end
        end
        HS_IDLE: begin
          if (perform) begin
            state  <= HS_ACK;
            hs_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state  <= HS_IDLE;
            hs_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read decode
  always_comb begin
    read_hit  = 1'b1;
    read_data = 32'd0;
    case (hs_addr)
      mfe_pkg::REG_ID:                read_data = mfe_pkg::BLOCK_ID;
      mfe_pkg::REG_CTRL:              read_data = {30'd0, cfg_stp_rule, cfg_enable};
      mfe_pkg::REG_BAND_BASE:         read_data = cfg_band_base;
      mfe_pkg::REG_FILL_CREDITS:      read_data = {26'd0, cfg_fill_credits};
      mfe_pkg::REG_STATUS:            read_data = {11'd0, st_md_count, 2'd0, st_credits, 6'd0, st_idle, st_book_empty};
      mfe_pkg::REG_CNT_ORDERS:        read_data = count[0];
      mfe_pkg::REG_CNT_FILLS:         read_data = count[1];
      mfe_pkg::REG_CNT_SELF_TRADES:   read_data = count[2];
      mfe_pkg::REG_CNT_REJECTS:       read_data = count[3];
      mfe_pkg::REG_CNT_UPDATES:       read_data = count[4];
      mfe_pkg::REG_CNT_CREDIT_ERRORS: read_data = count[5];
      default:                        read_hit  = 1'b0;
    endcase
  end

  // Write decode and refusal rules
  assign write_ctrl         = perform & hs_write & (hs_addr == mfe_pkg::REG_CTRL);
  assign write_band_base    = perform & hs_write & (hs_addr == mfe_pkg::REG_BAND_BASE)
                            & st_idle & st_book_empty;
  assign write_fill_credits = perform & hs_write & (hs_addr == mfe_pkg::REG_FILL_CREDITS)
                            & st_idle & (st_credits == cfg_fill_credits) & (hs_wdata[5:0] != 6'd0);

  assign write_error  = hs_write & ~((hs_addr == mfe_pkg::REG_CTRL) | write_band_base | write_fill_credits);
  assign access_error = ~read_hit | write_error;

  // Answer, no reset
  // Loaded only with the rise of hs_ack, and held until the next answer,
  // because the hclk side samples it through a synchronized acknowledge.
  always_ff @(posedge clk) begin
    if (perform) begin
      hs_err   <= access_error;
      hs_rdata <= (access_error || hs_write) ? 32'd0 : read_data;
    end else if (refuse) begin
      hs_err   <= 1'b1;
      hs_rdata <= 32'd0;
    end
  end

  // Configuration registers
  mfe_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | rst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      cfg_enable <= 1'b1;
    end else begin
      cfg_enable <= hs_wdata[0];
    end
  end

  mfe_clock_gate u_band_base_gate (
    .clk         (clk),
    .enable      (write_band_base | rst),
    .test_enable (scan_en),
    .gated_clk   (band_base_clk)
  );

  always_ff @(posedge band_base_clk) begin
    if (rst) begin
      cfg_band_base <= 32'd0;
    end else begin
      cfg_band_base <= hs_wdata;
    end
  end

  // BAND_BASE[31:6] + 1, for the level and price arithmetic of the intake and
  // the update buffer
  // It follows BAND_BASE one cycle late. A write is performed only while no
  // order word is held or taken and no update is about to enter the buffer,
  // so neither reader looks at it in that cycle.
  always_ff @(posedge clk) begin
    cfg_band_high_next <= 26'(mfe_pkg::select_sum(mfe_pkg::ARITH_BITS'(cfg_band_base[31:6]), '0, 1'b1));
  end

  mfe_clock_gate u_fill_credits_gate (
    .clk         (clk),
    .enable      (write_fill_credits | rst),
    .test_enable (scan_en),
    .gated_clk   (fill_credits_clk)
  );

  always_ff @(posedge fill_credits_clk) begin
    if (rst) begin
      cfg_fill_credits <= 6'd16;
    end else begin
      cfg_fill_credits <= hs_wdata[5:0];
    end
  end

  assign cfg_stp_rule = 1'b0;

  // Credit counter load
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_load <= 1'b0;
    end else begin
      credit_load <= write_fill_credits;
    end
  end

  assign credit_load_value = cfg_fill_credits;

  // Event counters
  // The events are registered first, and each counter is split in two
  // halves with a registered carry between them. A read adds a carry still
  // in flight, so the value read is never torn.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {5'(ev_credit_error), 5'(ev_update), 5'(ev_reject), ev_self_trades, ev_fills, 5'(ev_order)};
    end
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      low_sum[index] = {1'b0, count_low_q[index]} + 17'(event_q[index]);
      count[index]   = {count_high_q[index] + 16'(carry_q[index]), count_low_q[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_low_q  <= '0;
      count_high_q <= '0;
      carry_q      <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        count_low_q[index]  <= low_sum[index][15:0];
        count_high_q[index] <= count_high_q[index] + 16'(carry_q[index]);
        carry_q[index]      <= low_sum[index][16];
      end
    end
  end

endmodule
