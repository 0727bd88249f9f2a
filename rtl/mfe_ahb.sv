// ============================================================================
// mfe_ahb.sv : AHB-Lite slave and hclk side of the register handshake
// ============================================================================

module mfe_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_rst,
  output logic        hs_req,
  output logic        hs_write,
  output logic [9:0]  hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic        hs_err,
  input  logic [31:0] hs_rdata
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_REQUEST,
    BUS_OKAY,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  localparam logic [1:0] GUARD_CYCLES = 2'd3;

  logic       hreset;
  logic       ack_sync;
  logic       core_rst_sync;
  bus_state_t state;
  logic [1:0] guard;
  logic       guard_done;
  logic       accept;
  logic       bad_format;
  logic       raise;
  logic       answer;
  logic       abandon;
  logic [9:0] pending_addr;
  logic       pending_write;
  logic       hrdata_clk;

  assign hreset = ~hresetn;

  // Synchronizers
  mfe_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (hs_ack),
    .q   (ack_sync)
  );

  mfe_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // Address phase
  assign accept     = hsel & htrans[1] & hready;
  assign bad_format = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // Handshake events
  assign guard_done = (guard == GUARD_CYCLES);
  // raise carries no hresetn term. An asynchronous hresetn fall at the edge
  // of a raise then leaves the held request cleanly loaded, and hs_req's
  // reset alone decides whether the core sees it.
  assign raise      = (state == BUS_WAIT) & ~core_rst_sync & ~ack_sync & ~hs_req & guard_done;
  assign answer     = hresetn & (state == BUS_REQUEST) & ack_sync;
  assign abandon    = hresetn & (state == BUS_REQUEST) & ~ack_sync & core_rst_sync;

  // Transfer state
  always_ff @(posedge hclk) begin
    if (hreset) begin
      state <= BUS_IDLE;
    end else begin
      case (state)
        BUS_WAIT: begin
          if (core_rst_sync) begin
            state <= BUS_ERROR_FIRST;
          end else if (raise) begin
            state <= BUS_REQUEST;
          end
        end
        BUS_REQUEST: begin
          if (answer) begin
            state <= hs_err ? BUS_ERROR_FIRST : BUS_OKAY;
          end else if (abandon) begin
            state <= BUS_ERROR_FIRST;
          end
        end
        BUS_ERROR_FIRST: begin
          state <= BUS_ERROR_LAST;
        end
        default: begin
          if (accept && bad_format) begin
            state <= BUS_ERROR_FIRST;
          end else if (accept) begin
            state <= BUS_WAIT;
          end else begin
            state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (accept && (state == BUS_IDLE || state == BUS_OKAY || state == BUS_ERROR_LAST)) begin
      pending_addr  <= haddr[11:2];
      pending_write <= hwrite;
    end
  end

  // Request level
  always_ff @(posedge hclk) begin
    if (hreset) begin
      hs_req <= 1'b0;
    end else if (raise) begin
      hs_req <= 1'b1;
    end else if (answer || abandon) begin
      hs_req <= 1'b0;
    end
  end

  // Held request, no reset
  // These registers load only with the rise of hs_req. A reset must not
  // change them because the clk side can still be sampling a request that
  // the reset cut short.
  always_ff @(posedge hclk) begin
    if (raise) begin
      hs_addr  <= pending_addr;
      hs_write <= pending_write;
      hs_wdata <= hwdata;
    end
  end

  // Guard after reset or abandon
  // A dropped request can still be answered, so no request is raised until
  // acknowledge has been seen low for three cycles.
  always_ff @(posedge hclk) begin
    if (hreset || abandon) begin
      guard <= 2'd0;
    end else if (!guard_done) begin
      guard <= ack_sync ? 2'd0 : guard + 2'd1;
    end
  end

  // Read data capture
  mfe_clock_gate u_hrdata_gate (
    .clk         (hclk),
    .enable      (answer | hreset),
    .test_enable (scan_en),
    .gated_clk   (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (hreset) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= hs_rdata;
    end
  end

  // Response
  // hresetn is asserted asynchronously, so the forced values cannot wait for
  // the next edge.
  assign hreadyout = hreset | ~(state == BUS_WAIT || state == BUS_REQUEST || state == BUS_ERROR_FIRST);
  assign hresp     = hresetn & (state == BUS_ERROR_FIRST || state == BUS_ERROR_LAST);

endmodule
