diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,8 +5,9 @@
 drives ``clk_sym`` at ``+period_ns`` (7.5 ns by default) and ``clk_mgmt`` at
 40 ns with a 3.1 ns offset, so the two clocks never share an edge. Scan
 inputs and ``test_mode`` are held at 0. Every run starts from the repository
-root, reads its cases from ``tests/cases/``, and ends with ``BENCH PASS`` or
-``BENCH FAIL`` as its last line. The bench was written from the interface
+root, reads its cases from ``build/eco/src/tests/cases/``, which the
+release 1.2 model writes there, and ends with ``BENCH PASS`` or ``BENCH FAIL``
+as its last line. The bench was written from the interface
 specification and the case format alone.
 
 How it checks
@@ -142,6 +143,69 @@
        sample from before the reload; then the case compares exactly
      - R6, R7
 
+Signal quality
+--------------
+
+Release 1.2 adds ``SQ`` at ``0xD4`` to ``0xD7``. The cases carry it in
+``live.hex``, read after every case like the live taps, and in
+``quality.hex``, one line for each window that the case completes. The
+``fixed`` case runs at quarter rate with adaptation off and ends 64
+decisions into its second window. The ``loud`` case clips the ADC and jams
+the correction lane over one window, for ``SQ`` of 3,235 to 4,360; the
+other cases give 6 to 20. No case reaches bits 13 to 15 of ``SQ`` or bits
+19 to 21 of the sum, which need final errors near 48 on most decisions of
+a window. The checks go into the existing runs, so the run list is the
+release's.
+
+A read of ``SQ`` in traffic is judged against the cycles in which the
+symbol domain can have taken it: after the edge that took the address byte
+and before the edge that took the first response byte. The bench records
+the ``dec_strobe`` cycle ``c`` of every window's last decision, and the
+answer must be ``SQ`` as it stood in some cycle of that span, where the new
+value holds from ``c + 5``.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 80
+
+   * - run
+     - added checks
+   * - ``+test=workload``
+     - ``SQ`` after two windows at full rate, then 0 after a reload
+   * - ``+test=half``
+     - ``SQ`` after one window at half rate; writes to ``0xD4`` to ``0xD7``
+       set ``STATUS`` bit 3 and change no register, live tap or ``SQ``
+   * - ``+test=quarter``
+     - ``SQ`` of the quarter case (no window, so 0), then the ``fixed``
+       case with ``SQ`` read back to back throughout
+   * - ``+test=config``
+     - ``SQ`` reads 0 after reset, writes to it set bit 3, ``0xD8`` is the
+       first unmapped address; then one read of ``SQ`` for each of 13
+       restarts, its address byte from 30 cycles before to 6 after the end of
+       the first window of the workload case, each answer the old or the new
+       value within the bounds above, and no old answer after a new one
+   * - ``+test=sym_pulse``
+     - ``rst_sym_n`` alone with the first window done and the second part
+       way: status 1 during the reset, 0 after the reload, and the first
+       window after the restart equal to the model's
+   * - ``+test=sym_inflight``
+     - ``SQ`` during a symbol reset answers status 1
+   * - ``+test=first_cycle``
+     - a read of ``SQ`` as ``rst_mgmt_n`` ends waits for the reload and
+       answers 0, and one as ``rst_sym_n`` ends answers status 1
+   * - ``+test=seed_reload``
+     - the ``fixed`` case with freeze set gives the same ``SQ``; a reload
+       part way into the second window clears it, and the case streamed
+       again gives the same value
+   * - ``+test=wrap``
+     - the ``loud`` case (clipping ADC, jammed correction) over one window:
+       ``SQ`` of 3,235 to 4,360, so that ``SQ`` carries up to bit 12 and
+       the sum up to bit 18
+   * - ``+test=mgmt_restart``
+     - ``rst_mgmt_n`` alone in mid-window: ``SQ`` reads 0 after the reload
+       of reset values, and the first window after the case is written
+       again equals the model's
+
 Readings of the specification
 -----------------------------
 
