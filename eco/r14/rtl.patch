diff -ruN a/rtl/rxdsp.sv b/rtl/rxdsp.sv
--- a/rtl/rxdsp.sv	2026-12-23 03:38:19.387598630 +0000
+++ b/rtl/rxdsp.sv	2026-12-23 03:38:19.396402889 +0000
@@ -40,29 +40,45 @@
   // RESETS
   logic sym_rst_n;
   logic mgmt_rst_n;
+  logic symbol_released;    // cleared by the symbol reset pin, released on clk_mgmt
   logic symbol_active;      // symbol domain out of reset, seen on clk_mgmt
 
   rxdsp_reset_sync u_sym_reset_sync (
     .clk       (clk_sym),
     .rst_in_n  (rst_sym_n),
     .test_mode (test_mode),
-    .rst_out_n (sym_rst_n)
+    .rst_out_n (sym_rst_n),
+    .released  ()
   );
 
   rxdsp_reset_sync u_mgmt_reset_sync (
     .clk       (clk_mgmt),
     .rst_in_n  (rst_mgmt_n),
     .test_mode (test_mode),
-    .rst_out_n (mgmt_rst_n)
+    .rst_out_n (mgmt_rst_n),
+    .released  ()
   );
 
   // The symbol reset pin clears this synchronizer directly, so even a one-cycle
-  // pulse holds symbol_active low for at least two management cycles.
+  // pulse holds symbol_released low across at least one management edge. Its
+  // fall has no relation to clk_mgmt, so the endpoint reads it only through a
+  // second synchronizer, which only the management reset clears. The view is
+  // taken ahead of the test bypass, so no test path runs from the pin to it.
   rxdsp_reset_sync u_sym_active_sync (
     .clk       (clk_mgmt),
     .rst_in_n  (rst_sym_n),
     .test_mode (test_mode),
-    .rst_out_n (symbol_active)
+    .rst_out_n (),
+    .released  (symbol_released)
+  );
+
+  rxdsp_sync #(
+    .WIDTH (1)
+  ) u_sym_view_sync (
+    .clk   (clk_mgmt),
+    .rst_n (mgmt_rst_n),
+    .d     (symbol_released),
+    .q     (symbol_active)
   );
 
   // CONFIGURATION ENDPOINT
diff -ruN a/rtl/rxdsp_cfg_sym.sv b/rtl/rxdsp_cfg_sym.sv
--- a/rtl/rxdsp_cfg_sym.sv	2026-12-23 03:38:19.386484661 +0000
+++ b/rtl/rxdsp_cfg_sym.sv	2026-12-23 03:38:19.397621635 +0000
@@ -45,18 +45,24 @@
   } state_t;
 
   state_t state;
+  logic   request_low_sync;
   logic   request_sync;
   logic   reload_open;
 
+  // The synchronizer carries the request inverted, so its reset reads as a raised
+  // request: after a reset the request is seen low only once the endpoint has
+  // really dropped it.
   rxdsp_sync #(
     .WIDTH (1)
   ) u_request_sync (
     .clk   (clk),
     .rst_n (rst_n),
-    .d     (request),
-    .q     (request_sync)
+    .d     (!request),
+    .q     (request_low_sync)
   );
 
+  assign request_sync = !request_low_sync;
+
   // ADDRESS DECODE
   logic       take;
   logic       finish;
@@ -82,7 +88,7 @@
 
   // HANDSHAKE
   // After a reset the request must be seen low before one is taken, so a request raised
-  // before the reset is never taken twice. The acknowledge rises a cycle after configured,
+  // before the reset is never taken twice, nor taken by the cleared copies. The acknowledge rises a cycle after configured,
   // so the endpoint never sees them in the other order.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/rxdsp_lms.sv b/rtl/rxdsp_lms.sv
--- a/rtl/rxdsp_lms.sv	2026-12-23 03:38:19.386625766 +0000
+++ b/rtl/rxdsp_lms.sv	2026-12-23 03:38:19.398571095 +0000
@@ -344,6 +344,7 @@
   logic signed [11:0] serial_acc;
   logic signed [15:0] serial_live;
   logic signed [26:0] scaled;
