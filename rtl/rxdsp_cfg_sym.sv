// Symbol-domain side of the configuration handshake with the register copies.
module rxdsp_cfg_sym #(
  parameter int TAPS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // HANDSHAKE WITH THE MANAGEMENT DOMAIN
  input  logic                   request,           // management domain
  output logic                   acknowledge,
  input  logic [7:0]             transfer_address,  // held by the endpoint while request is high
  input  logic [15:0]            transfer_data,
  input  logic                   transfer_first,
  input  logic                   transfer_last,
  output logic [15:0]            read_data,

  // DATAPATH
  output logic                   configured,
  output logic                   load_live,
  output logic                   settings_write,
  output logic                   adapt_ffe,
  output logic                   adapt_post,
  output logic                   freeze,
  output logic [1:0]             rate,
  output logic [4:0]             mod_bound,
  output logic [3:0]             ffe_step,
  output logic [3:0]             post_step,
  output logic [4*TAPS*16-1:0]   seed_c16,
  output logic [47:0]            seed_p12,
  input  logic [4*TAPS*16-1:0]   live_c16,
  input  logic [47:0]            live_p12
);

  localparam logic [7:0] TAPS_FIELD = 8'(TAPS);

  typedef enum logic [2:0] {
    ARM,
    READY,
    LOAD,
    RELEASE,
    TAKEN,
    ACKED
  } state_t;

  state_t state;
  logic   request_sync;
  logic   reload_open;

  rxdsp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ADDRESS DECODE
  logic       take;
  logic       finish;
  logic [1:0] pair;
  logic       tap_range;
  logic       control;
  logic       seed;
  logic       post_seed;
  logic       live_tap;
  logic       live_post;

  assign take      = state == READY && request_sync;
  assign finish    = take && transfer_last && (reload_open || transfer_first);
  assign pair      = 2'(transfer_address[7:4] - 4'd1);
  assign tap_range = {4'd0, transfer_address[3:0]} < TAPS_FIELD;
  assign control   = transfer_address[7:2] == 6'b000000;
  assign seed      = transfer_address[7:4] >= 4'h1 && transfer_address[7:4] <= 4'h4 && tap_range;
  assign post_seed = transfer_address[7:2] == 6'b010100;
  assign live_tap  = transfer_address[7:4] >= 4'h9 && transfer_address[7:4] <= 4'hC && tap_range;
  assign live_post = transfer_address[7:2] == 6'b110100;

  // HANDSHAKE
  // After a reset the request must be seen low before one is taken, so a request raised
  // before the reset is never taken twice. The acknowledge rises a cycle after configured,
  // so the endpoint never sees them in the other order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ARM;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        ARM: begin
          if (!request_sync) begin
            state <= READY;
          end
        end
        READY: begin
          if (finish) begin
            state <= LOAD;
          end else if (take) begin
            state <= TAKEN;
          end
        end
        LOAD: begin
          state <= RELEASE;
        end
        RELEASE: begin
          state <= TAKEN;
        end
        TAKEN: begin
          state       <= ACKED;
          acknowledge <= 1'b1;
        end
        ACKED: begin
          if (!request_sync) begin
            state       <= READY;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= ARM;
        end
      endcase
    end
  end

  // RELOAD STATE
  // The seeds reach the live taps in LOAD, and configured rises one cycle later, so the
  // datapath still copies the new live taps while it is held clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured  <= 1'b0;
      reload_open <= 1'b0;
      load_live   <= 1'b0;
    end else begin
      load_live <= finish;
      if (take && transfer_first) begin
        configured <= 1'b0;
      end else if (state == RELEASE) begin
        configured <= 1'b1;
      end
      if (take && transfer_last) begin
        reload_open <= 1'b0;
      end else if (take && transfer_first) begin
        reload_open <= 1'b1;
      end
    end
  end

  // LIVE READS
  // The value is captured in the cycle the request is taken, so an LMS update in that
  // same cycle is not seen and the read returns the value before it.
  logic [15:0] live_value;

  always_comb begin
    live_value = '0;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < TAPS; j++) begin
        if (live_tap && pair == 2'(p) && transfer_address[3:0] == 4'(j)) begin
          live_value = live_c16[(p*TAPS+j)*16 +: 16];
        end
      end
      if (live_post && transfer_address[1:0] == 2'(p)) begin
        live_value = {{4{live_p12[p*12+11]}}, live_p12[p*12 +: 12]};
      end
    end
  end

  logic read_clk;

  rxdsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take && (live_tap || live_post)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= live_value;
  end

  // CONTROL COPIES
  // Every gate here also opens during reset. A two-state simulator sees no reset
  // edge at time zero, and the gated flops would otherwise miss their reset values.
  logic       control_clk;
  logic [2:0] ctrl;
  logic [7:0] step;

  rxdsp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((take && control) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl      <= '0;
      rate      <= '0;
      mod_bound <= '0;
      step      <= '0;
    end else if (take && control) begin
      case (transfer_address[1:0])
        2'd0:    ctrl      <= transfer_data[2:0];
        2'd1:    rate      <= transfer_data[1:0];
        2'd2:    mod_bound <= transfer_data[4:0];
        default: step      <= transfer_data[7:0];
      endcase
    end
  end

  // Marks the cycle after a settings write, in which the copies hold the new value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_write <= 1'b0;
    end else begin
      settings_write <= take && control;
    end
  end

  assign adapt_ffe  = ctrl[0];
  assign adapt_post = ctrl[1];
  assign freeze     = ctrl[2];
  assign ffe_step   = step[3:0];
  assign post_step  = step[7:4];

  // SEED COPIES
  for (genvar p = 0; p < 4; p++) begin : g_pair
    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      logic        tap_write;
      logic        tap_clk;
      logic [15:0] c16;

      assign tap_write = take && seed && pair == 2'(p) && transfer_address[3:0] == 4'(j);

      rxdsp_clock_gate u_gate (
        .clk         (clk),
        .enable      (tap_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
      );

      always_ff @(posedge tap_clk or negedge rst_n) begin
        if (!rst_n) begin
          c16 <= (j == 1) ? 16'h4000 : 16'h0000;
        end else begin
          c16 <= transfer_data;
        end
      end

      assign seed_c16[(p*TAPS+j)*16 +: 16] = c16;
    end

    logic        post_write;
    logic        post_clk;
    logic [11:0] p12;

    assign post_write = take && post_seed && transfer_address[1:0] == 2'(p);

    rxdsp_clock_gate u_post_gate (
      .clk         (clk),
      .enable      (post_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (post_clk)
    );

    always_ff @(posedge post_clk or negedge rst_n) begin
      if (!rst_n) begin
        p12 <= '0;
      end else begin
        p12 <= transfer_data[11:0];
      end
    end

    assign seed_p12[p*12 +: 12] = p12;
  end

endmodule
