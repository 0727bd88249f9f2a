diff -ru a/rtl/mfe.sv b/rtl/mfe.sv
--- a/rtl/mfe.sv
+++ b/rtl/mfe.sv
@@ -104,6 +104,8 @@
   logic [LEVEL_BITS-1:0]                walk_limit;
   logic                                 order_start;
   logic [OWNER_BITS-1:0]                order_owner;
+  logic                                 order_stp_all;
+  logic                                 order_stp_optin;
   logic [HANDLE_BITS-1:0]               order_handle;
   logic                                 insert_valid;
   logic                                 insert_side;
@@ -330,6 +332,7 @@
     .in_hidden       (in_hidden),
     .in_reserve      (in_reserve),
     .in_stp          (in_stp),
+    .cfg_stp_rule    (cfg_stp_rule),
     .in_level        (in_level),
     .in_fits         (in_fits),
     .in_quantity     (in_quantity),
@@ -355,6 +358,8 @@
     .walker_idle     (walker_idle),
     .order_start     (order_start),
     .order_owner     (order_owner),
+    .order_stp_all   (order_stp_all),
+    .order_stp_optin (order_stp_optin),
     .order_handle    (order_handle),
     .remain          (remain),
     .writeback_quiet (writeback_quiet),
@@ -473,7 +478,8 @@
       .mode_cancel      (mode_cancel),
       .aggressor_owner  (order_owner),
       .cancel_handle    (order_handle),
-      .cfg_stp_rule     (cfg_stp_rule),
+      .stp_all          (order_stp_all),
+      .stp_optin        (order_stp_optin),
       .write_load       (bank_write_load[bank]),
       .write_addr       (bank_write_addr[bank]),
       .write_data       (bank_write_data[bank]),
diff -ru a/rtl/mfe_bank_port.sv b/rtl/mfe_bank_port.sv
--- a/rtl/mfe_bank_port.sv
+++ b/rtl/mfe_bank_port.sv
@@ -24,7 +24,8 @@
   input  logic                   mode_cancel,
   input  logic [OWNER_BITS-1:0]  aggressor_owner,
   input  logic [HANDLE_BITS-1:0] cancel_handle,
-  input  logic                   cfg_stp_rule,
+  input  logic                   stp_all,
+  input  logic                   stp_optin,
 
   // Write from the write-back crossbar
   input  logic                   write_load,
@@ -55,6 +56,7 @@
   logic [OWNER_BITS-1:0]  owner_q;
   logic [HANDLE_BITS-1:0] handle_q;
   logic                   owner_match;
+  logic                   stp_enable;
   logic                   handle_match;
   logic                   match;
   logic [DISP_BITS-1:0]   fillable;
@@ -100,9 +102,10 @@
   end
 
   // Self-trade mask and cancel compare
-  // cfg_stp_rule reaches the port unused. Revision B adds its opt-in condition
-  // to this mask as an ECO on the routed design.
-  assign owner_match  = ram_rdata[REC_OWNER_LSB +: OWNER_BITS] == owner_q;
+  // Under rule B an owner match counts only when the aggressor and the
+  // resting record both carry the opt-in flag.
+  assign stp_enable   = stp_all | (stp_optin & ram_rdata[REC_SPARE]);
+  assign owner_match  = (ram_rdata[REC_OWNER_LSB +: OWNER_BITS] == owner_q) & stp_enable;
   assign handle_match = ram_rdata[REC_HANDLE_LSB +: HANDLE_BITS] == handle_q;
   assign match        = lane_valid_q & (mode_cancel ? handle_match : owner_match);
   assign fillable     = (lane_valid_q & ~match & ~mode_cancel) ? ram_rdata[REC_DISP_LSB +: DISP_BITS] : '0;
diff -ru a/rtl/mfe_regs.sv b/rtl/mfe_regs.sv
--- a/rtl/mfe_regs.sv
+++ b/rtl/mfe_regs.sv
@@ -166,9 +166,11 @@
 
   always_ff @(posedge ctrl_clk) begin
     if (rst) begin
-      cfg_enable <= 1'b1;
+      cfg_enable   <= 1'b1;
+      cfg_stp_rule <= 1'b0;
     end else begin
-      cfg_enable <= hs_wdata[0];
+      cfg_enable   <= hs_wdata[0];
+      cfg_stp_rule <= hs_wdata[1];
     end
   end
 
@@ -211,8 +213,6 @@
     end
   end
 
-  assign cfg_stp_rule = 1'b0;
-
   // Credit counter load
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/mfe_sequencer.sv b/rtl/mfe_sequencer.sv
--- a/rtl/mfe_sequencer.sv
+++ b/rtl/mfe_sequencer.sv
@@ -18,6 +18,7 @@
   input  logic                    in_hidden,
   input  logic                    in_reserve,
   input  logic                    in_stp,
+  input  logic                    cfg_stp_rule,
   input  logic [LEVEL_BITS-1:0]   in_level,
   input  logic                    in_fits,
   input  logic [QTY_BITS-1:0]     in_quantity,
@@ -51,6 +52,8 @@
   // Order context
   output logic                    order_start,
   output logic [OWNER_BITS-1:0]   order_owner,
+  output logic                    order_stp_all,
+  output logic                    order_stp_optin,
   output logic [HANDLE_BITS-1:0]  order_handle,
 
   // Cut and write-back
@@ -103,6 +106,8 @@
   logic                   hidden_q;
   logic                   reserve_q;
   logic                   stp_q;
+  logic                   stp_all_q;
+  logic                   stp_optin_q;
   logic [LEVEL_BITS-1:0]  level_q;
   logic [DISP_BITS-1:0]   peak_q;
   logic [OWNER_BITS-1:0]  owner_q;
@@ -375,6 +380,21 @@
   end
 
   assign order_owner  = owner_q;
+
+  // Self-trade rule of the order
+  // The rule follows CTRL.STP_RULE while no order is taken, so it holds the
+  // value of the take until the order ends. The opt-in term is ready one
+  // cycle after the take, a cycle ahead of the first bank read.
+  always_ff @(posedge clk) begin
+    if (state_q == S_IDLE) begin
+      stp_all_q <= ~cfg_stp_rule;
+    end
+    stp_optin_q <= ~stp_all_q & stp_q;
+  end
+
+  assign order_stp_all   = stp_all_q;
+  assign order_stp_optin = stp_optin_q;
+
   assign order_handle = handle_q;
 
   // Resting record and directory word