@@ -202,3 +266,8 @@
 - After a management reset the datapath restarts on reset values, for which
   no case exists; the bench checks the timing rules there, then writes the
   case again and compares it exactly.
+- The cycle in which the symbol domain takes a live read is not seen at the
+  ports, so a read of ``SQ`` across a window end is held only to the span
+  from its address byte to its response. The sweep shows the switch from
+  the old value to the new in order, but cannot show that it falls exactly
+  between ``c + 4`` and ``c + 5``.
diff -ruN a/tb/rxdsp_tb.sv b/tb/rxdsp_tb.sv
--- a/tb/rxdsp_tb.sv
+++ b/tb/rxdsp_tb.sv
@@ -91,6 +91,8 @@
   localparam int DECODE_LAG = 128;       // symbols between a survivor write and its decoded output
   localparam int RING = 4096;
   localparam int MAX_ERRORS = 20;
+  localparam int QUALITY_WINDOW = 1024;  // final decisions in one SQ window
+  localparam int QUALITY_DELAY = 5;      // window's last dec_strobe to the new SQ
 
   string test_name = "workload";
   string case_name = "";
@@ -158,6 +160,7 @@
   logic [7:0] decoded_q [$];
   logic [7:0] transmitted_q [$];
   logic [23:0] live_q [$];
+  logic [63:0] quality_q [$];            // SQ of pairs D to A after each window of the case
   logic [71:0] words [$];
   int case_rate = 0;
   int stride = 1;
@@ -181,9 +184,13 @@
     $fclose(fd);
   endtask
 
+  // The signal-quality cases are generated into the build folder of the ECO copy.
+  string case_root = "build/eco/src/tests/cases/";
+
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    int quality_lines;
+    folder = {case_root, name, "/"};
     load_words({folder, "meta.hex"});
     if (words.size() < 8) begin
       fail($sformatf("%smeta.hex holds %0d words, 8 expected", folder, words.size()));
@@ -209,6 +216,9 @@
     load_words({folder, "live.hex"});
     live_q.delete();
     foreach (words[n]) live_q.push_back(words[n][23:0]);