+  logic signed [27:0] rounded;
   logic signed [19:0] next_tap;
   logic signed [15:0] limited;
 
@@ -359,8 +360,12 @@
     end
   end
 
+  // The scaled sum is rounded to the nearest multiple of 256 with halves away
+  // from zero, so errors of either sign move a tap alike and the update has no
+  // bias: 127 is added, and one more for a sum that is not negative.
   assign scaled      = 27'(serial_acc) <<< ffe_step_local;
-  assign next_tap    = 20'(serial_live) - 20'($signed(scaled[26:8]));
+  assign rounded     = 28'(scaled) + 28'sd127 + 28'(!scaled[26]);
+  assign next_tap    = 20'(serial_live) - 20'($signed(rounded[27:8]));
   assign limited     = (next_tap > 20'sd32767) ? 16'sh7fff : (next_tap < -20'sd32768) ? 16'sh8000 : next_tap[15:0];
 
   // LIVE FFE TAPS
@@ -392,12 +397,14 @@
   logic               write_post;
   logic               post_clk;
   logic signed [26:0] post_scaled;
+  logic signed [27:0] post_rounded;
   logic signed [19:0] post_next;
   logic signed [11:0] post_limited;
 
   assign write_post   = segment_done & adapt_post_local & !freeze_local & !clear;
   assign post_scaled  = 27'(acc_post) <<< post_step_local;
-  assign post_next    = 20'($signed(live_p12)) + 20'($signed(post_scaled[26:8]));
+  assign post_rounded = 28'(post_scaled) + 28'sd127 + 28'(!post_scaled[26]);
+  assign post_next    = 20'($signed(live_p12)) + 20'($signed(post_rounded[27:8]));
   assign post_limited = (post_next > 20'sd2047) ? 12'sh7ff : (post_next < -20'sd2048) ? 12'sh800 : post_next[11:0];
 
   rxdsp_clock_gate u_post_gate (
diff -ruN a/rtl/rxdsp_output.sv b/rtl/rxdsp_output.sv
--- a/rtl/rxdsp_output.sv	2026-12-23 03:38:19.387080258 +0000
+++ b/rtl/rxdsp_output.sv	2026-12-23 03:38:19.398792831 +0000
@@ -259,7 +259,8 @@
 
   // S9 OUTPUT REGISTERS
   // The td_* registers load on every edge from S8 registers that change only for
-  // a symbol, so they hold between strobes.
+  // a symbol, so they hold between strobes. A clear drops the symbol that S8
+  // still holds, so under it they load zero.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       td_a_sym <= '0;
@@ -269,14 +270,22 @@
       td_terr <= '0;
       td_strobe <= 1'b0;
       hist_valid <= 1'b0;
+    end else if (clear) begin
+      td_a_sym <= '0;
+      td_b_sym <= '0;
+      td_c_sym <= '0;
+      td_d_sym <= '0;
+      td_terr <= '0;
+      td_strobe <= 1'b0;
+      hist_valid <= 1'b0;
     end else begin
       td_a_sym <= decision[2:0];
       td_b_sym <= decision[5:3];
       td_c_sym <= decision[8:6];
       td_d_sym <= decision[11:9];
       td_terr <= terr_next;
-      td_strobe <= s8_valid & ~clear;
-      hist_valid <= s8_valid & ~clear;
+      td_strobe <= s8_valid;
+      hist_valid <= s8_valid;
     end
   end
 
diff -ruN a/rtl/rxdsp_reset_sync.sv b/rtl/rxdsp_reset_sync.sv
--- a/rtl/rxdsp_reset_sync.sv	2026-12-23 03:38:19.387132115 +0000
+++ b/rtl/rxdsp_reset_sync.sv	2026-12-23 03:38:19.399109304 +0000
@@ -3,11 +3,10 @@
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic released     // synchronizer output, ahead of the test bypass
 );
 
-  logic released;
-
   rxdsp_sync #(
     .WIDTH (1)
   ) u_sync (
