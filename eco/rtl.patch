diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/rxdsp_surv_mem.sv",
     "rtl/rxdsp_survivor.sv",
     "rtl/rxdsp_hist_mem.sv",
+    "rtl/rxdsp_quality.sv",
     "rtl/rxdsp_lms.sv",
     "rtl/rxdsp_cfg.sv",
     "rtl/rxdsp_cfg_sym.sv",
diff -ruN a/rtl/rxdsp.sv b/rtl/rxdsp.sv
--- a/rtl/rxdsp.sv
+++ b/rtl/rxdsp.sv
@@ -112,6 +112,7 @@
   logic [47:0]           seed_p12;
   logic [4*TAP_BITS-1:0] live_c16;
   logic [47:0]           live_p12;
+  logic [63:0]           live_quality;
 
   rxdsp_cfg_sym #(
     .TAPS (FFE_TAPS)
@@ -139,7 +140,8 @@
     .seed_c16         (seed_c16),
     .seed_p12         (seed_p12),
     .live_c16         (live_c16),
-    .live_p12         (live_p12)
+    .live_p12         (live_p12),
+    .live_quality     (live_quality)
   );
 
   // The datapath is held cleared until the reload has set configured.
@@ -324,7 +326,8 @@
     .seed_p12       (seed_p12[11:0]),
     .load_live      (load_live),
     .live_c16       (live_c16[TAP_BITS*0 +: TAP_BITS]),
-    .live_p12       (live_p12[11:0])
+    .live_p12       (live_p12[11:0]),
+    .quality        (live_quality[15:0])
   );
 
   rxdsp_lms #(
@@ -348,7 +351,8 @@
     .seed_p12       (seed_p12[23:12]),
     .load_live      (load_live),
     .live_c16       (live_c16[TAP_BITS*1 +: TAP_BITS]),
-    .live_p12       (live_p12[23:12])
+    .live_p12       (live_p12[23:12]),
+    .quality        (live_quality[31:16])
   );
 
   rxdsp_lms #(
@@ -372,7 +376,8 @@
     .seed_p12       (seed_p12[35:24]),
     .load_live      (load_live),
     .live_c16       (live_c16[TAP_BITS*2 +: TAP_BITS]),
-    .live_p12       (live_p12[35:24])
+    .live_p12       (live_p12[35:24]),
+    .quality        (live_quality[47:32])
   );
 
   rxdsp_lms #(
@@ -396,7 +401,8 @@
     .seed_p12       (seed_p12[47:36]),
     .load_live      (load_live),
     .live_c16       (live_c16[TAP_BITS*3 +: TAP_BITS]),
-    .live_p12       (live_p12[47:36])
+    .live_p12       (live_p12[47:36]),
+    .quality        (live_quality[63:48])
   );
 
   // SCAN
diff -ruN a/rtl/rxdsp_cfg.sv b/rtl/rxdsp_cfg.sv
--- a/rtl/rxdsp_cfg.sv
+++ b/rtl/rxdsp_cfg.sv
@@ -115,7 +115,7 @@
   assign lookup_seed      = lookup_address[7:4] >= 4'h1 && lookup_address[7:4] <= 4'h4 && lookup_tap_range;
   assign lookup_post_seed = lookup_address[7:2] == 6'b010100;
   assign lookup_live      = (lookup_address[7:4] >= 4'h9 && lookup_address[7:4] <= 4'hC && lookup_tap_range)
-                            || lookup_address[7:2] == 6'b110100;
+                            || lookup_address[7:3] == 5'b11010;
   assign lookup_status    = lookup_address == 8'hF0;
   assign lookup_writable  = lookup_control || lookup_seed || lookup_post_seed;
 
diff -ruN a/rtl/rxdsp_cfg_sym.sv b/rtl/rxdsp_cfg_sym.sv
--- a/rtl/rxdsp_cfg_sym.sv
+++ b/rtl/rxdsp_cfg_sym.sv
@@ -29,7 +29,8 @@
   output logic [4*TAPS*16-1:0]   seed_c16,
   output logic [47:0]            seed_p12,
   input  logic [4*TAPS*16-1:0]   live_c16,
-  input  logic [47:0]            live_p12
+  input  logic [47:0]            live_p12,
+  input  logic [63:0]            live_quality
 );
 
   localparam logic [7:0] TAPS_FIELD = 8'(TAPS);
@@ -66,6 +67,7 @@
   logic       post_seed;
   logic       live_tap;
   logic       live_post;
+  logic       live_sq;
 
   assign take      = state == READY && request_sync;
   assign finish    = take && transfer_last && (reload_open || transfer_first);
@@ -76,6 +78,7 @@
   assign post_seed = transfer_address[7:2] == 6'b010100;
   assign live_tap  = transfer_address[7:4] >= 4'h9 && transfer_address[7:4] <= 4'hC && tap_range;
   assign live_post = transfer_address[7:2] == 6'b110100;
+  assign live_sq   = transfer_address[7:2] == 6'b110101;
 
   // HANDSHAKE
   // After a reset the request must be seen low before one is taken, so a request raised
