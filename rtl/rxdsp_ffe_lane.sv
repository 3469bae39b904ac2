// Transposed feed-forward equalizer of one pair, with the modulo fold of its output.
module rxdsp_ffe_lane #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_seg_start,
  input  logic [7:0]         in_sample,
  input  logic [9:0]         in_corr,
  input  logic               rate_full,
  input  logic [4:0]         mod_bound,
  input  logic [TAPS*16-1:0] live_c16,
  output logic               out_valid,
  output logic               out_seg_start,
  output logic [13:0]        out_y
);

  // COEFFICIENT BANK
  // A segment's first sample forms its products from the live taps directly
  // and loads them into the bank for the samples after it.
  logic               load_bank;
  logic [TAPS*10-1:0] live_coef;
  logic [TAPS*10-1:0] bank;
  logic [TAPS*10-1:0] coef;
  logic               bank_clk;

  assign load_bank = clear | in_seg_start;

  for (genvar j = 0; j < TAPS; j++) begin : g_live
    assign live_coef[10*j +: 10] = live_c16[16*j+6 +: 10];
  end

  assign coef = load_bank ? live_coef : bank;

  rxdsp_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (load_bank),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= '0;
    end else begin
      bank <= live_coef;
    end
  end

  // S2 PRODUCTS
  // Stage registers load only for a symbol in the stage before them. Their gates
  // also open while the datapath is cleared, so they take their reset values in a
  // two-state simulation that starts in reset.
  logic               s2_valid;
  logic               s2_seg_start;
  logic [9:0]         s2_corr;
  logic [TAPS*18-1:0] s2_product;
  logic               product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_seg_start <= 1'b0;
    end else begin
      s2_valid     <= in_valid;
      s2_seg_start <= in_seg_start;
    end
  end

  rxdsp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_corr    <= '0;
      s2_product <= '0;
    end else begin
      s2_corr <= in_corr;
      for (int j = 0; j < TAPS; j++) begin
        s2_product[18*j +: 18] <= $signed(in_sample) * $signed(coef[10*j +: 10]);
      end
    end
  end

  // TRANSPOSED PARTIAL SUMS
  // Partial sum j holds the products of taps j to TAPS-1, each register as
  // wide as its own number of products needs. Index TAPS is the empty sum.
  // The S3 output sum loads on the same enable, so it shares this gate.
  logic                   tap_clk;
  logic [21*(TAPS+1)-1:0] partial;
  logic [9:0]             corr_last;

  rxdsp_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (s2_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  assign partial[21*TAPS +: 21] = '0;

  for (genvar j = 1; j < TAPS; j++) begin : g_partial
    localparam int GROWTH = 18 + $clog2(TAPS - j);
    localparam int WIDTH  = (GROWTH > 21) ? 21 : GROWTH;

    logic signed [WIDTH-1:0] value;
    logic signed [20:0]      sum_wide;
    logic signed [20:0]      next_sum;

    assign next_sum = 21'($signed(s2_product[18*j +: 18])) + $signed(partial[21*(j+1) +: 21]);

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= next_sum[WIDTH-1:0];
      end
    end

    assign sum_wide = 21'(value);
    assign partial[21*j +: 21] = sum_wide;
  end

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_last <= '0;
    end else if (clear) begin
      corr_last <= '0;
    end else begin
      corr_last <= s2_corr;
    end
  end

  // S3 OUTPUT SUM
  logic [9:0]         correction;
  logic signed [20:0] total;
  logic               s3_valid;
  logic               s3_seg_start;
  logic signed [13:0] s3_y;

  assign correction = rate_full ? corr_last : s2_corr;
  assign total      = 21'($signed(s2_product[17:0])) + $signed(partial[21 +: 21]) + (21'($signed(correction)) <<< 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid     <= 1'b0;
      s3_seg_start <= 1'b0;
    end else begin
      s3_valid     <= s2_valid & !clear;
      s3_seg_start <= s2_seg_start;
    end
  end

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_y <= '0;
    end else begin
      s3_y <= total[20:7];
    end
  end

  // S4 MODULO FOLD
  logic signed [14:0] bound;
  logic signed [14:0] y_wide;
  logic signed [14:0] fold_up;
  logic signed [14:0] fold_up2;
  logic signed [14:0] fold_down;
  logic signed [14:0] fold_down2;
  logic signed [14:0] folded;

  assign bound      = 15'sd80 + $signed({10'd0, mod_bound});
  assign y_wide     = 15'(s3_y);
  assign fold_down  = y_wide - 2 * bound;
  assign fold_down2 = y_wide - 4 * bound;
  assign fold_up    = y_wide + 2 * bound;
  assign fold_up2   = y_wide + 4 * bound;

  always_comb begin
    if (y_wide >= 3 * bound) begin
      folded = fold_down2;
    end else if (y_wide >= bound) begin
      folded = fold_down;
    end else if (y_wide >= -bound) begin
      folded = y_wide;
    end else if (y_wide >= -3 * bound) begin
      folded = fold_up;
    end else begin
      folded = fold_up2;
    end
  end

  logic fold_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_seg_start <= 1'b0;
    end else begin
      out_valid     <= s3_valid & !clear;
      out_seg_start <= s3_seg_start;
    end
  end

  rxdsp_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (s3_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y <= '0;
    end else begin
      out_y <= folded[13:0];
    end
  end

endmodule
