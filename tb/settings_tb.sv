`timescale 1ns/1ps
module settings_tb;

  localparam string CASE_FOLDER = "tests/cases/workload/";
  localparam logic [7:0] CTRL_ADDRESS = 8'h00;
  localparam logic [7:0] STEP_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_ADDRESS = 8'hF0;
  localparam logic [7:0] LIVE_FFE_ADDRESS = 8'h90;   // pair A, tap 0
  localparam logic [7:0] LIVE_POST_ADDRESS = 8'hD0;  // pair A
  localparam int SEGMENT = 32;

  // A step of 12 makes every update 16 times its sum, so a live value can only move by a
  // multiple of 16. The case's own steps are finer and move the values by any amount.
  localparam int FFE_STEP_WRITTEN = 12;
  localparam int POST_STEP_WRITTEN = 12;
  localparam logic [15:0] STEP_WRITTEN = {8'h00, 4'(POST_STEP_WRITTEN), 4'(FFE_STEP_WRITTEN)};

  // Symbols at full rate, so sample and symbol numbers are the same. The first LMS update is
  // ready about 170 symbols after the first sample, and the whole sequence fits in the case.
  localparam int FIRST_READ_SAMPLE = 192;
  localparam int ADAPT_GAP_SEGMENTS = 2;
  localparam int SETTLE_SEGMENTS = 2;
  localparam int FROZEN_GAP_SEGMENTS = 3;
  localparam int RESUME_SEGMENTS = 2;

  localparam int WAIT_LIMIT_CYCLES = 1000;
  localparam int CONFIGURED_LIMIT_READS = 50;
  localparam int LIMIT_CYCLES = 40000;

  // CLOCKS AND RESETS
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
  logic [7:0] adc_a_data = '0;
  logic [7:0] adc_b_data = '0;
  logic [7:0] adc_c_data = '0;
  logic [7:0] adc_d_data = '0;
  logic adc_strobe = 1'b0;
  logic [9:0] corr_a_data = '0;
  logic [9:0] corr_b_data = '0;
  logic [9:0] corr_c_data = '0;
  logic [9:0] corr_d_data = '0;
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
    .adc_a_data    (adc_a_data),
    .adc_b_data    (adc_b_data),
    .adc_c_data    (adc_c_data),
    .adc_d_data    (adc_d_data),
    .adc_strobe    (adc_strobe),
    .corr_a_data   (corr_a_data),
    .corr_b_data   (corr_b_data),
    .corr_c_data   (corr_c_data),
    .corr_d_data   (corr_d_data),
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
  task automatic fail(input string reason);
    $display("SETTINGS FAIL %s", reason);
    $fatal(1);
  endtask

  // CASE FILES
  logic [23:0] config_words [$];
  logic [71:0] stimulus_words [$];

  task automatic load_words(input string path, output logic [71:0] words [$]);
    int fd;
    logic [71:0] value;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open the case file (%s)", path));
    while ($fscanf(fd, "%h", value) == 1)
      words.push_back(value);
    $fclose(fd);
    if (words.size() == 0)
      fail($sformatf("case file is empty (%s)", path));
  endtask

  // SYMBOL STREAM
  // Samples follow one another in every cycle. The stimulus wraps if the sequence outlasts it,
  // which only costs the LMS a few wrong decisions at the seam.
  bit streaming = 1'b0;
  int samples = 0;                       // samples strobed so far
  int sym_cycles = 0;

  always @(posedge clk_sym)
    sym_cycles++;

  initial begin
    wait (streaming);
    while (streaming) begin
      @(posedge clk_sym);
      #1;
      {corr_d_data, corr_c_data, corr_b_data, corr_a_data,
       adc_d_data, adc_c_data, adc_b_data, adc_a_data} = stimulus_words[samples % stimulus_words.size()];
      adc_strobe = 1'b1;
      samples++;
    end
    @(posedge clk_sym);
    #1;
    adc_strobe = 1'b0;
  end

  task automatic wait_samples(input int count);
    wait (samples >= count);
  endtask

  // TENTATIVE STROBE MONITOR
  // At full rate td_strobe must be high in every cycle from the first symbol on. A gap means that
  // configured fell and the datapath restarted, as a reload would do.
  int td_count = 0;
  int td_last_cycle = -1;
  int td_gaps = 0;

  always @(posedge clk_sym) begin
    if (td_strobe === 1'b1) begin
      if (td_last_cycle >= 0 && sym_cycles != td_last_cycle + 1)
        td_gaps++;
      td_last_cycle = sym_cycles;
      td_count++;
    end
  end

  // RESPONSE MONITOR
  logic [7:0] response_bytes [$];
  int mgmt_cycles = 0;

  always @(posedge clk_mgmt) begin
    mgmt_cycles++;
    if (cfg_out_valid === 1'b1 && cfg_out_ready)
      response_bytes.push_back(cfg_out_data);
  end

  // PACKETS
  task automatic send(input logic [7:0] value);
    int waited = 0;
    cfg_in_data <= value;
    cfg_in_valid <= 1'b1;
    do begin
      @(posedge clk_mgmt);
      waited++;
      if (waited > WAIT_LIMIT_CYCLES)
        fail($sformatf("byte not taken (%h, %0d management cycles)", value, WAIT_LIMIT_CYCLES));
    end while (cfg_in_ready !== 1'b1);
    #1;
    cfg_in_valid <= 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    send(8'h13);
    send(address);
    send(value[15:8]);
    send(value[7:0]);
  endtask

  // The header of a read is taken only once the endpoint has finished the packet before it, so a
  // read right after a write also marks the end of that write's transfer.
  task automatic read_register(input logic [7:0] address, output logic [3:0] status,
                               output logic [15:0] data, output int header_sample);
    logic [7:0] response [4];
    int waited = 0;
    send(8'h21);
    header_sample = samples;
    send(address);
    while (response_bytes.size() < 4) begin
      @(posedge clk_mgmt);
      #0.5;
      waited++;
      if (waited > WAIT_LIMIT_CYCLES)
        fail($sformatf("no response to a read (%h, %0d management cycles)", address, WAIT_LIMIT_CYCLES));
    end
    for (int index = 0; index < 4; index++)
      response[index] = response_bytes.pop_front();
    if (response[0][7:4] != 4'hA || response[1] != address)
      fail($sformatf("response is not framed (read of %h: %h %h %h %h)", address, response[0], response[1],
                     response[2], response[3]));
    status = response[0][3:0];
    data = {response[2], response[3]};
  endtask

  task automatic read_status(output logic [15:0] data);
    logic [3:0] status;
    int header_sample;
    read_register(STATUS_ADDRESS, status, data, header_sample);
    if (status != 4'd0)
      fail($sformatf("STATUS read answered an error (status %0d)", status));
  endtask

  task automatic wait_configured(input string context_text, output logic [15:0] data);
    for (int reads = 0; reads < CONFIGURED_LIMIT_READS; reads++) begin
      read_status(data);
      if (data[0] && !data[1])
        return;
    end
    fail($sformatf("STATUS never showed configured (%s, last %h)", context_text, data));
  endtask

  // LIVE TAPS
  // One snapshot is every live FFE tap of pair A and its postcursor, read one after another.
  int taps = 0;
  logic [15:0] live_value [$];
  int snapshot_first;
  int snapshot_last;

  function automatic logic [7:0] live_address(input int index);
    return index < taps ? LIVE_FFE_ADDRESS + 8'(index) : LIVE_POST_ADDRESS;
  endfunction

  function automatic string live_name(input int index);
    return index < taps ? $sformatf("c%0d", index) : "p";
  endfunction

  task automatic read_live(output logic [15:0] values [$]);
    logic [3:0] status;
    logic [15:0] data;
    int header_sample;
    values.delete();
    snapshot_first = samples;
    for (int index = 0; index <= taps; index++) begin
      read_register(live_address(index), status, data, header_sample);
      if (status != 4'd0 || $isunknown(data))
        fail($sformatf("live read answered an error (%h, status %0d, %h)", live_address(index), status, data));
      values.push_back(data);
    end
    snapshot_last = samples;
  endtask

  function automatic string snapshot_text(input logic [15:0] values [$]);
    string text = "";
    foreach (values[index])
      text = {text, $sformatf(" %s=%h", live_name(index), values[index])};
    return text;
  endfunction

  function automatic int changed_count(input logic [15:0] earlier [$], input logic [15:0] later [$]);
    int count = 0;
    foreach (earlier[index])
      if (later[index] !== earlier[index])
        count++;
    return count;
  endfunction

  function automatic string change_text(input logic [15:0] earlier [$], input logic [15:0] later [$]);
    string text = "";
    foreach (earlier[index])
      if (later[index] !== earlier[index])
        text = {text, text == "" ? "" : ", ", $sformatf("%s %h to %h", live_name(index), earlier[index], later[index])};
    return text;
  endfunction

  // Lists the live values whose move does not fit an update made with the written step. Every
  // such update moves a value by a multiple of 1 << (step - 8) unless it saturates.
  function automatic string step_misses(input logic [15:0] earlier [$], input logic [15:0] later [$]);
    string text = "";
    int grain;
    int delta;
    int moved_taps = 0;
    foreach (earlier[index]) begin
      grain = 1 << ((index < taps ? FFE_STEP_WRITTEN : POST_STEP_WRITTEN) - 8);
      delta = int'($signed(later[index])) - int'($signed(earlier[index]));
      if (index < taps && delta != 0)
        moved_taps++;
      if (delta % grain != 0)
        text = {text, text == "" ? "" : ", ", $sformatf("%s moved by %0d", live_name(index), delta)};
    end
    if (moved_taps == 0)
      text = {text, text == "" ? "" : ", ", "no FFE tap moved"};
    if (later[taps] === earlier[taps])
      text = {text, text == "" ? "" : ", ", "p did not move"};
    return text;
  endfunction

  // SEQUENCE
  initial begin
    logic [71:0] words [$];
    logic [15:0] status_value;
    logic [15:0] control;
    logic [15:0] control_read;
    logic [15:0] case_step;
    logic [15:0] step_read;
    logic [3:0] status;
    logic [15:0] adapting [$];
    logic [15:0] adapted [$];
    logic [15:0] frozen_first [$];
    logic [15:0] frozen_last [$];
    logic [15:0] stepped [$];
    string misses;
    int transfer_sample;
    int resume_sample;
    int previous_first;
    int segments;

    // Case
    load_words({CASE_FOLDER, "config.hex"}, words);
    foreach (words[index])
      config_words.push_back(words[index][23:0]);
    load_words({CASE_FOLDER, "stimulus.hex"}, stimulus_words);
    control = 16'h0000;
    foreach (config_words[index])
      if (config_words[index][23:16] == CTRL_ADDRESS)
        control = config_words[index][15:0];
    if (control[1:0] == 2'b00 || control[2])
      fail($sformatf("case does not adapt (CTRL %h)", control));
    control = control & 16'h0003;
    case_step = 16'h0000;
    foreach (config_words[index])
      if (config_words[index][23:16] == STEP_ADDRESS)
        case_step = config_words[index][15:0];
    if (case_step[3:0] >= FFE_STEP_WRITTEN || case_step[7:4] >= POST_STEP_WRITTEN)
      fail($sformatf("case step is as coarse as the one written (STEP %h)", case_step));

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
    wait_configured("after reset", status_value);
    taps = int'(status_value[15:8]);
    $display("SETTINGS configured after reset, FFE_TAPS %0d", taps);

    // Configure the case
    foreach (config_words[index])
      write_register(config_words[index][23:16], config_words[index][15:0]);
    wait_configured("after the case reload", status_value);
    $display("SETTINGS workload configured, %0d writes, CTRL %h, %0d stimulus samples", config_words.size(),
             control, stimulus_words.size());

    // Adaptation
    streaming = 1'b1;
    wait_samples(FIRST_READ_SAMPLE);
    read_live(adapting);
    $display("SETTINGS taps before freeze, samples %0d to %0d:%s", snapshot_first, snapshot_last,
             snapshot_text(adapting));
    previous_first = snapshot_first;
    wait_samples(snapshot_last + ADAPT_GAP_SEGMENTS * SEGMENT);
    read_live(adapted);
    segments = (snapshot_first - previous_first) / SEGMENT;
    $display("SETTINGS taps adapting, samples %0d to %0d:%s", snapshot_first, snapshot_last,
             snapshot_text(adapted));
    if (changed_count(adapting, adapted) == 0)
      fail($sformatf("live taps of pair A did not adapt (%0d segments between the reads)", segments));
    $display("SETTINGS adapting over %0d segments: %0d of %0d changed", segments,
             changed_count(adapting, adapted), adapted.size());

    // Freeze
    write_register(CTRL_ADDRESS, control | 16'h0004);
    read_register(CTRL_ADDRESS, status, control_read, transfer_sample);
    if (status != 4'd0 || control_read != (control | 16'h0004))
      fail($sformatf("CTRL reads back wrong after the freeze write (status %0d, %h)", status, control_read));
    $display("SETTINGS freeze written, CTRL %h, transfer done by sample %0d", control_read, transfer_sample);
    wait_samples(transfer_sample + SETTLE_SEGMENTS * SEGMENT);
    read_live(frozen_first);
    $display("SETTINGS taps frozen, samples %0d to %0d:%s", snapshot_first, snapshot_last,
             snapshot_text(frozen_first));
    previous_first = snapshot_first;
    wait_samples(snapshot_last + FROZEN_GAP_SEGMENTS * SEGMENT);
    read_live(frozen_last);
    segments = (snapshot_first - previous_first) / SEGMENT;
    $display("SETTINGS taps still frozen, samples %0d to %0d:%s", snapshot_first, snapshot_last,
             snapshot_text(frozen_last));
    if (changed_count(frozen_first, frozen_last) != 0)
      fail($sformatf("live taps of pair A changed while frozen (%s)", change_text(frozen_first, frozen_last)));
    $display("SETTINGS frozen over %0d segments: equal", segments);

    // Step written while frozen
    // No update is made while frozen, so the first one after the resume is the next update after
    // the STEP write, and it starts from the values in frozen_last.
    write_register(STEP_ADDRESS, STEP_WRITTEN);
    read_register(STEP_ADDRESS, status, step_read, transfer_sample);
    if (status != 4'd0 || step_read != STEP_WRITTEN)
      fail($sformatf("STEP reads back wrong after the write (status %0d, %h)", status, step_read));
    $display("SETTINGS STEP %h written over the case's %h, transfer done by sample %0d", step_read, case_step,
             transfer_sample);

    // Resume
    write_register(CTRL_ADDRESS, control);
    read_register(CTRL_ADDRESS, status, control_read, transfer_sample);
    if (status != 4'd0 || control_read != control)
      fail($sformatf("CTRL reads back wrong after the resume write (status %0d, %h)", status, control_read));
    $display("SETTINGS freeze cleared, CTRL %h, transfer done by sample %0d", control_read, transfer_sample);
    resume_sample = transfer_sample;
    wait_samples(transfer_sample + RESUME_SEGMENTS * SEGMENT);

    // Freeze again
    // The written step lets the taps run away within a few segments, so pair A is frozen again
    // after a few updates and every value is read over the same ones.
    write_register(CTRL_ADDRESS, control | 16'h0004);
    read_register(CTRL_ADDRESS, status, control_read, transfer_sample);
    if (status != 4'd0 || control_read != (control | 16'h0004))
      fail($sformatf("CTRL reads back wrong after the second freeze write (status %0d, %h)", status, control_read));
    segments = (transfer_sample - resume_sample) / SEGMENT;
    $display("SETTINGS frozen again, CTRL %h, transfer done by sample %0d, about %0d segments after the resume",
             control_read, transfer_sample, segments);
    wait_samples(transfer_sample + SETTLE_SEGMENTS * SEGMENT);
    read_live(stepped);
    $display("SETTINGS taps after the updates with the written step, samples %0d to %0d:%s", snapshot_first,
             snapshot_last, snapshot_text(stepped));
    if (changed_count(frozen_last, stepped) == 0)
      fail($sformatf("live taps of pair A did not adapt after the freeze was cleared (about %0d segments)", segments));
    $display("SETTINGS resumed: %0d of %0d changed (%s)", changed_count(frozen_last, stepped), stepped.size(),
             change_text(frozen_last, stepped));

    // Step followed
    misses = step_misses(frozen_last, stepped);
    if (misses != "")
      fail($sformatf("live taps of pair A did not follow the STEP written in traffic (%s)", misses));
    $display("SETTINGS step followed: every move a multiple of %0d for FFE_STEP %0d and %0d for POST_STEP %0d",
             1 << (FFE_STEP_WRITTEN - 8), FFE_STEP_WRITTEN, 1 << (POST_STEP_WRITTEN - 8), POST_STEP_WRITTEN);

    // Datapath never restarted
    streaming = 1'b0;
    repeat (20) @(posedge clk_sym);
    wait_configured("at the end", status_value);
    if (td_gaps != 0 || td_count != samples)
      fail($sformatf("datapath restarted while streaming (%0d td strobes for %0d samples, %0d gaps)", td_count,
                     samples, td_gaps));
    $display("SETTINGS PASS %0d samples%s, %0d td strobes without a gap, %0d symbol cycles", samples,
             samples > stimulus_words.size() ? " (stimulus wrapped)" : "", td_count, sym_cycles);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (sym_cycles >= LIMIT_CYCLES);
    fail($sformatf("watchdog (%0d symbol cycles)", sym_cycles));
  end

endmodule
