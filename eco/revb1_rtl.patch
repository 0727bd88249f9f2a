diff -ru a/rtl/mfe.sv b/rtl/mfe.sv
--- a/rtl/mfe.sv
+++ b/rtl/mfe.sv
@@ -57,6 +57,7 @@
   logic [31-LEVEL_BITS:0]               cfg_band_high_next;
   logic                                 cfg_enable;
   logic                                 cfg_stp_rule;
+  logic                                 cfg_halt;
   logic [CREDIT_BITS-1:0]               cfg_fill_credits;
   logic                                 credit_load;
   logic [CREDIT_BITS-1:0]               credit_load_value;
@@ -97,6 +98,7 @@
   logic                                 sequencer_dir_side;
   logic [LEVEL_BITS-1:0]                sequencer_dir_level;
   logic                                 walk_start;
+  logic                                 walk_halted;
   logic                                 walk_cancel;
   logic                                 walk_start_side;
   logic                                 walk_up;
@@ -272,6 +274,7 @@
     .cfg_band_high_next (cfg_band_high_next),
     .cfg_enable         (cfg_enable),
     .cfg_stp_rule       (cfg_stp_rule),
+    .cfg_halt           (cfg_halt),
     .cfg_fill_credits   (cfg_fill_credits),
     .credit_load        (credit_load),
     .credit_load_value  (credit_load_value),
@@ -333,6 +336,7 @@
     .in_reserve      (in_reserve),
     .in_stp          (in_stp),
     .cfg_stp_rule    (cfg_stp_rule),
+    .cfg_halt        (cfg_halt),
     .in_level        (in_level),
     .in_fits         (in_fits),
     .in_quantity     (in_quantity),
@@ -350,6 +354,7 @@
     .dir_read_level  (sequencer_dir_level),
     .dir_rdata       (dir_rdata),
     .walk_start      (walk_start),
+    .walk_halted     (walk_halted),
     .walk_cancel     (walk_cancel),
     .walk_side       (walk_start_side),
     .walk_up         (walk_up),
@@ -416,6 +421,7 @@
     .clk             (clk),
     .rst             (rst),
     .start           (walk_start),
+    .start_halted    (walk_halted),
     .start_cancel    (walk_cancel),
     .start_side      (walk_start_side),
     .start_up        (walk_up),
diff -ru a/rtl/mfe_pkg.sv b/rtl/mfe_pkg.sv
--- a/rtl/mfe_pkg.sv
+++ b/rtl/mfe_pkg.sv
@@ -74,6 +74,7 @@
   localparam logic [3:0] ST_REJ_BAND       = 4'd10;
   localparam logic [3:0] ST_REJ_QUANTITY   = 4'd11;
   localparam logic [3:0] ST_REJ_PEAK       = 4'd12;
+  localparam logic [3:0] ST_REJ_HALTED     = 4'd13;
 
   // Register offsets, word address haddr[11:2]
   localparam logic [9:0] REG_ID                = 10'h000;
diff -ru a/rtl/mfe_regs.sv b/rtl/mfe_regs.sv
--- a/rtl/mfe_regs.sv
+++ b/rtl/mfe_regs.sv
@@ -17,6 +17,7 @@
   output logic [25:0] cfg_band_high_next,
   output logic        cfg_enable,
   output logic        cfg_stp_rule,
+  output logic        cfg_halt,
   output logic [5:0]  cfg_fill_credits,
   output logic        credit_load,
   output logic [5:0]  credit_load_value,
@@ -119,7 +120,7 @@
     read_data = 32'd0;
     case (hs_addr)
       mfe_pkg::REG_ID:                read_data = mfe_pkg::BLOCK_ID;