@@ -161,6 +164,9 @@
       if (live_post && transfer_address[1:0] == 2'(p)) begin
         live_value = {{4{live_p12[p*12+11]}}, live_p12[p*12 +: 12]};
       end
+      if (live_sq && transfer_address[1:0] == 2'(p)) begin
+        live_value = live_quality[p*16 +: 16];
+      end
     end
   end
 
@@ -168,7 +174,7 @@
 
   rxdsp_clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (take && (live_tap || live_post)),
+    .enable      (take && (live_tap || live_post || live_sq)),
     .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
diff -ruN a/rtl/rxdsp_lms.sv b/rtl/rxdsp_lms.sv
--- a/rtl/rxdsp_lms.sv
+++ b/rtl/rxdsp_lms.sv
@@ -20,7 +20,8 @@
   input  logic [11:0]        seed_p12,
   input  logic               load_live,
   output logic [TAPS*16-1:0] live_c16,
-  output logic [11:0]        live_p12
+  output logic [11:0]        live_p12,
+  output logic [15:0]        quality
 );
 
   // HISTORY WRITE
@@ -237,6 +238,19 @@
     end
   end
 
+  // SIGNAL QUALITY
+  rxdsp_quality u_quality (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .clear        (clear),
+    .scan_en      (scan_en),
+    .decision     (stage_valid[3]),
+    .segment_last (position == 5'd31),
+    .segment_done (segment_done),
+    .final_error  (final_error),
+    .quality      (quality)
+  );
+
   // SETTINGS
   // Local copies of the static settings, so that the wire from the register
   // copies has a cycle of its own ahead of the update logic. They load in the
diff -ruN a/rtl/rxdsp_quality.sv b/rtl/rxdsp_quality.sv
--- a/rtl/rxdsp_quality.sv
+++ b/rtl/rxdsp_quality.sv
@@ -0,0 +1,99 @@
+// Mean squared final error of one pair over windows of 1,024 final decisions.
+module rxdsp_quality (
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic              clear,
+  input  logic              scan_en,
+  input  logic              decision,       // final error valid this cycle
+  input  logic              segment_last,   // decision is the last of its LMS segment
+  input  logic              segment_done,   // cycle after a segment's last decision
+  input  logic signed [6:0] final_error,
+  output logic [15:0]       quality
+);
+
+  // WINDOW
+  // The segment count steps with the last decision of each segment, so it has
+  // wrapped to 0 by the cycle after the window's last decision. The window's
+  // total is complete one edge later, and SQ takes it in the cycle after that.
+  logic [4:0]  segment;
+  logic        window_end;
+  logic        closing;
+  logic [21:0] sum;              // at most 1024 * 48^2
+  logic        sum_clk;
+  logic        quality_clk;
+
+  assign window_end = segment_done && segment == 5'd0;
+
+  rxdsp_clock_gate u_sum_gate (
+    .clk         (clk),
+    .enable      (decision | window_end | closing | clear),
+    .test_enable (scan_en),
+    .gated_clk   (sum_clk)
+  );
+
+  always_ff @(posedge sum_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      segment <= '0;
+      closing <= 1'b0;
+    end else if (clear) begin
+      segment <= '0;
+      closing <= 1'b0;
+    end else begin
+      closing <= window_end;
+      if (decision && segment_last) begin
+        segment <= segment + 5'd1;
+      end
+    end
+  end
+
+  // SUM OF SQUARES
+  // The square of each decision is held for one decision and added with the
+  // next, so that the squaring and the adder each have a cycle of their own.
+  // The squares come from a table of every 7-bit error, which maps to fewer
+  // levels of logic than a multiplier. At the edge after a window ends, the
+  // sum restarts with the square that is still held.
+  function automatic logic [127:0][11:0] square_table();
+    for (int code = 0; code < 128; code++) begin
+      square_table[code] = 12'((code - 128 * (code / 64)) * (code - 128 * (code / 64)));
+    end
+  endfunction
+
+  localparam logic [127:0][11:0] SQUARES = square_table();
+
+  logic [6:0]  error_code;       // two's complement bits as a table index
+  logic [11:0] held;
+
+  assign error_code = final_error;
+
+  always_ff @(posedge sum_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held <= '0;
+      sum  <= '0;
+    end else if (clear) begin
+      held <= '0;
+      sum  <= '0;
+    end else begin
+      held <= decision ? SQUARES[error_code] : 12'd0;
+      sum  <= closing ? 22'(held) : sum + 22'(held);
+    end
+  end
+
+  // QUALITY REGISTER
+  rxdsp_clock_gate u_quality_gate (
+    .clk         (clk),
+    .enable      (closing | clear),
+    .test_enable (scan_en),
+    .gated_clk   (quality_clk)
+  );
+
+  always_ff @(posedge quality_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      quality <= '0;
+    end else if (clear) begin
+      quality <= '0;
+    end else begin
+      quality <= sum[21:6];
+    end
+  end
+
+endmodule
