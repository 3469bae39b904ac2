`timescale 1ns/1ps
module cut_read_tb;

  localparam logic [7:0] SEED_ADDRESS = 8'h12;   // FFE seed, pair A, tap 2
  localparam logic [7:0] LIVE_ADDRESS = 8'h92;   // live FFE tap, pair A, tap 2
  localparam logic [7:0] STATUS_ADDRESS = 8'hF0;
  localparam logic [7:0] CTRL_ADDRESS = 8'h00;
  localparam logic [15:0] SEED = 16'hD2B7;       // reset value of this seed is 0
  localparam logic [15:0] CTRL_RELOAD = 16'h0008;

  localparam real MGMT_PERIOD_NS = 40.0;
  localparam real PULSE_NS = 7.5;
  // Every clock edge falls on a whole multiple of 0.05 ns from the address edge, and
  // these offsets never do, so the pulse never meets an edge in the same time step.
  localparam real FIRST_OFFSET_NS = -15.02;
  localparam real STEP_NS = 0.9;
  localparam int WAIT_LIMIT_CYCLES = 1000;
  localparam int CONFIGURED_LIMIT_READS = 50;
  localparam int LIMIT_CYCLES = 200000;

  // CLOCKS AND RESETS
  // Both resets start high, so that their fall is an edge for every register that
  // starts at X.
  logic clk_sym = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_sym_n = 1'b1;
  logic rst_mgmt_n = 1'b1;

  always #3.75 clk_sym = ~clk_sym;

  initial begin
    #3.1;
    forever #20.0 clk_mgmt = ~clk_mgmt;
  end

  // DUT
  logic [7:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [7:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic [2:0] td_a_sym;
  logic [2:0] td_b_sym;
  logic [2:0] td_c_sym;
  logic [2:0] td_d_sym;
  logic [7:0] td_terr;
  logic td_strobe;
  logic [7:0] dec_data;
  logic dec_strobe;
  logic [8:0] scan_out;

  rxdsp dut (
    .adc_a_data    (8'd0),
    .adc_b_data    (8'd0),
    .adc_c_data    (8'd0),
    .adc_d_data    (8'd0),
    .adc_strobe    (1'b0),
    .corr_a_data   (10'd0),
    .corr_b_data   (10'd0),
    .corr_c_data   (10'd0),
    .corr_d_data   (10'd0),
    .clk_sym       (clk_sym),
    .rst_sym_n     (rst_sym_n),
    .td_a_sym      (td_a_sym),
    .td_b_sym      (td_b_sym),
    .td_c_sym      (td_c_sym),
    .td_d_sym      (td_d_sym),
    .td_terr       (td_terr),
    .td_strobe     (td_strobe),
    .dec_data      (dec_data),
    .dec_strobe    (dec_strobe),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .clk_mgmt      (clk_mgmt),
    .rst_mgmt_n    (rst_mgmt_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // FAILURES
  // Answers are judged together at the end of the sweep. Any other failure ends the run
  // at once.
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    $display("CUT FAIL %s", reason);
  endtask

  task automatic stop_on_failure();
    if (failures != 0)
      $fatal(1, "CUT FAIL, %0d %s", failures, failures == 1 ? "reason" : "reasons");
  endtask

  // RESPONSE MONITOR
  // cfg_out_ready stays high, so every response byte is taken in the cycle it is offered.
  logic [7:0] response_bytes [$];
  realtime response_times [$];
  int mgmt_cycles = 0;

  always @(posedge clk_mgmt) begin
    mgmt_cycles++;
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      response_bytes.push_back(cfg_out_data);
      response_times.push_back($realtime);
    end
  end

  // PACKETS
  task automatic send(input logic [7:0] value, output realtime taken);
    int waited = 0;
    cfg_in_data <= value;
    cfg_in_valid <= 1'b1;
    do begin
      @(posedge clk_mgmt);
      waited++;
      if (waited > WAIT_LIMIT_CYCLES) begin
        fail($sformatf("byte %h not taken in %0d management cycles", value, WAIT_LIMIT_CYCLES));
        stop_on_failure();
      end
    end while (cfg_in_ready !== 1'b1);
    taken = $realtime;
    #1;
    cfg_in_valid <= 1'b0;
  endtask

  task automatic receive(input logic [7:0] address, input string context_text,
                         output logic [3:0] status, output logic [15:0] data,
                         output realtime first_byte);
    logic [7:0] response [4];
    int waited = 0;
    while (response_bytes.size() < 4) begin
      @(posedge clk_mgmt);
      #0.5;
      waited++;
      if (waited > WAIT_LIMIT_CYCLES) begin
        fail($sformatf("no response to the read of %h%s after %0d management cycles",
                       address, context_text, WAIT_LIMIT_CYCLES));
        stop_on_failure();
      end
    end
    first_byte = response_times[0];
    for (int index = 0; index < 4; index++) begin
      response[index] = response_bytes.pop_front();
      void'(response_times.pop_front());
    end
    if (response[0][7:4] != 4'hA || response[1] != address)
      fail($sformatf("response %h %h %h %h to the read of %h%s is not framed", response[0],
                     response[1], response[2], response[3], address, context_text));
    status = response[0][3:0];
    data = {response[2], response[3]};
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    realtime taken;
    send(8'h13, taken);
    send(address, taken);
    send(value[15:8], taken);
    send(value[7:0], taken);
  endtask

  task automatic read_register(input logic [7:0] address, input string context_text,
                              output logic [3:0] status, output logic [15:0] data);
    realtime taken;
    realtime first_byte;
    send(8'h21, taken);
    send(address, taken);
    receive(address, context_text, status, data, first_byte);
  endtask

  // A STATUS read can be taken before the reload that a symbol reset asks for, so the
  // register is read until it shows configured and out of reset.
  task automatic wait_configured(input string context_text);
    logic [3:0] status;
    logic [15:0] data;
    for (int reads = 0; reads < CONFIGURED_LIMIT_READS; reads++) begin
      read_register(STATUS_ADDRESS, context_text, status, data);
      if (status == 4'd0 && data[0] && !data[1])
        return;
    end
    fail($sformatf("STATUS never showed configured%s, last %h", context_text, data));
    stop_on_failure();
  endtask

  // SYMBOL RESET PULSE
  task automatic pulse_at(input realtime when);
    #(when - $realtime);
    rst_sym_n = 1'b0;
    #(PULSE_NS);
    rst_sym_n = 1'b1;
  endtask

  // CUT READ
  // The address byte is taken one management cycle after the header, because the
  // endpoint waits for it with cfg_in_ready high. The pulse is placed relative to that
  // edge, so offsets down to almost minus one management cycle can be given.
  task automatic cut_read(input real offset_ns, output logic [3:0] status, output logic [15:0] data);
    realtime header_taken;
    realtime address_taken;
    realtime last_edge;
    realtime first_byte;
    string context_text;

    context_text = $sformatf(" cut at %.2f ns", offset_ns);
    send(8'h21, header_taken);
    last_edge = header_taken + MGMT_PERIOD_NS;
    fork
      pulse_at(last_edge + offset_ns);
    join_none
    send(LIVE_ADDRESS, address_taken);
    if (address_taken != last_edge)
      fail($sformatf("address byte of the read%s taken at %.2f ns, not at %.2f ns", context_text,
                     address_taken, last_edge));
    stop_on_failure();
    receive(LIVE_ADDRESS, context_text, status, data, first_byte);
    wait fork;
    repeat (4) @(posedge clk_mgmt);
    #1;
  endtask

  // ANSWERS
  // Answers are counted by status and data, with the first and last offset of each.
  typedef struct {
    int count;
    real first_ns;
    real last_ns;
  } tally_t;

  tally_t answers [logic [19:0]];

  task automatic count_answer(input logic [3:0] status, input logic [15:0] data, input real offset_ns);
    logic [19:0] key = {status, data};
    if (!answers.exists(key)) begin
      answers[key].count = 0;
      answers[key].first_ns = offset_ns;
    end
    answers[key].count++;
    answers[key].last_ns = offset_ns;
  endtask

  function automatic string answer_text(input logic [19:0] key);
    return $sformatf("status %0d value 0x%h", key[19:16], key[15:0]);
  endfunction

  // SEQUENCE
  initial begin
    logic [3:0] status;
    logic [15:0] data;
    logic [15:0] live_value;
    realtime header_taken;
    realtime address_taken;
    realtime first_byte;
    real response_start_ns;
    real last_offset_ns;
    real offset_ns;
    logic [19:0] allowed_value;
    logic [19:0] allowed_error;
    int offsets;

    // Reset both domains
    #2;
    rst_sym_n = 1'b0;
    rst_mgmt_n = 1'b0;
    repeat (4) @(posedge clk_mgmt);
    #7;
    rst_sym_n = 1'b1;
    repeat (3) @(posedge clk_mgmt);
    #5;
    rst_mgmt_n = 1'b1;
    wait_configured(" after reset");

    // Seed the tap and make it live
    write_register(SEED_ADDRESS, SEED);
    write_register(CTRL_ADDRESS, CTRL_RELOAD);
    wait_configured(" after the seed reload");

    // Live value, and where the response starts
    send(8'h21, header_taken);
    send(LIVE_ADDRESS, address_taken);
    receive(LIVE_ADDRESS, " with no reset", status, data, first_byte);
    if (status != 4'd0 || data != SEED)
      fail($sformatf("live tap reads status %0d value 0x%h with no reset, seed 0x%h", status, data, SEED));
    stop_on_failure();
    live_value = data;
    response_start_ns = first_byte - address_taken;
    last_offset_ns = response_start_ns + MGMT_PERIOD_NS;
    $display("CUT live value 0x%h, response starts %.2f ns after the address byte", live_value,
             response_start_ns);

    // Sweep the pulse across the handshake
    // Idle cycles before each read rotate the symbol clock's phase at the address edge
    // through its three values.
    allowed_value = {4'd0, live_value};
    allowed_error = {4'd1, 16'h0000};
    offsets = 0;
    for (int index = 0; FIRST_OFFSET_NS + index * STEP_NS <= last_offset_ns; index++) begin
      offset_ns = FIRST_OFFSET_NS + index * STEP_NS;
      repeat (index % 3) @(posedge clk_mgmt);
      #1;
      cut_read(offset_ns, status, data);
      count_answer(status, data, offset_ns);
      offsets++;

      wait_configured($sformatf(" after the cut at %.2f ns", offset_ns));
      read_register(LIVE_ADDRESS, $sformatf(" after the reload at %.2f ns", offset_ns), status, data);
      if (status != 4'd0 || data != live_value)
        fail($sformatf("live tap reads status %0d value 0x%h after the reload that followed the cut at %.2f ns",
                       status, data, offset_ns));
      stop_on_failure();
    end

    // Summary
    foreach (answers[key])
      $display("CUT %s: %0d offsets, %.2f to %.2f ns", answer_text(key), answers[key].count,
               answers[key].first_ns, answers[key].last_ns);
    foreach (answers[key])
      if (key != allowed_value && key != allowed_error)
        fail($sformatf("%s is not allowed (%0d offsets, %.2f to %.2f ns)", answer_text(key),
                       answers[key].count, answers[key].first_ns, answers[key].last_ns));
    if (!answers.exists(allowed_value))
      fail($sformatf("%s never seen", answer_text(allowed_value)));
    if (!answers.exists(allowed_error))
      fail($sformatf("%s never seen", answer_text(allowed_error)));
    stop_on_failure();
    $display("CUT PASS %0d offsets from %.2f to %.2f ns in steps of %.2f ns, %0d management cycles",
             offsets, FIRST_OFFSET_NS, offset_ns, STEP_NS, mgmt_cycles);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (mgmt_cycles >= LIMIT_CYCLES);
    fail($sformatf("watchdog at %0d management cycles", mgmt_cycles));
    stop_on_failure();
  end

endmodule
