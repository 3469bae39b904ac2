// Sign-data LMS of one pair on final decisions, holding its live FFE and postcursor taps.
module rxdsp_lms #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,
  input  logic               hist_valid,
  input  logic [15:0]        hist_data,
  input  logic               final_valid,
  input  logic [2:0]         final_sym,
  input  logic               settings_write,
  input  logic               adapt_ffe,
  input  logic               adapt_post,
  input  logic               freeze,
  input  logic [3:0]         ffe_step,
  input  logic [3:0]         post_step,
  input  logic [TAPS*16-1:0] seed_c16,
  input  logic [11:0]        seed_p12,
  input  logic               load_live,
  output logic [TAPS*16-1:0] live_c16,
  output logic [11:0]        live_p12
);

  // HISTORY WRITE
  // Word k goes to address k mod 256. The address counter steps after the
  // write, so every macro input comes straight from a register.
  logic        write_enable;
  logic [15:0] write_data;
  logic [7:0]  write_address;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= hist_valid & !clear;
    end
  end

  // The write data loads only for a symbol. The gate also opens while the datapath
  // is cleared, so the register takes its reset value in a two-state simulation
  // that starts in reset.
  rxdsp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (hist_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= hist_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (clear) begin
      write_address <= '0;
    end else if (write_enable) begin
      write_address <= write_address + 8'd1;
    end
  end

  // HISTORY READ
  logic        read_enable;
  logic [7:0]  read_address;
  logic [15:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= final_valid & !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (clear) begin
      read_address <= '0;
    end else if (read_enable) begin
      read_address <= read_address + 8'd1;
    end
  end

  rxdsp_hist_mem u_hist (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // DECISION PIPELINE
  // Stage 1 drives the read, stage 2 waits for the macro and stage 3 meets
  // the captured word.
  logic [3:1]      stage_valid;
  logic [3:1][2:0] stage_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      stage_final    <= '0;
    end else begin
      stage_valid    <= {stage_valid[2:1], final_valid} & {3{!clear}};
      stage_final[1] <= final_sym;
      stage_final[2] <= stage_final[1];
      stage_final[3] <= stage_final[2];
    end
  end

  // FINAL ERROR
  logic              sample_sign;
  logic signed [2:0] tentative;
  logic signed [4:0] tentative_error;
  logic signed [2:0] final_symbol;
  logic signed [6:0] final_error;   // -48 to 47 for PAM5 symbols
  logic signed [6:0] final_error_neg;

  assign sample_sign     = read_data[15];
  assign tentative       = read_data[7:5];
  assign tentative_error = read_data[4:0];
  assign final_symbol    = stage_final[3];
  assign final_error     = 7'(tentative_error) + (7'(tentative) - 7'(final_symbol)) * 7'sd8;
  assign final_error_neg = -final_error;

  // ACCUMULATORS
  // An accumulator restarts from zero in the cycle after its segment's last
  // decision, while the update reads the finished sum.
  logic                 segment_done;
  logic [4:0]           position;
  logic [TAPS-1:1]      sign_history;   // bit j: sign of x[k-j]
  logic signed [2:0]    previous_final;
  logic [TAPS*12-1:0]   acc;            // tap j at [12*j +: 12]
  logic signed [11:0]   acc_post;
  logic                 acc_clk;
  logic                 state_clk;

  rxdsp_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (stage_valid[3] | segment_done | clear),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  rxdsp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (stage_valid[3] | clear),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar j = 0; j < TAPS; j++) begin : g_acc
    logic               negative;
    logic signed [6:0]  increment;
    logic signed [11:0] base;
    logic signed [11:0] value;

    if (j == 0) begin : g_newest
      assign negative = sample_sign;
    end else begin : g_older
      assign negative = sign_history[j];
    end

    assign increment = !stage_valid[3] ? 7'sd0 : negative ? final_error_neg : final_error;
    assign base      = segment_done ? 12'sd0 : value;

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= base + 12'(increment);
      end
    end

    assign acc[12*j +: 12] = value;
  end

  logic signed [6:0]  post_increment;
  logic signed [11:0] post_base;

  always_comb begin
    if (!stage_valid[3] || previous_final == 3'sd0) begin
      post_increment = 7'sd0;
    end else if (previous_final < 3'sd0) begin
      post_increment = final_error_neg;
    end else begin
      post_increment = final_error;
    end
  end

  assign post_base = segment_done ? 12'sd0 : acc_post;

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_post <= '0;
    end else if (clear) begin
      acc_post <= '0;
    end else begin
      acc_post <= post_base + 12'(post_increment);
    end
  end

  // SEGMENT STATE
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      position       <= '0;
      sign_history   <= '0;
      previous_final <= '0;
    end else if (clear) begin
      position       <= '0;
      sign_history   <= '0;
      previous_final <= '0;
    end else begin
      position       <= position + 5'd1;
      sign_history   <= {sign_history[TAPS-2:1], sample_sign};
      previous_final <= final_symbol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_done <= 1'b0;
    end else begin
      segment_done <= stage_valid[3] & (position == 5'd31) & !clear;
    end
  end

  // SETTINGS
  // Local copies of the static settings, so that the wire from the register
  // copies has a cycle of its own ahead of the update logic. They load in the
  // cycle after a settings write, when the copies already hold the new value.
  logic       adapt_ffe_local;
  logic       adapt_post_local;
  logic       freeze_local;
  logic [3:0] ffe_step_local;
  logic [3:0] post_step_local;
  logic       settings_clk;

  rxdsp_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write | clear),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_ffe_local  <= 1'b0;
      adapt_post_local <= 1'b0;
      freeze_local     <= 1'b0;
      ffe_step_local   <= '0;
      post_step_local  <= '0;
    end else begin
      adapt_ffe_local  <= adapt_ffe;
      adapt_post_local <= adapt_post;
      freeze_local     <= freeze;
      ffe_step_local   <= ffe_step;
      post_step_local  <= post_step;
    end
  end

  // FFE UPDATE SEQUENCE
  // One tap is updated a cycle, tap 0 in the cycle after the segment's last
  // decision and the others from a held copy of their sums, because the
  // accumulators restart at once. Whether the segment adapts is decided in
  // its first cycle.
  // The last tap lands TAPS + 4 cycles after the segment's last final
  // decision arrives. The lanes take it with sample 32(L + 6), 26 cycles after
  // the survivor write that releases that decision at full rate, so the
  // decode may take up to 22 - TAPS cycles from that write to final_valid.
  logic                   updating;
  logic [3:0]             update_tap;
  logic                   ffe_enable;
  logic [12*(TAPS-1)-1:0] held;         // sums of taps 1 to TAPS-1, next tap lowest
  logic                   held_clk;
  logic                   write_ffe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updating   <= 1'b0;
      update_tap <= '0;
      ffe_enable <= 1'b0;
    end else if (clear || load_live) begin
      updating   <= 1'b0;
      update_tap <= '0;
      ffe_enable <= 1'b0;
    end else if (segment_done) begin
      updating   <= 1'b1;
      update_tap <= 4'd1;
      ffe_enable <= adapt_ffe_local & !freeze_local;
    end else if (updating) begin
      updating   <= update_tap != 4'(TAPS - 1);
      update_tap <= update_tap + 4'd1;
    end
  end

  rxdsp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (segment_done | updating),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (segment_done) begin
      held <= acc[12 +: 12*(TAPS-1)];
    end else begin
      held <= held >> 12;
    end
  end

  assign write_ffe = (updating ? ffe_enable : segment_done & adapt_ffe_local & !freeze_local) & !clear & !load_live;

  // FFE UPDATE DATAPATH
  logic [3:0]         serial_tap;
  logic signed [11:0] serial_acc;
  logic signed [15:0] serial_live;
  logic signed [26:0] scaled;
  logic signed [19:0] next_tap;
  logic signed [15:0] limited;

  assign serial_tap  = updating ? update_tap : 4'd0;
  assign serial_acc  = updating ? $signed(held[11:0]) : $signed(acc[11:0]);

  always_comb begin
    serial_live = live_c16[15:0];
    for (int j = 1; j < TAPS; j++) begin
      if (serial_tap == 4'(j)) begin
        serial_live = live_c16[16*j +: 16];
      end
    end
  end

  assign scaled      = 27'(serial_acc) <<< ffe_step_local;
  assign next_tap    = 20'(serial_live) - 20'($signed(scaled[26:8]));
  assign limited     = (next_tap > 20'sd32767) ? 16'sh7fff : (next_tap < -20'sd32768) ? 16'sh8000 : next_tap[15:0];

  // LIVE FFE TAPS
  for (genvar j = 0; j < TAPS; j++) begin : g_live
    logic               tap_clk;
    logic signed [15:0] tap;

    rxdsp_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (load_live | (write_ffe & (serial_tap == 4'(j)))),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= '0;
      end else if (load_live) begin
        tap <= seed_c16[16*j +: 16];
      end else begin
        tap <= limited;
      end
    end

    assign live_c16[16*j +: 16] = tap;
  end

  // POSTCURSOR UPDATE
  logic               write_post;
  logic               post_clk;
  logic signed [26:0] post_scaled;
  logic signed [19:0] post_next;
  logic signed [11:0] post_limited;

  assign write_post   = segment_done & adapt_post_local & !freeze_local & !clear;
  assign post_scaled  = 27'(acc_post) <<< post_step_local;
  assign post_next    = 20'($signed(live_p12)) + 20'($signed(post_scaled[26:8]));
  assign post_limited = (post_next > 20'sd2047) ? 12'sh7ff : (post_next < -20'sd2048) ? 12'sh800 : post_next[11:0];

  rxdsp_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (write_post | load_live),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_p12 <= '0;
    end else if (load_live) begin
      live_p12 <= seed_p12;
    end else begin
      live_p12 <= post_limited;
    end
  end

endmodule
