// ============================================================================
// credit_pulse_tb.sv : stray fill credit pulse early in a sweep
// ============================================================================

`timescale 1ps/1ps

module credit_pulse_tb;

  import mfe_tb_pkg::*;

  localparam int CLK_HALF_PS  = 588;
  localparam int HCLK_HALF_PS = 1250;
  localparam int SKEW_PS      = 300;
  localparam int DEPTH        = 16;
  localparam int STALL_CYCLES = 80;
  localparam int QUIET_LIMIT  = 4000;
  localparam int SELL_OWNER   = 5;
  localparam int BUY_OWNER    = 9;
  localparam int BUY_HANDLE   = 1000;

  // Ports
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         ord_valid   = 1'b0;
  logic [127:0] ord_data    = '0;
  logic         ord_ready;
  logic [15:0]  fill_valid;
  logic [767:0] fill_data;
  logic         fill_credit = 1'b0;
  logic         md_valid;
  logic [63:0]  md_data;
  logic         md_ready    = 1'b1;
  logic         hclk        = 1'b0;
  logic         hresetn     = 1'b0;
  logic         hsel        = 1'b0;
  logic [11:0]  haddr       = '0;
  logic [1:0]   htrans      = 2'b00;
  logic         hwrite      = 1'b0;
  logic [2:0]   hsize       = 3'b010;
  logic [31:0]  hwdata      = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  mfe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ord_valid   (ord_valid),
    .ord_data    (ord_data),
    .ord_ready   (ord_ready),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_credit (fill_credit),
    .md_valid    (md_valid),
    .md_data     (md_data),
    .md_ready    (md_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  initial begin
    forever #(CLK_HALF_PS) clk = ~clk;
  end

  initial begin
    #(HCLK_HALF_PS / 3);
    forever #(HCLK_HALF_PS) hclk = ~hclk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  book_model    model = new();
  logic [127:0] offers[$];
  logic         offering   = 1'b0;
  int           cycle      = 0;
  int           orders     = 0;
  int           failures   = 0;

  // Consumer of DEPTH beats
  logic         keep_beats      = 1'b0;
  int           held            = 0;
  int           held_peak       = 0;
  int           pulse_cycle     = 0;
  int           buy_index       = -1;
  int           transfer_cycle  = -1;
  int           buy_beats       = 0;
  int           first_beat      = -1;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at cycle %0d, %0t ps: %s", cycle, $time, message);
  endtask

  // ==========================================================================
  // Core side, sampled at each clk edge and driven after it
  // ==========================================================================

  always @(posedge clk) begin
    beat_t   expected;
    update_t update;

    cycle++;

    // Order transfer
    if (offering && ord_ready === 1'b1) begin
      model.process(ord_data, orders);
      if (orders == buy_index) begin
        transfer_cycle = cycle;
      end
      orders++;
      offering = 1'b0;
    end

    // Beats
    if (fill_valid !== 16'h0) begin
      held++;
      held_peak = (held > held_peak) ? held : held_peak;
      if (held > DEPTH) begin
        fail($sformatf("consumer holds %0d beats, depth %0d", held, DEPTH));
      end
      if (transfer_cycle >= 0) begin
        buy_beats++;
        if (first_beat < 0) begin
          first_beat = cycle - transfer_cycle;
        end
      end
      if (model.beats.size() == 0) begin
        fail($sformatf("unexpected beat, lane 0 %s", record_text(fill_data[47:0])));
      end else begin
        expected = model.beats.pop_front();
        if (fill_valid !== expected.valid || fill_data !== expected.data) begin
          fail($sformatf("beat %04h lane 0 %s, expected %04h lane 0 %s", fill_valid,
                         record_text(fill_data[47:0]), expected.valid, record_text(expected.data[47:0])));
        end
      end
    end

    // Level updates
    if (md_valid === 1'b1 && md_ready) begin
      if (model.updates.size() == 0) begin
        fail($sformatf("unexpected level update %s", update_text(md_data)));
      end else begin
        update = model.updates.pop_front();
        if (md_data !== update.data) begin
          fail($sformatf("level update %s, expected %s", update_text(md_data), update_text(update.data)));
        end
      end
    end

    #(SKEW_PS);

    // Next order word
    if (!offering && offers.size() > 0) begin
      ord_data = offers.pop_front();
      offering = 1'b1;
    end
    ord_valid = offering;

    // Credit returns
    // While the beats are kept, the only pulse is the stray one, in the
    // cycle pulse_cycle counted from the buy's transfer.
    fill_credit = 1'b0;
    if (!rst_n) begin
      held = 0;
    end else if (keep_beats) begin
      fill_credit = (transfer_cycle >= 0) && (cycle + 1 - transfer_cycle == pulse_cycle);
    end else if (held > 0) begin
      held--;
      fill_credit = 1'b1;
    end
  end

  // ==========================================================================
  // AHB-Lite reads
  // ==========================================================================

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    int waits;

    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    waits  = 0;
    while (!hreadyout && waits < 100) begin
      @(negedge hclk);
      waits++;
    end
    rdata = hrdata;
    if (!hreadyout || hresp) begin
      fail($sformatf("read of 0x%03h not answered OKAY", address));
      rdata = 'x;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;

    ahb_read(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, rdata, expected));
    end
  endtask

  // ==========================================================================
  // Sequence steps
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(SKEW_PS);
    rst_n = 1'b0;
    cycles(4);
    #(SKEW_PS);
    rst_n = 1'b1;
    cycles(8);
    model.clear();
    offers.delete();
    held       = 0;
    held_peak  = 0;
    buy_index  = -1;
    buy_beats  = 0;
    first_beat = -1;
    transfer_cycle = -1;
  endtask

  task automatic wait_quiet();
    int waited;

    waited = 0;
    while ((offers.size() > 0 || offering || model.beats.size() > 0 || model.updates.size() > 0 || held > 0) &&
           waited < QUIET_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (waited == QUIET_LIMIT) begin
      fail($sformatf("not quiet after %0d cycles: %0d beats and %0d level updates outstanding, %0d held",
                     QUIET_LIMIT, model.beats.size(), model.updates.size(), held));
    end
  endtask

  // One sell of quantity 1 at each level, then the crossing buy IOC with
  // the consumer keeping its beats and one stray pulse in cycle k
  task automatic run_pulse(input int k);
    int failures_before;
    int waited;

    failures_before = failures;
    core_reset();

    // Passive sells, their status beats returned
    for (int level = 0; level < LEVELS; level++) begin
      offers.push_back(order_word(OPC_NEW, 1'b1, 32'(level), 1, SELL_OWNER, level + 1));
    end
    wait_quiet();
    cycles(10);
    expect_register(A_STATUS, 32'h0000_1002, "idle with every credit held");

    // Crossing buy
    pulse_cycle = k;
    keep_beats  = 1'b1;
    buy_index   = orders;
    offers.push_back(order_word(OPC_NEW, 1'b0, 32'(LEVELS - 1), LEVELS, BUY_OWNER, BUY_HANDLE, 1'b1));
    waited = 0;
    while (buy_beats < DEPTH && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(STALL_CYCLES);
    if (first_beat <= k) begin
      fail($sformatf("first beat in cycle %0d, not after the pulse in cycle %0d", first_beat, k));
    end

    // Sweep waits for credits
    expect_register(A_CNT_CREDIT_ERRORS, 32'd1, "pulse counted while the sweep waits");
    if (buy_beats != DEPTH || held != DEPTH) begin
      fail($sformatf("%0d beats of the buy sent and %0d held before any return, expected %0d",
                     buy_beats, held, DEPTH));
    end

    // Normal returns
    keep_beats = 1'b0;
    wait_quiet();
    cycles(10);
    if (buy_beats != LEVELS + 1) begin
      fail($sformatf("buy sent %0d beats, expected %0d fills and its status", buy_beats, LEVELS));
    end
    expect_register(A_CNT_CREDIT_ERRORS, 32'd1, "pulses counted");
    expect_register(A_CNT_FILLS, 32'(LEVELS), "fill records");
    expect_register(A_STATUS, STATUS_RESET, "idle and empty after the buy");

    $display("pulse in cycle %0d: first beat in cycle %0d, at most %0d beats held, %0d failures",
             k, first_beat, held_peak, failures - failures_before);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    cycles(4);
    @(negedge hclk);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    cycles(8);

    for (int k = 1; k <= 6; k++) begin
      run_pulse(k);
    end

    if (failures == 0) begin
      $display("CREDIT_PULSE PASS");
    end else begin
      $display("CREDIT_PULSE FAIL (%0d)", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100_000_000);
    $display("CREDIT_PULSE FAIL (watchdog)");
    $finish;
  end

endmodule
