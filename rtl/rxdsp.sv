// Four-pair receive equalizer and trellis decoder with its configuration endpoint.
module rxdsp #(
  parameter int FFE_TAPS = 6
) (
  input  logic [7:0] adc_a_data,
  input  logic [7:0] adc_b_data,
  input  logic [7:0] adc_c_data,
  input  logic [7:0] adc_d_data,
  input  logic       adc_strobe,
  input  logic [9:0] corr_a_data,
  input  logic [9:0] corr_b_data,
  input  logic [9:0] corr_c_data,
  input  logic [9:0] corr_d_data,
  input  logic       clk_sym,
  input  logic       rst_sym_n,
  output logic [2:0] td_a_sym,
  output logic [2:0] td_b_sym,
  output logic [2:0] td_c_sym,
  output logic [2:0] td_d_sym,
  output logic [7:0] td_terr,
  output logic       td_strobe,
  output logic [7:0] dec_data,
  output logic       dec_strobe,
  input  logic [7:0] cfg_in_data,
  input  logic       cfg_in_valid,
  output logic       cfg_in_ready,
  output logic [7:0] cfg_out_data,
  output logic       cfg_out_valid,
  input  logic       cfg_out_ready,
  input  logic       clk_mgmt,
  input  logic       rst_mgmt_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  localparam int TAP_BITS = FFE_TAPS * 16;

  // RESETS
  logic sym_rst_n;
  logic mgmt_rst_n;
  logic symbol_active;      // symbol domain out of reset, seen on clk_mgmt

  rxdsp_reset_sync u_sym_reset_sync (
    .clk       (clk_sym),
    .rst_in_n  (rst_sym_n),
    .test_mode (test_mode),
    .rst_out_n (sym_rst_n)
  );

  rxdsp_reset_sync u_mgmt_reset_sync (
    .clk       (clk_mgmt),
    .rst_in_n  (rst_mgmt_n),
    .test_mode (test_mode),
    .rst_out_n (mgmt_rst_n)
  );

  // The symbol reset pin clears this synchronizer directly, so even a one-cycle
  // pulse holds symbol_active low for at least two management cycles.
  rxdsp_reset_sync u_sym_active_sync (
    .clk       (clk_mgmt),
    .rst_in_n  (rst_sym_n),
    .test_mode (test_mode),
    .rst_out_n (symbol_active)
  );

  // CONFIGURATION ENDPOINT
  logic        cfg_request;
  logic        cfg_acknowledge;
  logic [7:0]  cfg_address;
  logic [15:0] cfg_write_data;
  logic        cfg_first;
  logic        cfg_last;
  logic [15:0] cfg_read_data;
  logic        configured;

  rxdsp_cfg #(
    .TAPS (FFE_TAPS)
  ) u_cfg (
    .clk              (clk_mgmt),
    .rst_n            (mgmt_rst_n),
    .scan_en          (scan_en),
    .symbol_active    (symbol_active),
    .in_data          (cfg_in_data),
    .in_valid         (cfg_in_valid),
    .in_ready         (cfg_in_ready),
    .out_data         (cfg_out_data),
    .out_valid        (cfg_out_valid),
    .out_ready        (cfg_out_ready),
    .request          (cfg_request),
    .acknowledge      (cfg_acknowledge),
    .configured       (configured),
    .transfer_address (cfg_address),
    .transfer_data    (cfg_write_data),
    .transfer_first   (cfg_first),
    .transfer_last    (cfg_last),
    .read_data        (cfg_read_data)
  );

  // REGISTER COPIES
  logic                  load_live;
  logic                  settings_write;
  logic                  adapt_ffe;
  logic                  adapt_post;
  logic                  freeze;
  logic [1:0]            rate;
  logic [4:0]            mod_bound;
  logic [3:0]            ffe_step;
  logic [3:0]            post_step;
  logic [4*TAP_BITS-1:0] seed_c16;
  logic [47:0]           seed_p12;
  logic [4*TAP_BITS-1:0] live_c16;
  logic [47:0]           live_p12;

  rxdsp_cfg_sym #(
    .TAPS (FFE_TAPS)
  ) u_cfg_sym (
    .clk              (clk_sym),
    .rst_n            (sym_rst_n),
    .scan_en          (scan_en),
    .request          (cfg_request),
    .acknowledge      (cfg_acknowledge),
    .transfer_address (cfg_address),
    .transfer_data    (cfg_write_data),
    .transfer_first   (cfg_first),
    .transfer_last    (cfg_last),
    .read_data        (cfg_read_data),
    .configured       (configured),
    .load_live        (load_live),
    .settings_write   (settings_write),
    .adapt_ffe        (adapt_ffe),
    .adapt_post       (adapt_post),
    .freeze           (freeze),
    .rate             (rate),
    .mod_bound        (mod_bound),
    .ffe_step         (ffe_step),
    .post_step        (post_step),
    .seed_c16         (seed_c16),
    .seed_p12         (seed_p12),
    .live_c16         (live_c16),
    .live_p12         (live_p12)
  );

  // The datapath is held cleared until the reload has set configured.
  logic clear;
  logic rate_full;

  assign clear     = !configured;
  assign rate_full = rate == 2'd0;

  // INPUT STAGE (S1)
  logic        s1_valid;
  logic        s1_seg_start;
  logic [31:0] s1_sample;
  logic [39:0] s1_corr;

  rxdsp_input u_input (
    .clk          (clk_sym),
    .rst_n        (sym_rst_n),
    .clear        (clear),
    .scan_en      (scan_en),
    .adc_a_data   (adc_a_data),
    .adc_b_data   (adc_b_data),
    .adc_c_data   (adc_c_data),
    .adc_d_data   (adc_d_data),
    .adc_strobe   (adc_strobe),
    .corr_a_data  (corr_a_data),
    .corr_b_data  (corr_b_data),
    .corr_c_data  (corr_c_data),
    .corr_d_data  (corr_d_data),
    .s1_valid     (s1_valid),
    .s1_seg_start (s1_seg_start),
    .s1_sample    (s1_sample),
    .s1_corr      (s1_corr)
  );

  // FFE LANES (S2 TO S4)
  logic [3:0]  ffe_valid;
  logic [3:0]  ffe_seg_start;
  logic [55:0] ffe_y;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    rxdsp_ffe_lane #(
      .TAPS (FFE_TAPS)
    ) u_ffe (
      .clk           (clk_sym),
      .rst_n         (sym_rst_n),
      .clear         (clear),
      .scan_en       (scan_en),
      .in_valid      (s1_valid),
      .in_seg_start  (s1_seg_start),
      .in_sample     (s1_sample[8*p +: 8]),
      .in_corr       (s1_corr[10*p +: 10]),
      .rate_full     (rate_full),
      .mod_bound     (mod_bound),
      .live_c16      (live_c16[TAP_BITS*p +: TAP_BITS]),
      .out_valid     (ffe_valid[p]),
      .out_seg_start (ffe_seg_start[p]),
      .out_y         (ffe_y[14*p +: 14])
    );
  end

  // BRANCH METRICS (S5 TO S6)
  logic         bmu_valid;
  logic [599:0] metric_ab;
  logic [599:0] metric_cd;
  logic [119:0] decision;
  logic [299:0] zval;

  rxdsp_bmu u_bmu (
    .clk           (clk_sym),
    .rst_n         (sym_rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .in_valid      (ffe_valid[0]),
    .in_seg_start  (ffe_seg_start[0]),
    .in_y          (ffe_y),
    .live_p12      (live_p12),
    .mod_bound     (mod_bound),
    .out_valid     (bmu_valid),
    .out_seg_start (),
    .metric_ab     (metric_ab),
    .metric_cd     (metric_cd),
    .decision      (decision),
    .zval          (zval)
  );

  // ADD-COMPARE-SELECT (S7)
  logic        acs_valid;
  logic [79:0] path_metric;
  logic [95:0] state_sym;
  logic [15:0] state_pred;
  logic [7:0]  state_pattern;

  rxdsp_acs u_acs (
    .clk           (clk_sym),
    .rst_n         (sym_rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .in_valid      (bmu_valid),
    .metric_ab     (metric_ab),
    .metric_cd     (metric_cd),
    .decision      (decision),
    .out_valid     (acs_valid),
    .path_metric   (path_metric),
    .state_sym     (state_sym),
    .state_pred    (state_pred),
    .state_pattern (state_pattern)
  );

  // TENTATIVE DECISIONS AND TIMING ERROR (S8 TO S9)
  logic        best_valid;
  logic [2:0]  best_state;
  logic        hist_valid;
  logic [63:0] hist_data;

  rxdsp_output u_output (
    .clk           (clk_sym),
    .rst_n         (sym_rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .in_valid      (acs_valid),
    .path_metric   (path_metric),
    .state_sym     (state_sym),
    .zval_valid    (bmu_valid),
    .zval          (zval),
    .sample_valid  (s1_valid),
    .in_sample     (s1_sample),
    .td_a_sym      (td_a_sym),
    .td_b_sym      (td_b_sym),
    .td_c_sym      (td_c_sym),
    .td_d_sym      (td_d_sym),
    .td_terr       (td_terr),
    .td_strobe     (td_strobe),
    .best_valid    (best_valid),
    .best_state    (best_state),
    .hist_valid    (hist_valid),
    .hist_data     (hist_data)
  );

  // SURVIVOR MEMORY, TRACEBACK AND DECODED DATA
  logic        final_valid;
  logic [11:0] final_sym;

  rxdsp_survivor u_survivor (
    .clk           (clk_sym),
    .rst_n         (sym_rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .in_valid      (acs_valid),
    .state_pred    (state_pred),
    .state_pattern (state_pattern),
    .state_sym     (state_sym),
    .best_valid    (best_valid),
    .best_state    (best_state),
    .dec_data      (dec_data),
    .dec_strobe    (dec_strobe),
    .final_valid   (final_valid),
    .final_sym     (final_sym)
  );

  // LMS AND HISTORY MEMORIES
  // Each instance holds the history macro of its pair, so the floorplan finds the
  // macros under u_hist_a to u_hist_d.
  rxdsp_lms #(
    .TAPS (FFE_TAPS)
  ) u_hist_a (
    .clk            (clk_sym),
    .rst_n          (sym_rst_n),
    .clear          (clear),
    .scan_en        (scan_en),
    .hist_valid     (hist_valid),
    .hist_data      (hist_data[15:0]),
    .final_valid    (final_valid),
    .final_sym      (final_sym[2:0]),
    .settings_write (settings_write),
    .adapt_ffe      (adapt_ffe),
    .adapt_post     (adapt_post),
    .freeze         (freeze),
    .ffe_step       (ffe_step),
    .post_step      (post_step),
    .seed_c16       (seed_c16[TAP_BITS*0 +: TAP_BITS]),
    .seed_p12       (seed_p12[11:0]),
    .load_live      (load_live),
    .live_c16       (live_c16[TAP_BITS*0 +: TAP_BITS]),
    .live_p12       (live_p12[11:0])
  );

  rxdsp_lms #(
    .TAPS (FFE_TAPS)
  ) u_hist_b (
    .clk            (clk_sym),
    .rst_n          (sym_rst_n),
    .clear          (clear),
    .scan_en        (scan_en),
    .hist_valid     (hist_valid),
    .hist_data      (hist_data[31:16]),
    .final_valid    (final_valid),
    .final_sym      (final_sym[5:3]),
    .settings_write (settings_write),
    .adapt_ffe      (adapt_ffe),
    .adapt_post     (adapt_post),
    .freeze         (freeze),
    .ffe_step       (ffe_step),
    .post_step      (post_step),
    .seed_c16       (seed_c16[TAP_BITS*1 +: TAP_BITS]),
    .seed_p12       (seed_p12[23:12]),
    .load_live      (load_live),
    .live_c16       (live_c16[TAP_BITS*1 +: TAP_BITS]),
    .live_p12       (live_p12[23:12])
  );

  rxdsp_lms #(
    .TAPS (FFE_TAPS)
  ) u_hist_c (
    .clk            (clk_sym),
    .rst_n          (sym_rst_n),
    .clear          (clear),
    .scan_en        (scan_en),
    .hist_valid     (hist_valid),
    .hist_data      (hist_data[47:32]),
    .final_valid    (final_valid),
    .final_sym      (final_sym[8:6]),
    .settings_write (settings_write),
    .adapt_ffe      (adapt_ffe),
    .adapt_post     (adapt_post),
    .freeze         (freeze),
    .ffe_step       (ffe_step),
    .post_step      (post_step),
    .seed_c16       (seed_c16[TAP_BITS*2 +: TAP_BITS]),
    .seed_p12       (seed_p12[35:24]),
    .load_live      (load_live),
    .live_c16       (live_c16[TAP_BITS*2 +: TAP_BITS]),
    .live_p12       (live_p12[35:24])
  );

  rxdsp_lms #(
    .TAPS (FFE_TAPS)
  ) u_hist_d (
    .clk            (clk_sym),
    .rst_n          (sym_rst_n),
    .clear          (clear),
    .scan_en        (scan_en),
    .hist_valid     (hist_valid),
    .hist_data      (hist_data[63:48]),
    .final_valid    (final_valid),
    .final_sym      (final_sym[11:9]),
    .settings_write (settings_write),
    .adapt_ffe      (adapt_ffe),
    .adapt_post     (adapt_post),
    .freeze         (freeze),
    .ffe_step       (ffe_step),
    .post_step      (post_step),
    .seed_c16       (seed_c16[TAP_BITS*3 +: TAP_BITS]),
    .seed_p12       (seed_p12[47:36]),
    .load_live      (load_live),
    .live_c16       (live_c16[TAP_BITS*3 +: TAP_BITS]),
    .live_p12       (live_p12[47:36])
  );

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