+    load_words({folder, "quality.hex"});
+    quality_q.delete();
+    foreach (words[n]) quality_q.push_back(words[n][63:0]);
 
     if (stimulus_q.size() != meta[0] || tentative_q.size() != meta[0] || transmitted_q.size() != meta[0])
       fail($sformatf("case %s: %0d symbols in meta, %0d stimulus, %0d tentative, %0d transmitted lines",
@@ -216,6 +226,14 @@
     if (config_q.size() != meta[3] || decoded_q.size() != meta[4] || live_q.size() != meta[6])
       fail($sformatf("case %s: line counts differ from meta (config %0d/%0d, decoded %0d/%0d, live %0d/%0d)",
                      name, config_q.size(), meta[3], decoded_q.size(), meta[4], live_q.size(), meta[6]));
+    if (quality_q.size() != meta[4] / QUALITY_WINDOW)
+      fail($sformatf("case %s: %0d lines in quality.hex, %0d windows expected", name, quality_q.size(), meta[4] / QUALITY_WINDOW));
+    quality_lines = 0;
+    foreach (live_q[n])
+      if (is_quality(live_q[n][23:16]))
+        quality_lines++;
+    if (quality_lines != 4)
+      fail($sformatf("case %s: live.hex holds %0d SQ lines, 4 expected", name, quality_lines));
     if (stimulus_q.size() == 0) begin
       fail($sformatf("case %s has no symbols", name));
       finish_run();
@@ -286,6 +304,8 @@
   longint restart_index = -1;
   int td_after_restart = 0;
   int dec_after_restart = 0;
+  longint window_end [$];                // dec_strobe cycle of the last decision of each window
+  realtime window_end_ns [$];
 
   initial begin
     for (int n = 0; n < RING; n++) begin
@@ -363,6 +383,10 @@
         dec_first = c;
       dec_last = c;
       dec_window_count++;
+      if ((i + 1) % QUALITY_WINDOW == 0) begin
+        window_end.push_back(c);
+        window_end_ns.push_back($realtime);
+      end
       if (dec_stopped)
         fail($sformatf("dec_strobe for symbol %0d after the decoded stream had stopped", i));
       if (s >= sample_cycle.size()) begin
@@ -484,6 +508,8 @@
     replay = past_case;
     stop_cycle = -1;
     restart_cycle = -1;
+    window_end.delete();
+    window_end_ns.delete();
     mode = next;
   endtask
 
@@ -491,10 +517,13 @@
 
   logic [7:0] packet [$];
   longint taken_cycle [$];               // management cycle of each byte taken by the last send
+  longint taken_sym [$];                 // symbol cycle at the edge that took each byte
+  realtime taken_ns [$];
   bit send_aborted = 1'b0;
   int first_wait = 0;                    // cycles the first byte of the last send waited
   logic [7:0] response_q [$];
   longint response_cycle = -1;           // management cycle of the last response byte taken
+  longint response_sym = -1;             // symbol cycle at the edge that took a response's first byte
   bit cfg_judged = 1'b0;
   bit out_held = 1'b0;
   logic [7:0] out_held_data = '0;
@@ -509,6 +538,8 @@
       if (out_held && (cfg_out_valid !== 1'b1 || cfg_out_data !== out_held_data))
         fail($sformatf("response byte %02h was not held under back-pressure (valid %b, data %02h)", out_held_data, cfg_out_valid, cfg_out_data));
       if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
+        if (response_q.size() % 4 == 0)
+          response_sym = sym_cycle;
         response_q.push_back(cfg_out_data);
         response_cycle = mgmt_cycle;
       end else if (cfg_out_valid !== 1'b0 && cfg_out_valid !== 1'b1)
@@ -522,7 +553,11 @@
   // controller shares rst_mgmt_n, so a management reset drops the rest of the bytes.
   task automatic send_packet(input int patience = 5000);
     int waited;
+    longint edge_sym;
+    realtime edge_ns;
     taken_cycle.delete();
+    taken_sym.delete();
+    taken_ns.delete();
     send_aborted = 1'b0;
     first_wait = 0;
     foreach (packet[n]) begin
@@ -531,6 +566,8 @@
       waited = 0;
       forever begin
         @(posedge clk_mgmt);
+        edge_sym = sym_cycle;
+        edge_ns = $realtime;
         if (rst_mgmt_n !== 1'b1) begin
           send_aborted = 1'b1;
           break;
@@ -549,6 +586,8 @@
       if (n == 0)
         first_wait = waited;
       taken_cycle.push_back(mgmt_cycle);
+      taken_sym.push_back(edge_sym);
+      taken_ns.push_back(edge_ns);
     end
     cfg_in_valid = 1'b0;
     packet.delete();
@@ -634,6 +673,10 @@
     return ((address >= 8'h90) && (address < 8'hd0) && (int'(address[3:0]) < taps)) || ((address >= 8'hd0) && (address < 8'hd4));
   endfunction
 
+  function automatic bit is_quality(input logic [7:0] address);
+    return (address >= 8'hd4) && (address < 8'hd8);
+  endfunction
+
   function automatic bit is_writable(input logic [7:0] address);
     return (address <= 8'h03) || is_ffe_seed(address) || is_post_seed(address);
   endfunction
@@ -751,7 +794,10 @@
 
   task automatic check_live_case();
     foreach (live_q[n])
-      expect_reg(live_q[n][23:16], 4'd0, live_q[n][15:0], {"live register of ", case_name});
+      if (is_quality(live_q[n][23:16]))
+        expect_quality(int'(live_q[n][17:16]), live_q[n][15:0], {"after case ", case_name});
+      else
+        expect_reg(live_q[n][23:16], 4'd0, live_q[n][15:0], {"live register of ", case_name});
   endtask
 
   task automatic drain();
@@ -767,10 +813,14 @@
       fail($sformatf("case %s: %0d dec strobes, %0d expected", case_name, dec_count, decoded_q.size()));
   endtask
 
-  task automatic stream_case();
+  task automatic stream_case(input bit watched = 1'b0);
     new_epoch(CHECK);
-    stream_samples(0, stimulus_q.size());
-    stream_stop();
+    if (watched)
+      stream_watched(0, stimulus_q.size());
+    else begin
+      stream_samples(0, stimulus_q.size());
+      stream_stop();
+    end
     drain();
     check_counts();
     set_mode(QUIET);
@@ -791,6 +841,246 @@
     return standard;
   endfunction
 
+  // SIGNAL QUALITY
+
+  function automatic string pair_name(input int pair);
+    return $sformatf("%c", 8'h41 + pair);
+  endfunction
+
+  function automatic logic [15:0] model_quality(input int pair, input int windows);
+    if (windows == 0)
+      return 16'h0000;
+    if (windows > quality_q.size()) begin
+      fail($sformatf("%0d SQ windows completed, case %s holds %0d", windows, case_name, quality_q.size()));
+      return 16'h0000;
+    end
+    return quality_q[windows - 1][16 * pair +: 16];
+  endfunction
+
+  function automatic string from_window_end(input longint cycle);
+    longint offset;
+    offset = cycle - window_end[0];
+    return (offset < 0) ? $sformatf("c-%0d", -offset) : $sformatf("c+%0d", offset);
+  endfunction
+
+  // SQ as held in cycle n of the present epoch
+  function automatic logic [15:0] quality_at(input int pair, input longint n);
+    int windows;
+    windows = 0;
+    foreach (window_end[w])
+      if (window_end[w] + QUALITY_DELAY <= n)
+        windows = w + 1;
+    return model_quality(pair, windows);
+  endfunction
+
+  task automatic expect_quality(input int pair, input logic [15:0] expected, input string what);
+    logic [3:0] status;
+    logic [15:0] value;
+    read_reg(8'(8'hd4 + pair), status, value);
+    if (status !== 4'd0 || value !== expected)
+      fail($sformatf("SQ of pair %s %s: read status %0d data %04h, model %04h", pair_name(pair), what, status, value, expected));
+  endtask
+
+  task automatic expect_quality_all(input int windows, input string what);
+    for (int p = 0; p < 4; p++)
+      expect_quality(p, model_quality(p, windows), what);
+  endtask
+
+  // The symbol domain takes a read after the edge that took its address byte and before the edge that took the
+  // first response byte, so the answer must be SQ as held in some cycle of that span.
+  task automatic check_quality_read(input int pair, input string what);
+    logic [3:0] status;
+    logic [15:0] value;
+    logic [15:0] early;
+    logic [15:0] late;
+    read_reg(8'(8'hd4 + pair), status, value);
+    if (taken_sym.size() < 2) begin
+      fail($sformatf("read of SQ of pair %s %s was cut", pair_name(pair), what));
+      return;
+    end
+    early = quality_at(pair, taken_sym[1]);
+    late = quality_at(pair, response_sym);
+    if (status !== 4'd0 || (value !== early && value !== late))
+      fail($sformatf("SQ of pair %s %s: read status %0d data %04h, model %04h%s", pair_name(pair), what, status, value,
+                     early, (late != early) ? $sformatf(" or %04h", late) : ""));
+  endtask
+
+  // Reads SQ of each pair in turn, back to back, until the stream has ended.
+  task automatic stream_watched(input int first, input int last);
+    bit streaming;
+    int reads;
+    streaming = 1'b1;
+    reads = 0;
+    fork
+      begin
+        stream_samples(first, last);
+        stream_stop();
+        streaming = 1'b0;
+      end
+      while (streaming) begin
+        check_quality_read(reads % 4, {"in traffic of ", case_name});
+        reads++;
+      end
+    join
+    note($sformatf("%0d SQ reads in traffic, across %0d window ends", reads, window_end.size()));
+  endtask
+
+  // Streams the first samples of the case, judged as usual, and waits for their outputs.
+  task automatic stream_prefix(input int samples, input bit watched);
+    new_epoch(CHECK);
+    if (watched)
+      stream_watched(0, samples);
+    else begin
+      stream_samples(0, samples);
+      stream_stop();
+    end
+    repeat (64) sym_step();
+    set_mode(QUIET);
+  endtask
+
+  task automatic reload_case(input string what);
+    write_reg(config_q[config_q.size() - 1][23:16], config_q[config_q.size() - 1][15:0]);
+    wait_configured(what);
+  endtask
+
+  task automatic check_quality_writes(input bit after_case);
+    for (int p = 0; p < 4; p++) begin
+      write_reg(8'(8'hd4 + p), 16'hffff ^ 16'(p));
+      expect_status(8'h09, $sformatf("after a write to SQ of pair %s", pair_name(p)));
+    end
+    check_programmable("after writes to SQ");
+    if (after_case)
+      check_live_case();
+    else
+      expect_quality_all(0, "after writes to it");
+  endtask
+
+  task automatic test_quality_reload();
+    reload_case("reload after the case");
+    expect_quality_all(0, "after a reload");
+  endtask
+
+  // Adaptation off at quarter rate, with SQ read throughout.
+  task automatic test_quality_fixed();
+    reset_both();
+    load_case("fixed");
+    configure_case();
+    stream_case(1'b1);
+  endtask
+
+  // Freeze set on the same case changes no output, since no update is made either way. The case ends part way
+  // into its second window, where a reload must clear the sum.
+  task automatic test_quality_frozen();
+    reset_both();
+    load_case("fixed");
+    foreach (config_q[n])
+      if (config_q[n][23:16] == 8'h00)
+        config_q[n][15:0] = (config_q[n][15:0] & 16'h0008) | 16'h0007;
+    configure_case();
+    stream_case(1'b1);
+    reload_case("reload in mid-window");
+    expect_quality_all(0, "after a reload in mid-window");
+    stream_case(1'b1);
+  endtask
+
+  // A reset of either domain with the first window done and the second part way. Neither the old SQ nor the
+  // partial sum may survive into the first window after the restart.
+  task automatic test_quality_reset(input bit management);
+    reset_both();
+    load_case("workload");
+    configure_case();
+    stream_prefix(DECODE_LAG + QUALITY_WINDOW + 350, 1'b0);
+    expect_quality_all(1, "before a reset in mid-window");
+    if (management) begin
+      mgmt_step();
+      #4.0;
+      mgmt_reset(6);
+      wait_configured("reload after a management reset in mid-window");
+      expect_quality_all(0, "after a management reset in mid-window");
+      configure_case();
+    end else begin
+      sym_step();
+      rst_sym_n = 1'b0;
+      for (int p = 0; p < 4; p++)
+        expect_reg(8'(8'hd4 + p), 4'd1, 16'h0000, "SQ during a symbol reset in mid-window");
+      sym_step();
+      rst_sym_n = 1'b1;
+      wait_configured("reload after a symbol reset in mid-window");
+      expect_quality_all(0, "after a symbol reset in mid-window");
+    end
+    stream_prefix(DECODE_LAG + QUALITY_WINDOW + 8, 1'b1);
+    expect_quality_all(1, "in the first window after a reset");
+  endtask
+
+  // One read of SQ for each restart, its address byte placed from 30 cycles before to 6 after the end of the
+  // first window (cycle c). Every answer must be the old SQ (0) or the new one, the old where the response
+  // started by cycle c + 4 and the new where the address byte was taken from c + 5 on, and no read may answer
+  // the old value after an earlier one answered the new.
+  task automatic test_quality_sweep();
+    int samples;
+    int pair;
+    longint due;
+    logic [3:0] status;
+    logic [15:0] value;
+    logic [15:0] fresh;
+    realtime offset_ns [$];
+    bit answered_new [$];
+    int new_count;
+    reset_both();
+    load_case("workload");
+    configure_case();
+    samples = DECODE_LAG + QUALITY_WINDOW + 8;
+    if (decode_depth < 0)
+      fail("D_DEC not known before the SQ sweep");
+    for (int point = 0; point < 13; point++) begin
+      pair = point % 4;
+      fresh = model_quality(pair, 1);
+      if (point > 0)
+        reload_case("reload between sweep points");
+      fork
+        stream_prefix(samples, 1'b0);
+        begin
+          packet = '{8'h21};
+          send_packet();
+          while (sample_cycle.size() == 0)
+            sym_step();
+          due = sample_cycle[0] + DECODE_LAG + QUALITY_WINDOW - 1 + SURVIVOR_CYCLES + decode_depth;
+          while (sym_cycle < due - 30 + 3 * point)
+            sym_step();
+          packet = '{8'(8'hd4 + pair)};
+          send_packet();
+          collect_response(8'(8'hd4 + pair), status, value);
+        end
+      join
+      if (window_end.size() != 1) begin
+        fail($sformatf("SQ sweep point %0d: %0d window ends seen, 1 expected", point, window_end.size()));
+        continue;
+      end
+      note($sformatf("SQ sweep point %0d: address byte in cycle %s, response from %s, SQ of pair %s %04h", point,
+                     from_window_end(taken_sym[0]), from_window_end(response_sym), pair_name(pair), value));
+      if (status !== 4'd0 || (value !== 16'h0000 && value !== fresh))
+        fail($sformatf("SQ of pair %s across a window end: read status %0d data %04h, neither the old 0000 nor the new %04h",
+                       pair_name(pair), status, value, fresh));
+      else if (value !== quality_at(pair, taken_sym[0]) && value !== quality_at(pair, response_sym))
+        fail($sformatf("SQ of pair %s across a window end: address byte in cycle %s and response from %s answered %04h",
+                       pair_name(pair), from_window_end(taken_sym[0]), from_window_end(response_sym), value));
+      offset_ns.push_back(taken_ns[0] - window_end_ns[0]);
+      answered_new.push_back(value === fresh);
+    end
+
+    new_count = 0;
+    foreach (answered_new[n]) begin
+      new_count += answered_new[n];
+      foreach (answered_new[m])
+        if (answered_new[n] && !answered_new[m] && offset_ns[m] > offset_ns[n])
+          fail($sformatf("SQ across a window end: read %0.1f ns after it answered the new window, read %0.1f ns after it the old",
+                         offset_ns[n], offset_ns[m]));
+    end
+    if (new_count == 0 || new_count == answered_new.size())
+      fail($sformatf("SQ sweep crossed no window end: %0d of %0d reads answered the new window", new_count, answered_new.size()));
+    expect_quality_all(1, "after the sweep");
+  endtask
+
   // TESTS
 
   task automatic test_workload();
@@ -837,6 +1127,7 @@
       fail($sformatf("FFE_TAPS %0d outside 6 to 10", taps));
     check_programmable("reset value");
     check_live_seeds("live register after reset");
+    expect_quality_all(0, "after reset");
 
     // control registers, unlisted bits read 0
     write_reg(8'h00, 16'hfff7);
@@ -891,7 +1182,7 @@
     check_live_seeds("live register after reload");
 
     // unmapped reads answer status 2
-    unmapped = '{8'h04, 8'h0f, 8'h1f, 8'h4f, 8'h54, 8'h8f, 8'hcf, 8'hd4, 8'hef, 8'hf1, 8'hff,
+    unmapped = '{8'h04, 8'h0f, 8'h1f, 8'h4f, 8'h54, 8'h8f, 8'hcf, 8'hd8, 8'hef, 8'hf1, 8'hff,
                  8'(8'h10 + taps), 8'(8'h30 + taps), 8'(8'h90 + taps), 8'(8'hc0 + taps)};
     foreach (unmapped[n])
       expect_reg(unmapped[n], 4'd2, 16'h0000, "unmapped address");
@@ -910,6 +1201,7 @@
     expect_status(8'h09, "after writes to STATUS, a live postcursor and unmapped addresses");
     check_programmable("after writes to read-only addresses");
     expect_status(8'h01, "flags cleared");
+    check_quality_writes(1'b0);
 
     // unknown commands are dropped by their length; misframed, their bytes would read STATUS and write CTRL
     packet = '{8'h35, 8'h21, 8'hf0, 8'h13, 8'h00, 8'h0f};
@@ -1034,6 +1326,7 @@
       expect_reg(8'h10, 4'd0, shadow['h10], "own register during a symbol reset");
       expect_status(8'h02, "during a symbol reset");
       expect_reg(8'h90, 4'd1, 16'h0000, "live tap during a symbol reset");
+      expect_reg(8'hd7, 4'd1, 16'h0000, "SQ during a symbol reset");
       write_reg(8'h11, 16'h2468 + 16'(delay));
       expect_reg(8'h11, 4'd0, shadow['h11], "register written during a symbol reset");
       expect_reg(8'h03, 4'd0, shadow['h03], "own register during a symbol reset");
@@ -1177,8 +1470,20 @@
     expect_reg(8'h03, 4'd0, 16'h0033, "STEP written in the first cycle after a management reset");
     expect_status(8'h01, "after a write in the first cycle after a management reset");
 
+    mgmt_step();
+    #4.0;
+    rst_mgmt_n = 1'b0;
+    idle_mgmt(4);
+    rst_mgmt_n = 1'b1;
+    shadow_reset();
+    packet = '{8'h21, 8'hd5};
+    send_packet();
+    if (first_wait < 2 * registers)
+      fail($sformatf("SQ read offered as the management reset ended waited only %0d cycles, less than a reload", first_wait));
+    expect_response(8'hd5, 4'd0, 16'h0000, "SQ read in the first cycle after a management reset");
+
     // symbol reset: the byte is taken at once and the reload follows the packet; strobes are ignored until it ends
-    for (int round = 0; round < 2; round++) begin
+    for (int round = 0; round < 3; round++) begin
       mgmt_step();
       #4.0;
       rst_sym_n = 1'b0;
@@ -1198,13 +1503,15 @@
           if (round == 0)
             write_reg(8'h50, 16'h0a5c);
           else begin
-            packet = '{8'h21, 8'h90};
+            packet = '{8'h21, (round == 1) ? 8'h90 : 8'hd6};
             send_packet();
           end
           if (first_wait != 0)
             fail($sformatf("byte offered as the symbol reset ended waited %0d cycles, not taken at once", first_wait));
           if (round == 1)
             expect_response(8'h90, 4'd1, 16'h0000, "live read in the first cycle after a symbol reset");
+          if (round == 2)
+            expect_response(8'hd6, 4'd1, 16'h0000, "SQ read in the first cycle after a symbol reset");
         end
       join
       wait_configured("reload after a symbol reset");
@@ -1256,6 +1563,9 @@
     run_case("wrap_high");
     reset_both();
     run_case("overdriven");
+    // Large final errors over a whole window, so that SQ and the sum carry their upper bits.
+    reset_both();
+    run_case("loud");
   endtask
 
   task automatic test_reload_reset();
@@ -1351,18 +1661,39 @@
     wait_configured("start");
 
     case (test_name)
-      "workload": test_workload();
-      "half": test_rate("half");
-      "quarter": test_rate("quarter");
-      "config": test_config();
-      "sym_pulse": test_sym_pulse();
+      "workload": begin
+        test_workload();
+        test_quality_reload();
+      end
+      "half": begin
+        test_rate("half");
+        check_quality_writes(1'b1);
+      end
+      "quarter": begin
+        test_rate("quarter");
+        test_quality_fixed();
+      end
+      "config": begin
+        test_config();
+        test_quality_sweep();
+      end
+      "sym_pulse": begin
+        test_sym_pulse();
+        test_quality_reset(1'b0);
+      end
       "sym_inflight": test_sym_inflight();
       "mgmt_inflight": test_mgmt_inflight();
       "first_cycle": test_first_cycle();
-      "seed_reload": test_seed_reload();
+      "seed_reload": begin
+        test_seed_reload();
+        test_quality_frozen();
+      end
       "wrap": test_wrap();
       "reload_reset": test_reload_reset();
-      "mgmt_restart": test_mgmt_restart();
+      "mgmt_restart": begin
+        test_mgmt_restart();
+        test_quality_reset(1'b1);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
