// ============================================================================
// ahb_regs_tb.sv : register access across asynchronous clocks and resets
// ============================================================================

`timescale 1ps/1ps

module ahb_regs_tb;

  localparam int HCLK_HALF_PS = 1250;
  localparam int CLK_HALF_PS  = 588;
  localparam int HANG_CYCLES  = 400;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_BAND_BASE    = 12'h008;
  localparam logic [11:0] ADDR_FILL_CREDITS = 12'h00C;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_UNMAPPED     = 12'h018;
  localparam logic [11:0] ADDR_CNT_ORDERS   = 12'h020;
  localparam logic [11:0] ADDR_CNT_FILLS    = 12'h024;
  localparam logic [11:0] ADDR_CNT_ERRORS   = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4D464531;

  typedef enum logic [1:0] { RESP_OKAY, RESP_ERROR, RESP_DROPPED } response_t;

  // Clocks and resets
  logic hclk    = 1'b0;
  logic clk     = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n   = 1'b0;
  logic rst;

  // AHB-Lite
  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Handshake
  logic        hs_req;
  logic        hs_write;
  logic [9:0]  hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic        hs_err;
  logic [31:0] hs_rdata;

  // Core side
  logic [31:0] cfg_band_base;
  logic        cfg_enable;
  logic        cfg_stp_rule;
  logic [5:0]  cfg_fill_credits;
  logic        credit_load;
  logic [5:0]  credit_load_value;
  logic        st_idle         = 1'b1;
  logic        st_book_empty   = 1'b1;
  logic [5:0]  st_credits      = 6'd16;
  logic [4:0]  st_md_count     = 5'd0;
  logic        ev_order        = 1'b0;
  logic [4:0]  ev_fills        = 5'd0;
  logic [4:0]  ev_self_trades  = 5'd0;
  logic        ev_reject       = 1'b0;
  logic        ev_update       = 1'b0;
  logic        ev_credit_error = 1'b0;

  int failures      = 0;
  int hreset_events = 0;
  int refusals      = 0;
  int abandons      = 0;
  int credit_loads  = 0;
  int request_count = 0;
  logic [5:0] last_credit_load;

  // Placement of the core reset against the write it meets
  int  window_hits      = 0;
  int  request_in_reset = 0;
  time address_edge     = 0;
  time core_reset_rise  = 0;
  time core_reset_fall  = 0;
  time request_rise     = 0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  mfe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  mfe_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (1'b0),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .core_rst  (rst),
    .hs_req    (hs_req),
    .hs_write  (hs_write),
    .hs_addr   (hs_addr),
    .hs_wdata  (hs_wdata),
    .hs_ack    (hs_ack),
    .hs_err    (hs_err),
    .hs_rdata  (hs_rdata)
  );

  mfe_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .hs_req            (hs_req),
    .hs_write          (hs_write),
    .hs_addr           (hs_addr),
    .hs_wdata          (hs_wdata),
    .hs_ack            (hs_ack),
    .hs_err            (hs_err),
    .hs_rdata          (hs_rdata),
    .cfg_band_base     (cfg_band_base),
    .cfg_enable        (cfg_enable),
    .cfg_stp_rule      (cfg_stp_rule),
    .cfg_fill_credits  (cfg_fill_credits),
    .credit_load       (credit_load),
    .credit_load_value (credit_load_value),
    .st_idle           (st_idle),
    .st_book_empty     (st_book_empty),
    .st_credits        (st_credits),
    .st_md_count       (st_md_count),
    .ev_order          (ev_order),
    .ev_fills          (ev_fills),
    .ev_self_trades    (ev_self_trades),
    .ev_reject         (ev_reject),
    .ev_update         (ev_update),
    .ev_credit_error   (ev_credit_error)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The clk phase is drawn from the seed so that each run meets the
  // synchronizers at other offsets.
  int seed = 1;
  int clk_phase_ps;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk_phase_ps = $urandom_range(0, 2 * CLK_HALF_PS - 1);
    #(clk_phase_ps);
    forever #(CLK_HALF_PS) clk = ~clk;
  end

  initial begin
    forever #(HCLK_HALF_PS) hclk = ~hclk;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0t ps: %s", $time, message);
  endtask

  // Forced response during AHB-Lite reset
  always @(negedge hresetn) begin
    hreset_events++;
    #1;
    if (!hreadyout || hresp) begin
      fail("response not forced while hresetn is low");
    end
  end

  // ERROR response shape
  logic previous_hresp     = 1'b0;
  logic previous_hreadyout = 1'b1;

  always @(negedge hclk) begin
    if (!hresetn && (!hreadyout || hresp)) begin
      fail("response not forced while hresetn is low");
    end
    if (hresetn && hresp && hreadyout && !(previous_hresp && !previous_hreadyout)) begin
      fail("ERROR completed without its first cycle");
    end
    if (hresetn && hresp && !hreadyout && previous_hresp && !previous_hreadyout) begin
      fail("ERROR first cycle repeated");
    end
    previous_hresp     = hresetn & hresp;
    previous_hreadyout = ~hresetn | hreadyout;
  end

  // Held request changes only at a raising edge
  // The raise loads the held request even where hresetn is low at its edge,
  // and then only the reset of hs_req keeps the request from the core. hresetn
  // rises only after an hclk edge, so low at the last falling edge or falling
  // since then means low at the rising edge between.
  logic [42:0] held_request;
  logic        held_valid     = 1'b0;
  logic        previous_req   = 1'b0;
  logic        raise_expected = 1'b0;
  logic        hreset_at_edge = 1'b0;
  logic        loaded;

  always @(negedge hresetn) begin
    hreset_at_edge = 1'b1;
  end

  always @(negedge hclk) begin
    loaded = (hs_req && !previous_req) || (raise_expected && hreset_at_edge && !hs_req);
    if (held_valid && {hs_write, hs_addr, hs_wdata} !== held_request && !loaded) begin
      fail("held request changed without a new request");
    end
    if (loaded) begin
      held_valid = 1'b1;
    end
    held_request   = {hs_write, hs_addr, hs_wdata};
    previous_req   = hs_req;
    raise_expected = u_ahb.raise;
    hreset_at_edge = !hresetn;
  end

  // Held answer changes only as acknowledge rises
  logic [32:0] held_answer;
  logic        answer_valid = 1'b0;
  logic        previous_ack = 1'b0;

  always @(negedge clk) begin
    if (answer_valid && {hs_err, hs_rdata} !== held_answer && !(hs_ack && !previous_ack)) begin
      fail("held answer changed without a new answer");
    end
    if (hs_ack && !previous_ack) begin
      answer_valid = 1'b1;
    end
    held_answer  = {hs_err, hs_rdata};
    previous_ack = hs_ack;
  end

  // Crossing data stable for a whole cycle of the sampling clock
  // A reload in the cycle of the capture edge is a setup hazard that a
  // zero-delay simulation cannot show, so each capture edge compares the
  // value with the one at the previous edge of the same clock.
  logic [32:0] answer_at_last_hclk;
  logic [42:0] request_at_last_clk;
  logic        answer_capture  = 1'b0;
  logic        request_capture = 1'b0;

  always @(negedge hclk) begin
    answer_capture = u_ahb.answer;
  end

  always @(negedge clk) begin
    request_capture = u_regs.perform;
  end

  always @(posedge hclk) begin
    if (answer_capture && {hs_err, hs_rdata} !== answer_at_last_hclk) begin
      fail("answer captured in the hclk cycle it was loaded");
    end
    answer_at_last_hclk = {hs_err, hs_rdata};
  end

  always @(posedge clk) begin
    if (request_capture && {hs_write, hs_addr, hs_wdata} !== request_at_last_clk) begin
      fail("request captured in the clk cycle it was loaded");
    end
    request_at_last_clk = {hs_write, hs_addr, hs_wdata};
  end

  // Coverage of the reset paths
  always @(negedge hclk) begin
    if (hresetn && u_ahb.abandon) begin
      abandons++;
    end
  end

  always @(negedge clk) begin
    if (!rst && u_regs.refuse) begin
      refusals++;
    end
  end

  always @(posedge hs_req) begin
    request_count++;
    request_rise = $time;
  end

  always @(posedge rst) begin
    core_reset_rise = $time;
  end

  always @(negedge rst) begin
    core_reset_fall = $time;
  end

  // Credit load pulses
  always @(posedge clk) begin
    if (credit_load) begin
      credit_loads++;
      last_credit_load = credit_load_value;
    end
  end

  // ==========================================================================
  // Register scoreboard
  // ==========================================================================

  // CTRL.ENABLE, BAND_BASE and FILL_CREDITS as the OKAY writes leave them
  typedef struct packed {
    logic        enable;
    logic [31:0] band_base;
    logic [5:0]  fill_credits;
  } registers_t;

  localparam registers_t REGISTERS_RESET = '{enable: 1'b1, band_base: 32'h0, fill_credits: 6'd16};

  // A write cut by hresetn may or may not be performed, so its value stays
  // an alternative until the handshake has settled.
  localparam time SETTLE_PS = 20_000;

  registers_t shadow             = REGISTERS_RESET;
  registers_t shadow_alternative = REGISTERS_RESET;
  logic       alternative_valid  = 1'b0;
  time        alternative_time   = 0;
  int         core_reset_edges   = 0;

  always @(posedge clk) begin
    if (rst) begin
      core_reset_edges++;
      shadow            = REGISTERS_RESET;
      alternative_valid = 1'b0;
    end
  end

  function automatic registers_t written(input registers_t current, input logic [11:0] address,
                                         input logic [31:0] wdata);
    registers_t result;

    result = current;
    case (address)
      ADDR_CTRL:         result.enable       = wdata[0];
      ADDR_BAND_BASE:    result.band_base    = wdata;
      ADDR_FILL_CREDITS: result.fill_credits = wdata[5:0];
      default: ;
    endcase
    return result;
  endfunction

  task automatic check_registers(input string when);
    registers_t seen;
    logic       settled;

    if (rst) begin
      return;
    end
    seen    = '{enable: cfg_enable, band_base: cfg_band_base, fill_credits: cfg_fill_credits};
    settled = ($time - alternative_time) > SETTLE_PS;
    if (seen === shadow) begin
      alternative_valid &= ~settled;
    end else if (alternative_valid && seen === shadow_alternative) begin
      if (settled) begin
        shadow            = shadow_alternative;
        alternative_valid = 1'b0;
      end
    end else begin
      fail($sformatf("%s: CTRL.ENABLE %0d BAND_BASE 0x%08h FILL_CREDITS %0d, OKAY writes give %0d 0x%08h %0d",
                     when, seen.enable, seen.band_base, seen.fill_credits,
                     shadow.enable, shadow.band_base, shadow.fill_credits));
      shadow            = seen;
      alternative_valid = 1'b0;
    end
  endtask

  // A write answered OKAY across a core reset was performed before the
  // reset, which then cleared it. An ERROR write leaves the shadow alone.
  task automatic score_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                input response_t response, input int resets_before);
    if (!write) begin
      return;
    end
    case (response)
      RESP_OKAY: begin
        if (core_reset_edges == resets_before) begin
          shadow             = written(shadow, address, wdata);
          shadow_alternative = written(shadow_alternative, address, wdata);
        end
      end
      RESP_DROPPED: begin
        shadow_alternative = written(shadow, address, wdata);
        alternative_valid  = 1'b1;
        alternative_time   = $time;
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Master
  // ==========================================================================

  // Cycles with hreadyout low in the last transfer
  int wait_cycles;

  // Called just after a falling edge of hclk; returns just after the falling
  // edge of the last data-phase cycle, so the next address phase is pipelined.
  // The registers are compared with the shadow before each address phase.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output response_t response);
    int core_resets_before;

    check_registers($sformatf("before the transfer to 0x%03h", address));
    core_resets_before = core_reset_edges;
    fork
      begin
        @(posedge hclk);
        address_edge = $time;
      end
    join_none
    bus_transfer(write, address, wdata, size, rdata, response);
    score_transfer(write, address, wdata, response, core_resets_before);
  endtask

  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output response_t response);
    int cycles;
    int resets_before;

    resets_before = hreset_events;
    rdata         = 'x;
    response      = RESP_DROPPED;
    wait_cycles   = 0;

    // Address phase
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    if (hreset_events != resets_before) begin
      return;
    end

    // Data phase
    cycles = 0;
    while (cycles < HANG_CYCLES) begin
      wait_cycles = cycles;
      if (hreset_events != resets_before) begin
        return;
      end
      if (hreadyout && !hresp) begin
        response = RESP_OKAY;
        rdata    = hrdata;
        return;
      end
      if (hreadyout && hresp) begin
        response = RESP_ERROR;
        return;
      end
      @(negedge hclk);
      cycles++;
    end
    fail($sformatf("transfer to 0x%03h not answered in %0d cycles", address, HANG_CYCLES));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    response_t   response;

    transfer(1'b0, address, '0, 3'b010, rdata, response);
    if (response != RESP_OKAY || rdata !== expected) begin
      fail($sformatf("%s: read 0x%03h gave %s 0x%08h, expected OKAY 0x%08h",
                     what, address, response.name(), rdata, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] wdata,
                              input response_t expected, input string what);
    logic [31:0] rdata;
    response_t   response;

    transfer(1'b1, address, wdata, 3'b010, rdata, response);
    if (response != expected) begin
      fail($sformatf("%s: write 0x%03h gave %s, expected %s",
                     what, address, response.name(), expected.name()));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] rdata;
    response_t   response;

    transfer(write, address, 32'h1234_5678, size, rdata, response);
    if (response != RESP_ERROR) begin
      fail($sformatf("%s: gave %s, expected ERROR", what, response.name()));
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // hresetn falls at any time and rises just after an hclk edge
  task automatic hclk_reset(input int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #100;
    hresetn = 1'b1;
  endtask

  task automatic core_reset(input int width_ps);
    rst_n = 1'b0;
    #(width_ps);
    rst_n = 1'b1;
  endtask

  // rst_n low across exactly the given number of rising clk edges
  task automatic core_reset_across(input int edges);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(CLK_HALF_PS / 2);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    wait (rst_n);
    repeat (4) @(posedge clk);
    wait (!rst);
    repeat (4) @(negedge hclk);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic case_reset_values();
    expect_read(ADDR_ID,           ID_VALUE,      "reset value");
    expect_read(ADDR_CTRL,         32'h1,         "reset value");
    expect_read(ADDR_BAND_BASE,    32'h0,         "reset value");
    expect_read(ADDR_FILL_CREDITS, 32'h10,        "reset value");
    expect_read(ADDR_STATUS,       32'h0000_1003, "reset value");
    expect_read(ADDR_CNT_ORDERS,   32'h0,         "reset value");
    expect_read(ADDR_CNT_ERRORS,   32'h0,         "reset value");
  endtask

  task automatic case_access_rules();
    // Writable registers
    expect_write(ADDR_CTRL, 32'h3, RESP_OKAY, "CTRL write");
    expect_read(ADDR_CTRL, 32'h1, "STP_RULE reads zero");
    expect_write(ADDR_CTRL, 32'h0, RESP_OKAY, "CTRL clear");
    if (cfg_enable !== 1'b0 || cfg_stp_rule !== 1'b0) begin
      fail("CTRL outputs");
    end
    expect_write(ADDR_BAND_BASE, 32'hCAFE_0123, RESP_OKAY, "BAND_BASE write");
    expect_read(ADDR_BAND_BASE, 32'hCAFE_0123, "BAND_BASE read back");

    // Refused writes
    st_book_empty = 1'b0;
    expect_write(ADDR_BAND_BASE, 32'h5, RESP_ERROR, "BAND_BASE with resting orders");
    st_book_empty = 1'b1;
    st_idle       = 1'b0;
    expect_write(ADDR_BAND_BASE, 32'h6, RESP_ERROR, "BAND_BASE while busy");
    expect_write(ADDR_FILL_CREDITS, 32'h8, RESP_ERROR, "FILL_CREDITS while busy");
    st_idle    = 1'b1;
    st_credits = 6'd15;
    expect_write(ADDR_FILL_CREDITS, 32'h8, RESP_ERROR, "FILL_CREDITS with beats out");
    st_credits = 6'd16;
    expect_write(ADDR_FILL_CREDITS, 32'h40, RESP_ERROR, "FILL_CREDITS of zero");
    expect_read(ADDR_BAND_BASE, 32'hCAFE_0123, "BAND_BASE kept after refusal");
    if (credit_loads != 0) begin
      fail("credit counter loaded by a refused write");
    end

    // Credit load
    expect_write(ADDR_FILL_CREDITS, 32'hFFFF_FF08, RESP_OKAY, "FILL_CREDITS write");
    if (credit_loads != 1 || last_credit_load !== 6'd8) begin
      fail("credit counter not loaded with the new value");
    end
    expect_read(ADDR_FILL_CREDITS, 32'h8, "FILL_CREDITS read back");
    st_credits = 6'd8;

    // Read-only and unmapped
    expect_error(1'b1, ADDR_ID,         3'b010, "write to ID");
    expect_error(1'b1, ADDR_STATUS,     3'b010, "write to STATUS");
    expect_error(1'b1, ADDR_CNT_FILLS,  3'b010, "write to a counter");
    expect_error(1'b0, ADDR_UNMAPPED,   3'b010, "read of an unmapped offset");
    expect_error(1'b1, ADDR_UNMAPPED,   3'b010, "write to an unmapped offset");
    expect_error(1'b0, 12'h800,         3'b010, "read above the map");
  endtask

  task automatic case_local_errors();
    int requests_before;

    requests_before = request_count;
    expect_error(1'b0, ADDR_ID,      3'b001, "halfword read");
    expect_error(1'b1, ADDR_CTRL,    3'b000, "byte write");
    expect_error(1'b0, ADDR_ID + 2,  3'b010, "misaligned read");
    expect_error(1'b1, ADDR_CTRL + 1, 3'b010, "misaligned write");
    if (request_count != requests_before) begin
      fail("local ERROR raised a request");
    end
    expect_read(ADDR_CTRL, 32'h0, "CTRL after refused formats");
  endtask

  task automatic case_idle_transfers();
    int requests_before;

    requests_before = request_count;
    hsel   = 1'b1;
    htrans = 2'b00;
    haddr  = ADDR_CTRL;
    hwrite = 1'b1;
    @(negedge hclk);
    if (!hreadyout || hresp) begin
      fail("IDLE transfer not answered with zero-wait OKAY");
    end
    htrans = 2'b01;
    @(negedge hclk);
    if (!hreadyout || hresp) begin
      fail("BUSY transfer not answered with zero-wait OKAY");
    end
    hsel   = 1'b0;
    htrans = 2'b10;
    @(negedge hclk);
    if (!hreadyout || hresp) begin
      fail("unselected transfer not answered with zero-wait OKAY");
    end
    htrans = 2'b00;
    hwrite = 1'b0;
    idle_cycles(20);
    if (request_count != requests_before) begin
      fail("IDLE, BUSY or unselected transfer raised a request");
    end
  endtask

  task automatic case_counters();
    int orders;
    int fills;
    int credit_errors;

    orders        = 0;
    fills         = 0;
    credit_errors = 0;
    repeat (300) begin
      @(negedge clk);
      ev_order        = ($urandom_range(0, 1) == 1);
      ev_fills        = 5'($urandom_range(0, 16));
      ev_credit_error = ($urandom_range(0, 7) == 0);
      orders        += int'(ev_order);
      fills         += int'(ev_fills);
      credit_errors += int'(ev_credit_error);
    end
    @(negedge clk);
    ev_order        = 1'b0;
    ev_fills        = 5'd0;
    ev_credit_error = 1'b0;
    @(negedge hclk);
    expect_read(ADDR_CNT_ORDERS, orders,        "CNT_ORDERS");
    expect_read(ADDR_CNT_FILLS,  fills,         "CNT_FILLS");
    expect_read(ADDR_CNT_ERRORS, credit_errors, "CNT_CREDIT_ERRORS");

    st_idle       = 1'b1;
    st_book_empty = 1'b0;
    st_md_count   = 5'd19;
    st_credits    = 6'd5;
    expect_read(ADDR_STATUS, 32'h0013_0502, "STATUS live inputs");
    st_book_empty = 1'b1;
    st_md_count   = 5'd0;
    st_credits    = 6'd8;
  endtask

  // A write and a read in the first cycle after hresetn rises
  task automatic case_first_cycle_after_hreset();
    @(negedge hclk);
    fork
      hclk_reset(3);
    join_none
    @(posedge hresetn);
    @(negedge hclk);
    expect_write(ADDR_BAND_BASE, 32'h0000_0077, RESP_OKAY, "write in the first cycle after hresetn");
    expect_read(ADDR_BAND_BASE, 32'h0000_0077, "read after the first-cycle write");
    fork
      hclk_reset(2);
    join_none
    @(posedge hresetn);
    @(negedge hclk);
    expect_read(ADDR_BAND_BASE, 32'h0000_0077, "read in the first cycle after hresetn");
  endtask

  // hresetn in the middle of a write, then of a read that is followed at
  // once by a read of another register
  task automatic case_hreset_mid_transfer(input int offset_ps);
    logic [31:0] rdata;
    logic [31:0] previous_value;
    logic [31:0] value;
    response_t   response;

    previous_value = cfg_band_base;
    value  = {16'hB000, 16'(offset_ps)};
    fork
      transfer(1'b1, ADDR_BAND_BASE, value, 3'b010, rdata, response);
      begin
        #(offset_ps);
        hclk_reset(1 + $urandom_range(0, 2));
      end
    join
    wait (hresetn);
    @(negedge hclk);
    transfer(1'b0, ADDR_BAND_BASE, '0, 3'b010, rdata, response);
    if (response != RESP_OKAY || (rdata !== previous_value && rdata !== value)) begin
      fail($sformatf("write cut by hresetn left BAND_BASE 0x%08h (%s)", rdata, response.name()));
    end

    fork
      transfer(1'b0, ADDR_ID, '0, 3'b010, rdata, response);
      begin
        #(offset_ps);
        hclk_reset(1);
      end
    join
    wait (hresetn);
    @(negedge hclk);
    expect_read(ADDR_FILL_CREDITS, {26'd0, cfg_fill_credits}, "read after a read cut by hresetn");
  endtask

  // Core reset in the middle of a read, short or long
  task automatic case_core_reset_mid_transfer(input int offset_ps, input int width_ps);
    logic [31:0] rdata;
    logic [31:0] previous_value;
    response_t   response;

    previous_value = cfg_band_base;
    fork
      transfer(1'b0, ADDR_BAND_BASE, '0, 3'b010, rdata, response);
      begin
        #(offset_ps);
        core_reset(width_ps);
      end
    join
    if (response == RESP_DROPPED) begin
      fail("read dropped without an AHB-Lite reset");
    end
    if (response == RESP_OKAY && rdata !== previous_value && rdata !== 32'h0) begin
      fail($sformatf("read cut by a core reset returned 0x%08h", rdata));
    end
    wait_core_out_of_reset();
    expect_read(ADDR_ID, ID_VALUE, "read after a core reset");
    expect_read(ADDR_BAND_BASE, 32'h0, "BAND_BASE after a core reset");
    expect_write(ADDR_BAND_BASE, previous_value, RESP_OKAY, "BAND_BASE restored");
  endtask

  // Short core reset just after acknowledge rises, while the answer is on
  // its way to the hclk side
  task automatic case_core_reset_after_ack(input int delay_ps, input int width_ps);
    logic [31:0] rdata;
    logic [31:0] previous_value;
    response_t   response;

    previous_value = cfg_band_base;
    fork
      transfer(1'b0, ADDR_BAND_BASE, '0, 3'b010, rdata, response);
      begin
        @(posedge hs_ack);
        #(delay_ps);
        core_reset(width_ps);
      end
    join
    if (response == RESP_OKAY && rdata !== previous_value) begin
      fail($sformatf("read cut after acknowledge returned 0x%08h", rdata));
    end
    wait_core_out_of_reset();
    expect_write(ADDR_BAND_BASE, previous_value, RESP_OKAY, "BAND_BASE restored");
  endtask

  // Transfers while the core is held in reset
  task automatic case_core_in_reset();
    st_credits = 6'd16;
    rst_n      = 1'b0;
    idle_cycles(6);
    expect_error(1'b1, ADDR_CTRL, 3'b010, "write while the core is in reset");
    expect_error(1'b0, ADDR_ID,   3'b010, "read while the core is in reset");
    rst_n = 1'b1;
    wait_core_out_of_reset();
    case_reset_values();
  endtask

  // Both resets at random times under traffic
  task automatic case_random_resets(input int transfers);
    logic [31:0] rdata;
    logic [31:0] value;
    response_t   response;
    logic [31:0] previous_value;
    logic        core_reset_seen;

    repeat (transfers) begin
      previous_value = cfg_band_base;
      value  = $urandom();
      core_reset_seen = 1'b0;
      fork
        transfer(1'b1, ADDR_BAND_BASE, value, 3'b010, rdata, response);
        begin
          #($urandom_range(0, 30_000));
          case ($urandom_range(0, 3))
            0: hclk_reset(1 + $urandom_range(0, 3));
            1: begin
              core_reset_seen = 1'b1;
              core_reset(1300 + $urandom_range(0, 4000));
            end
            default: ;
          endcase
        end
      join
      wait (hresetn);
      wait_core_out_of_reset();
      transfer(1'b0, ADDR_BAND_BASE, '0, 3'b010, rdata, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("read after random resets gave %s", response.name()));
      end else if (rdata !== previous_value && rdata !== value && !(core_reset_seen && rdata === 32'h0)) begin
        fail($sformatf("BAND_BASE 0x%08h is neither 0x%08h nor 0x%08h", rdata, previous_value, value));
      end
    end
  endtask

  // First transfer after a core reset, address phase at the second hclk edge
  // after the core logic leaves reset
  task automatic case_first_after_core_reset(input int edges, input int offset_ps);
    logic [31:0] rdata;
    response_t   response;

    #(offset_ps);
    core_reset_across(edges);
    wait (rst);
    wait (!rst);
    @(posedge hclk);
    @(negedge hclk);
    transfer(1'b0, ADDR_FILL_CREDITS, '0, 3'b010, rdata, response);
    if (response != RESP_OKAY || rdata !== 32'h10 || wait_cycles < 4 || wait_cycles > 5) begin
      fail($sformatf("first read after a %0d-edge core reset gave %s 0x%08h after %0d wait cycles, expected OKAY 0x10 after 4 or 5",
                     edges, response.name(), rdata, wait_cycles));
    end
    idle_cycles(2);
  endtask

  // Two-edge core reset around a write's address phase at hclk edge A. The
  // offset sweeps the entry into reset from before A to after A+1, and a
  // window hit is an entry between A and A+1 that lasts past A+1.
  task automatic case_write_across_core_reset(input logic [11:0] address, input logic [31:0] value,
                                              input logic [31:0] reset_value, input int offset_ps);
    logic [31:0] rdata;
    response_t   response;

    fork
      begin
        idle_cycles(1);
        transfer(1'b1, address, value, 3'b010, rdata, response);
      end
      begin
        #(offset_ps);
        core_reset_across(2);
      end
    join
    if (core_reset_rise > address_edge && core_reset_rise < address_edge + 2 * HCLK_HALF_PS &&
        core_reset_fall > address_edge + 2 * HCLK_HALF_PS) begin
      window_hits++;
    end
    check_write_result(address, value, reset_value, response, "write across a two-edge core reset");
  endtask

  // Core reset of three or four edges around a write whose address phase is
  // pipelined behind a read, so its request comes two edges later
  task automatic case_write_behind_read(input logic [11:0] address, input logic [31:0] value,
                                        input logic [31:0] reset_value, input int edges, input int offset_ps);
    logic [31:0] rdata;
    response_t   response;
    response_t   read_response;
    logic        read_done;

    read_done = 1'b0;
    fork
      begin
        transfer(1'b0, ADDR_ID, '0, 3'b010, rdata, read_response);
        read_done = 1'b1;
        transfer(1'b1, address, value, 3'b010, rdata, response);
      end
      begin
        wait (read_done);
        #(offset_ps);
        core_reset_across(edges);
      end
    join
    if (read_response != RESP_OKAY) begin
      fail($sformatf("read ahead of the write gave %s", read_response.name()));
    end
    if (request_rise > address_edge && request_rise >= core_reset_rise && request_rise < core_reset_fall) begin
      request_in_reset++;
    end
    check_write_result(address, value, reset_value, response,
                       $sformatf("write behind a read across a %0d-edge core reset", edges));
  endtask

  // Every reset in these cases comes before the core can perform the write,
  // so an OKAY write must hold its value and an ERROR write must be lost.
  task automatic check_write_result(input logic [11:0] address, input logic [31:0] value,
                                    input logic [31:0] reset_value, input response_t response,
                                    input string what);
    logic [31:0] rdata;
    response_t   read_response;

    wait_core_out_of_reset();
    transfer(1'b0, address, '0, 3'b010, rdata, read_response);
    if (response == RESP_DROPPED || read_response != RESP_OKAY) begin
      fail($sformatf("%s: write gave %s, read back gave %s", what, response.name(), read_response.name()));
    end else if (response == RESP_ERROR && rdata !== reset_value) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered ERROR, read back 0x%08h, reset value 0x%08h",
                     what, value, address, rdata, reset_value));
    end else if (response == RESP_OKAY && rdata !== value) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered OKAY, read back 0x%08h",
                     what, value, address, rdata));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(7 * HCLK_HALF_PS);
    rst_n = 1'b1;
    @(posedge hclk);
    #100;
    hresetn = 1'b1;
    wait_core_out_of_reset();
    @(negedge hclk);

    case_reset_values();
    case_access_rules();
    case_local_errors();
    case_idle_transfers();
    case_counters();
    case_first_cycle_after_hreset();

    for (int offset = 0; offset < 40; offset++) begin
      case_hreset_mid_transfer(1000 + offset * 730 + $urandom_range(0, 700));
    end

    for (int offset = 0; offset < 30; offset++) begin
      case_core_reset_mid_transfer(1000 + offset * 610 + $urandom_range(0, 600), 1300 + $urandom_range(0, 1500));
      case_core_reset_mid_transfer(1000 + offset * 610 + $urandom_range(0, 600), 30_000);
    end

    for (int delay = 0; delay < 40; delay++) begin
      case_core_reset_after_ack(delay * 60 + $urandom_range(0, 59), 1200 + $urandom_range(0, 1000));
    end

    case_core_in_reset();
    case_random_resets(200);

    for (int offset = 0; offset < 40; offset++) begin
      case_first_after_core_reset(2 + offset % 4, $urandom_range(0, 2 * HCLK_HALF_PS));
    end

    for (int offset = 0; offset < 50; offset++) begin
      case_write_across_core_reset(ADDR_BAND_BASE, 32'h0000_1006, 32'h0, offset * 100 + $urandom_range(0, 99));
      case_write_across_core_reset(ADDR_CTRL, 32'h0, 32'h1, offset * 100 + $urandom_range(0, 99));
    end

    for (int offset = 0; offset < 36; offset++) begin
      for (int edges = 3; edges <= 4; edges++) begin
        case_write_behind_read(ADDR_BAND_BASE, 32'h0000_1006, 32'h0, edges, offset * 100 + $urandom_range(0, 99));
        case_write_behind_read(ADDR_CTRL, 32'h0, 32'h1, edges, offset * 100 + $urandom_range(0, 99));
      end
    end

    // Each sweep must have reached the placement it is written for
    if (window_hits == 0 || request_in_reset == 0) begin
      fail($sformatf("core reset placement not reached: %0d window hits, %0d requests raised in reset",
                     window_hits, request_in_reset));
    end
    check_registers("at the end");

    $display("refused requests %0d, abandoned requests %0d, window hits %0d, requests raised in reset %0d",
             refusals, abandons, window_hits, request_in_reset);
    if (failures == 0) begin
      $display("AHB_REGS PASS");
    end else begin
      $display("AHB_REGS FAIL (%0d)", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $display("AHB_REGS FAIL (watchdog)");
    $finish;
  end

endmodule
