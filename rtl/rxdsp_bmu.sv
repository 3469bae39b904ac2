// Branch metrics of the four pairs, from the postcursor removal and fold to the two-dimensional metrics.
module rxdsp_bmu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_seg_start,
  input  logic [55:0]  in_y,
  input  logic [47:0]  live_p12,
  input  logic [4:0]   mod_bound,
  output logic         out_valid,
  output logic         out_seg_start,
  output logic [599:0] metric_ab,
  output logic [599:0] metric_cd,
  output logic [119:0] decision,
  output logic [299:0] zval
);

  // APPLIED POSTCURSOR
  // The first symbol of a segment takes the live tap directly and loads it
  // for the symbols after it.
  logic        load_post;
  logic [31:0] live_post;
  logic [31:0] applied_post;
  logic [31:0] post;
  logic        post_clk;

  assign load_post = clear | (in_valid & in_seg_start);

  for (genvar p = 0; p < 4; p++) begin : g_live
    assign live_post[8*p +: 8] = live_p12[12*p+4 +: 8];
  end

  assign post = load_post ? live_post : applied_post;

  rxdsp_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (load_post),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_post <= '0;
    end else begin
      applied_post <= live_post;
    end
  end

  // S5 POSTCURSOR AND FOLD
  logic signed [14:0] bound;
  logic signed [14:0] modulus;
  logic [299:0]       z_next;
  logic [299:0]       s5_z;
  logic               s5_valid;
  logic               s5_seg_start;

  assign bound   = 15'sd80 + $signed({10'd0, mod_bound});
  assign modulus = 2 * bound;

  for (genvar p = 0; p < 4; p++) begin : g_fold_pair
    for (genvar vi = 0; vi < 5; vi++) begin : g_fold_value
      localparam int V = vi - 2;

      logic signed [14:0] term;
      logic signed [14:0] t;
      logic signed [14:0] t_down;
      logic signed [14:0] t_up;
      logic               high;
      logic               low;

      assign term   = 15'($signed(post[8*p +: 8]) * V);
      assign t      = 15'($signed(in_y[14*p +: 14])) - term;
      assign t_down = t - modulus;
      assign t_up   = t + modulus;
      assign high   = t >= bound;
      assign low    = t < -bound;

      assign z_next[15*(5*p+vi) +: 15] = high ? t_down : low ? t_up : t;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid     <= 1'b0;
      s5_seg_start <= 1'b0;
    end else begin
      s5_valid     <= in_valid & !clear;
      s5_seg_start <= in_seg_start;
    end
  end

  // Stage registers load only for a symbol in the stage before them, here in one
  // gate for pairs A and B and one for C and D. Their gates also open while the
  // datapath is cleared, so they take their reset values in a two-state simulation
  // that starts in reset.
  for (genvar half = 0; half < 2; half++) begin : g_fold_group
    logic         fold_clk;
    logic [149:0] value;

    rxdsp_clock_gate u_fold_gate (
      .clk         (clk),
      .enable      (in_valid | clear),
      .test_enable (scan_en),
      .gated_clk   (fold_clk)
    );

    always_ff @(posedge fold_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= z_next[150*half +: 150];
      end
    end

    assign s5_z[150*half +: 150] = value;
  end

  // S6 SLICING
  // An X decision is the sign of z and the low bit of every decision is
  // constant, so only the Y decision has registers of its own.
  logic [19:0]  y_negative_next;
  logic [19:0]  y_nonzero_next;
  logic [199:0] distance;   // pair p, value vi, type at [5*((5*p+vi)*2+type) +: 5]

  for (genvar e = 0; e < 20; e++) begin : g_slice
    logic signed [14:0] z;
    logic               above;
    logic               below;
    logic signed [2:0]  level_x;
    logic signed [2:0]  level_y;
    logic signed [15:0] error_x;
    logic signed [15:0] error_y;
    logic        [15:0] magnitude_x;
    logic        [15:0] magnitude_y;

    assign z     = s5_z[15*e +: 15];
    assign above = z >= 15'sd32;
    assign below = z < -15'sd32;

    assign level_x = z[14] ? -3'sd1 : 3'sd1;
    assign level_y = above ? 3'sd2 : below ? -3'sd2 : 3'sd0;

    assign error_x = 16'(z) - 16'(level_x) * 16'sd32;
    assign error_y = 16'(z) - 16'(level_y) * 16'sd32;

    assign magnitude_x = error_x[15] ? -error_x : error_x;
    assign magnitude_y = error_y[15] ? -error_y : error_y;

    assign distance[5*(2*e)   +: 5] = (magnitude_x >= 16'd62) ? 5'd31 : magnitude_x[5:1];
    assign distance[5*(2*e+1) +: 5] = (magnitude_y >= 16'd62) ? 5'd31 : magnitude_y[5:1];

    assign y_negative_next[e] = below;
    assign y_nonzero_next[e]  = above | below;
  end

  // S6 TWO-DIMENSIONAL METRICS
  // Entry (first value * 5 + second value) * 4 + 2 * first type + second type,
  // for pairs A and B, and for pairs C and D.
  logic [599:0] metric_ab_next;
  logic [599:0] metric_cd_next;

  for (genvar first = 0; first < 5; first++) begin : g_metric_first
    for (genvar second = 0; second < 5; second++) begin : g_metric_second
      for (genvar type_pair = 0; type_pair < 4; type_pair++) begin : g_metric_type
        localparam int ENTRY       = (5 * first + second) * 4 + type_pair;
        localparam int TYPE_FIRST  = type_pair / 2;
        localparam int TYPE_SECOND = type_pair % 2;

        assign metric_ab_next[6*ENTRY +: 6] = distance[5*(2*(first)     + TYPE_FIRST)  +: 5]
                                            + distance[5*(2*(5+second)  + TYPE_SECOND) +: 5];
        assign metric_cd_next[6*ENTRY +: 6] = distance[5*(2*(10+first)  + TYPE_FIRST)  +: 5]
                                            + distance[5*(2*(15+second) + TYPE_SECOND) +: 5];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_seg_start <= 1'b0;
    end else begin
      out_valid     <= s5_valid & !clear;
      out_seg_start <= s5_seg_start;
    end
  end

  // S6 REGISTERS
  // Eight gates of at most 200 flops: each metric set in three, and the fold
  // results with their Y decisions in one for pairs A and B and one for C and D.
  logic [19:0] y_negative;
  logic [19:0] y_nonzero;

  for (genvar third = 0; third < 3; third++) begin : g_metric_group
    logic         ab_clk;
    logic         cd_clk;
    logic [199:0] ab_value;
    logic [199:0] cd_value;

    rxdsp_clock_gate u_ab_gate (
      .clk         (clk),
      .enable      (s5_valid | clear),
      .test_enable (scan_en),
      .gated_clk   (ab_clk)
    );

    rxdsp_clock_gate u_cd_gate (
      .clk         (clk),
      .enable      (s5_valid | clear),
      .test_enable (scan_en),
      .gated_clk   (cd_clk)
    );

    always_ff @(posedge ab_clk or negedge rst_n) begin
      if (!rst_n) begin
        ab_value <= '0;
      end else begin
        ab_value <= metric_ab_next[200*third +: 200];
      end
    end

    always_ff @(posedge cd_clk or negedge rst_n) begin
      if (!rst_n) begin
        cd_value <= '0;
      end else begin
        cd_value <= metric_cd_next[200*third +: 200];
      end
    end

    assign metric_ab[200*third +: 200] = ab_value;
    assign metric_cd[200*third +: 200] = cd_value;
  end

  for (genvar half = 0; half < 2; half++) begin : g_slice_group
    logic         slice_clk;
    logic [149:0] z_value;
    logic [9:0]   negative_value;
    logic [9:0]   nonzero_value;

    rxdsp_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (s5_valid | clear),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        z_value        <= '0;
        negative_value <= '0;
        nonzero_value  <= '0;
      end else begin
        z_value        <= s5_z[150*half +: 150];
        negative_value <= y_negative_next[10*half +: 10];
        nonzero_value  <= y_nonzero_next[10*half +: 10];
      end
    end

    assign zval[150*half +: 150]     = z_value;
    assign y_negative[10*half +: 10] = negative_value;
    assign y_nonzero[10*half +: 10]  = nonzero_value;
  end

  for (genvar e = 0; e < 20; e++) begin : g_decision
    assign decision[3*(2*e)   +: 3] = {zval[15*e+14], zval[15*e+14], 1'b1};
    assign decision[3*(2*e+1) +: 3] = {y_negative[e], y_nonzero[e], 1'b0};
  end

endmodule