-      mfe_pkg::REG_CTRL:              read_data = {30'd0, cfg_stp_rule, cfg_enable};
+      mfe_pkg::REG_CTRL:              read_data = {29'd0, cfg_halt, cfg_stp_rule, cfg_enable};
       mfe_pkg::REG_BAND_BASE:         read_data = cfg_band_base;
       mfe_pkg::REG_FILL_CREDITS:      read_data = {26'd0, cfg_fill_credits};
       mfe_pkg::REG_STATUS:            read_data = {11'd0, st_md_count, 2'd0, st_credits, 6'd0, st_idle, st_book_empty};
@@ -174,6 +175,16 @@
     end
   end
 
+  // CTRL.HALT is loaded with the other CTRL bits, on the core clock with the
+  // enable of their clock gate.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cfg_halt <= 1'b0;
+    end else if (write_ctrl) begin
+      cfg_halt <= hs_wdata[2];
+    end
+  end
+
   mfe_clock_gate u_band_base_gate (
     .clk         (clk),
     .enable      (write_band_base | rst),
diff -ru a/rtl/mfe_sequencer.sv b/rtl/mfe_sequencer.sv
--- a/rtl/mfe_sequencer.sv
+++ b/rtl/mfe_sequencer.sv
@@ -19,6 +19,7 @@
   input  logic                    in_reserve,
   input  logic                    in_stp,
   input  logic                    cfg_stp_rule,
+  input  logic                    cfg_halt,
   input  logic [LEVEL_BITS-1:0]   in_level,
   input  logic                    in_fits,
   input  logic [QTY_BITS-1:0]     in_quantity,
@@ -42,6 +43,7 @@
 
   // Walker start
   output logic                    walk_start,
+  output logic                    walk_halted,
   output logic                    walk_cancel,
   output logic                    walk_side,
   output logic                    walk_up,
@@ -131,6 +133,7 @@
   logic                   take_ready;
   logic                   own_occupied;
   logic                   crosses;
+  logic                   halt_take;
   logic                   rest_occupied;
   logic [SLOT_BITS-1:0]   rest_head;
   logic [5:0]             rest_count;
@@ -160,6 +163,12 @@
   assign crosses      = in_side ? (any_bid_q & (best_bid_q >= in_level)) :
                                   (any_ask_q & (best_ask_q <= in_level));
 
+  // Crossing NEW taken while trading is halted
+  // It loads the walker's order registers like any crossing take, but the
+  // walker stays idle and the order ends with its status alone.
+  assign halt_take   = cfg_halt & ~rst & take_ready & ~in_reject & ~in_cancel & crosses;
+  assign walk_halted = halt_take;
+
   // --------------------------------------------------------------------------
   // Resting record
   // --------------------------------------------------------------------------
@@ -256,6 +265,11 @@
             walk_side      = ~in_side;
             walk_level     = in_side ? best_bid_q : best_ask_q;
             state_d        = S_SWEEP;
+            if (halt_take) begin
+              status_load   = 1'b1;
+              status_code_d = ST_REJ_HALTED;
+              state_d       = S_STATUS;
+            end
           end else if (in_ioc) begin
             in_pop            = 1'b1;
             order_start       = 1'b1;
diff -ru a/rtl/mfe_walker.sv b/rtl/mfe_walker.sv
--- a/rtl/mfe_walker.sv
+++ b/rtl/mfe_walker.sv
@@ -10,6 +10,7 @@
 
   // Start from the sequencer (DEC stage, directory already read)
   input  logic                    start,
+  input  logic                    start_halted,
   input  logic                    start_cancel,
   input  logic                    start_side,
   input  logic                    start_up,
@@ -229,11 +230,11 @@
     range_d       = range_q;
 
     if (start) begin
-      active_d      = 1'b1;
+      active_d      = ~start_halted;
       wait_d        = 1'b0;
       reenter_d     = 1'b0;
       more_d        = 1'b0;
-      enter_valid_d = 1'b1;
+      enter_valid_d = ~start_halted;
       enter_level_d = start_level;
       side_d        = start_side;
       range_d       = beyond_level(start_level, start_up) & up_to_limit(start_limit, start_up);
@@ -296,7 +297,7 @@
       reenter_q     <= reenter_d;
       more_q        <= more_d;
       enter_valid_q <= enter_valid_d;
-      dir_ready_q   <= start | (dir_read & ~squash);
+      dir_ready_q   <= (start & ~start_halted) | (dir_read & ~squash);
     end
   end
 
