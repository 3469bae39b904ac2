// Best state, tentative decisions, timing error and history words of each symbol.
module rxdsp_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         in_valid,      // S7
  input  logic [79:0]  path_metric,
  input  logic [95:0]  state_sym,
  input  logic         zval_valid,    // S6
  input  logic [299:0] zval,          // S6, pair p and previous value v at [15*(5p+v+2) +: 15]
  input  logic         sample_valid,  // S1
  input  logic [31:0]  in_sample,     // S1
  output logic [2:0]   td_a_sym,
  output logic [2:0]   td_b_sym,
  output logic [2:0]   td_c_sym,
  output logic [2:0]   td_d_sym,
  output logic [7:0]   td_terr,
  output logic         td_strobe,
  output logic         best_valid,    // S8
  output logic [2:0]   best_state,
  output logic         hist_valid,    // S9
  output logic [63:0]  hist_data
);

  // A level is -2 to +2, so its product with a value is a shift and a sign. A negative
  // product is returned in one's complement, and the sum adds the missing ones.
  function automatic logic [16:0] level_term(input logic [14:0] value, input logic [2:0] level);
    logic [16:0] magnitude;
    if (level == 3'b000) begin
      magnitude = '0;
    end else if (level[1] & ~level[0]) begin
      magnitude = {value[14], value, 1'b0};
    end else begin
      magnitude = {{2{value[14]}}, value};
    end
    return magnitude ^ {17{level[2]}};
  endfunction

  // BEST STATE (S7)

  logic       pm_order [8][8];   // [a][b], a < b: state a is not worse than state b
  logic [7:0] best;
  logic [2:0] best_index;
  logic [11:0] decision_now;

  for (genvar a = 0; a < 8; a++) begin : g_first
    for (genvar b = a + 1; b < 8; b++) begin : g_second
      logic [9:0] difference;
      assign difference = path_metric[10*b +: 10] - path_metric[10*a +: 10];
      assign pm_order[a][b] = ~difference[9];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      best[i] = 1'b1;
      for (int other = 0; other < 8; other++) begin
        if (other < i) begin
          best[i] = best[i] & ~pm_order[other][i];
        end else if (other > i) begin
          best[i] = best[i] & pm_order[i][other];
        end
      end
    end
    best_index = '0;
    decision_now = '0;
    for (int i = 0; i < 8; i++) begin
      best_index = best_index | ({3{best[i]}} & 3'(i));
      decision_now = decision_now | ({12{best[i]}} & state_sym[12*i +: 12]);
    end
  end

  // S8 REGISTERS

  logic        s8_valid;
  logic [11:0] decision;            // a[k]
  logic [59:0] zt;                  // zt[k], 15 bits per pair
  logic [59:0] zt_previous;         // zt[k-1]
  logic [59:0] zt_next;
  logic [11:0] decision_for_zt;
  logic        held_clk;

  // zt of the symbol now in S6 needs a of the symbol before it, which is either in S7
  // right now (full rate) or already held in S8.
  assign decision_for_zt = in_valid ? decision_now : decision;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [2:0] value;
      value = decision_for_zt[3*p +: 3];
      zt_next[15*p +: 15] = '0;
      for (int v = 0; v < 5; v++) begin
        if (value == 3'(v - 2)) begin
          zt_next[15*p +: 15] = zval[15*(5*p+v) +: 15];
        end
      end
    end
  end

  logic [59:0] zt_s7;
  logic signed [18:0] lag_sum;        // sum of zt[k] * a[k-1]
  logic signed [18:0] lag_sum_next;

  // The term of zt[k] and a[k-1] is summed while the symbol is in S7, so that S8 is left
  // with four products and the saturation.
  always_comb begin
    lag_sum_next = 19'(decision[2]) + 19'(decision[5]) + 19'(decision[8]) + 19'(decision[11]);
    for (int p = 0; p < 4; p++) begin
      lag_sum_next = lag_sum_next + 19'($signed(level_term(zt_s7[15*p +: 15], decision[3*p +: 3])));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= in_valid & ~clear;
    end
  end

  // Stage registers load only for a symbol in the stage before them. Their gates
  // also open while the datapath is cleared, so they take their reset values in a
  // two-state simulation that starts in reset.
  logic zt_clk;

  rxdsp_clock_gate u_zt_gate (
    .clk         (clk),
    .enable      (zval_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (zt_clk)
  );

  always_ff @(posedge zt_clk or negedge rst_n) begin
    if (!rst_n) begin
      zt_s7 <= '0;
    end else begin
      zt_s7 <= zt_next;
    end
  end

  rxdsp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (in_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
      zt <= '0;
      zt_previous <= '0;
      lag_sum <= '0;
      best_state <= '0;
    end else if (clear) begin
      decision <= '0;
      zt <= '0;
      zt_previous <= '0;
      lag_sum <= '0;
      best_state <= '0;
    end else begin
      decision <= decision_now;
      zt <= zt_s7;
      zt_previous <= zt;
      lag_sum <= lag_sum_next;
      best_state <= best_index;
    end
  end

  assign best_valid = s8_valid;

  // TIMING ERROR AND TENTATIVE ERROR (S8)

  logic signed [19:0] mueller_muller;
  logic signed [7:0]  terr_next;
  logic [4:0]         error_next [4];

  always_comb begin
    mueller_muller = ~20'(lag_sum) + 20'd1 + 20'(decision[2]) + 20'(decision[5]) + 20'(decision[8]) + 20'(decision[11]);
    for (int p = 0; p < 4; p++) begin
      mueller_muller = mueller_muller + 20'($signed(level_term(zt_previous[15*p +: 15], decision[3*p +: 3])));
    end
  end

  always_comb begin
    logic signed [15:0] shifted;
    shifted = 16'(mueller_muller >>> 4);
    if (shifted > 16'sd127) begin
      terr_next = 8'sd127;
    end else if (shifted < -16'sd128) begin
      terr_next = -8'sd128;
    end else begin
      terr_next = shifted[7:0];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic signed [15:0] offset;
      logic signed [13:0] quarter;
      offset = 16'($signed(zt[15*p +: 15])) - 16'($signed(decision[3*p +: 3])) * 16'sd32;
      quarter = 14'(offset >>> 2);
      if (quarter > 14'sd15) begin
        error_next[p] = 5'd15;
      end else if (quarter < -14'sd16) begin
        error_next[p] = 5'b10000;
      end else begin
        error_next[p] = quarter[4:0];
      end
    end
  end

  // SAMPLE DELAY (S1 TO S8)
  // Each entry carries the valid bit of its stage beside it, and loads when the
  // entry before it holds a symbol.
  logic [6:0][31:0] sample_delay;   // entry i holds the sample of stage S(i+2)
  logic [6:0]       delay_valid;    // bit i: entry i holds a symbol
  logic [6:0]       delay_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[5:0], sample_valid} & {7{~clear}};
    end
  end

  assign delay_load = {delay_valid[5:0], sample_valid} | {7{clear}};

  for (genvar i = 0; i < 7; i++) begin : g_delay
    logic        delay_clk;
    logic [31:0] entry_in;
    logic [31:0] entry;

    if (i == 0) begin : g_first
      assign entry_in = in_sample;
    end else begin : g_later
      assign entry_in = sample_delay[i-1];
    end

    rxdsp_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (delay_load[i]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= entry_in;
      end
    end

    assign sample_delay[i] = entry;
  end

  // S9 OUTPUT REGISTERS
  // The td_* registers load on every edge from S8 registers that change only for
  // a symbol, so they hold between strobes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      td_a_sym <= '0;
      td_b_sym <= '0;
      td_c_sym <= '0;
      td_d_sym <= '0;
      td_terr <= '0;
      td_strobe <= 1'b0;
      hist_valid <= 1'b0;
    end else begin
      td_a_sym <= decision[2:0];
      td_b_sym <= decision[5:3];
      td_c_sym <= decision[8:6];
      td_d_sym <= decision[11:9];
      td_terr <= terr_next;
      td_strobe <= s8_valid & ~clear;
      hist_valid <= s8_valid & ~clear;
    end
  end

  // HISTORY WORD (S9)
  logic history_clk;

  rxdsp_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (delay_valid[6] | clear),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_data <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        hist_data[16*p +: 16] <= {sample_delay[6][8*p +: 8], decision[3*p +: 3], error_next[p]};
      end
    end
  end

endmodule
