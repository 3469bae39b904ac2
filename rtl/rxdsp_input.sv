// Pin registers of the ADC and correction lanes, with each sample's place in its segment.
module rxdsp_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [7:0]  adc_a_data,
  input  logic [7:0]  adc_b_data,
  input  logic [7:0]  adc_c_data,
  input  logic [7:0]  adc_d_data,
  input  logic        adc_strobe,
  input  logic [9:0]  corr_a_data,
  input  logic [9:0]  corr_b_data,
  input  logic [9:0]  corr_c_data,
  input  logic [9:0]  corr_d_data,
  output logic        s1_valid,
  output logic        s1_seg_start,
  output logic [31:0] s1_sample,
  output logic [39:0] s1_corr
);

  logic       strobe;
  logic [4:0] position;     // index of the sample in S1, modulo 32

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= adc_strobe;
    end
  end

  // The sample registers load only on a strobe, so the FFE products behind them
  // stop switching between symbols. The enable comes straight from the pin, which
  // arrives about 3 ns before the gate needs it.
  logic sample_clk;

  rxdsp_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (adc_strobe),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_sample <= '0;
      s1_corr   <= '0;
    end else begin
      s1_sample <= {adc_d_data, adc_c_data, adc_b_data, adc_a_data};
      s1_corr   <= {corr_d_data, corr_c_data, corr_b_data, corr_a_data};
    end
  end

  assign s1_valid = strobe & !clear;

  // SEGMENT POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (clear) begin
      position <= '0;
    end else if (s1_valid) begin
      position <= position + 5'd1;
    end
  end

  assign s1_seg_start = s1_valid & (position == 5'd0);

endmodule
