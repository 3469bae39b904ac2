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
@@ -142,6 +143,125 @@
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
+release's. The sign-off takes at most twelve runs, and the release uses all
+twelve.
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
+       window after the restart equal to the model's; then the sweep of a
+       symbol reset in a running stream (below)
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
+   * - ``+test=reload_reset``
+     - the sweep of a reload in a running stream (below)
+   * - ``+test=mgmt_restart``
+     - ``rst_mgmt_n`` alone in mid-window: ``SQ`` reads 0 after the reload
+       of reset values, and the first window after the case is written
+       again equals the model's; then the sweep of a management reset in a
+       running stream (below)
+
+Resets and reloads in a running stream
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Three runs end with a sweep in which the stream keeps running at full rate
+while a symbol reset (``sym_pulse``), a management reset (``mgmt_restart``)
+or a ``CTRL`` reload write (``reload_reset``) falls in a window. The
+``steady`` case is used. Its partner repeats the zero point and each pair
+carries a fixed offset at the reset values of every register, so every
+final error is the same. The datapath therefore gives the same ``SQ``
+wherever it restarts: 0 until the first window after the restart ends,
+then line 0 of ``quality.hex`` (15, 63, 143 and 255, since symbol 0 has no
+main-tap sample), then line 1 (16, 64, 144 and 256). A window that shows
+part of a window, or keeps part of one from before the restart, reads
+another value.
+
+Each sweep has ten points. At each one the bench waits for the datapath's
+first decoded symbol after its restart and checks that it comes exactly
+``128 + 8 + D_DEC - 9`` cycles after the first ``td_strobe``. It then reads
+one ``SQ`` while the first window is open (0) and all four after it ends
+(line 0). The reset or reload is then placed so that the datapath stops at
+an offset from the end ``c`` of the second window: 500 cycles after it
+(the middle of the third window, with ``SQ`` loaded and the sum part way),
+then 8, 5, 3 and 1 cycles before it and 0, 1, 2, 4 and 6 after it. The
+stop is the first cycle without ``td_strobe``. Its delay behind the reset or
+the reload write's last byte is learnt from the points before, and the
+sweep fails unless it stopped the datapath at least once before ``c``, once
+from ``c`` to ``c + 4`` (window complete, ``SQ`` not yet loaded) and once
+after. A symbol reset is placed to the cycle, at three phases within it,
+and lasts one cycle, three cycles, or a read of ``SQ`` that must answer
+status 1. A management reset lasts four to six ``clk_mgmt`` cycles. A
+reload restarts the datapath on a ``clk_mgmt`` edge, so from the second
+point on the stream pauses from the stop until the reads below are done and
+resumes 0 to 5 cycles later, which moves the next window end against that
+clock. The first point restarts in the running stream.
+
+As the reset pin rises, or right behind the reload write, the bench offers
+a read of one pair's ``SQ`` in the first ``clk_mgmt`` cycle, rotating the
+pair from point to point, and then reads the other three back to back (the
+interface, Resets, access in the first cycle after a reset ends):
+
+- after ``rst_sym_n`` the header must be taken at the first edge and the
+  answer is status 1 with data 0, because ``configured`` is low;
+- after ``rst_mgmt_n`` or a reload write it must wait at least two cycles
+  for each register reloaded and answers status 0 with data 0;
+- the other three pairs follow the reload and answer 0.
+
+After the last point the bench reads all four pairs in the first and the
+second window after the restart. Throughout the sweep both strobes must be
+high in every cycle from the restart to the next reset or reload, and
+``td_*`` and ``dec_data`` must equal the case's values.
+
 Readings of the specification
 -----------------------------
 
@@ -202,3 +322,17 @@
 - After a management reset the datapath restarts on reset values, for which
   no case exists; the bench checks the timing rules there, then writes the
   case again and compares it exactly.
+- The cycle in which the symbol domain takes a live read is not seen at the
+  ports, so a read of ``SQ`` across a window end is held only to the span
+  from its address byte to its response. The sweep shows the switch from
+  the old value to the new in order, but cannot show that it falls exactly
+  between ``c + 4`` and ``c + 5``.
+- The stop of the datapath after a management reset or a reload falls on a
+  ``clk_mgmt`` edge, so those sweeps reach only some of the offsets of the
+  list (each run prints where every point stopped). The three zones around
+  the window end are each reached in every sweep.
+- A symbol reset clears the signal-quality registers and the reload that
+  follows clears them again, so the sweep cannot tell which of the two
+  cleared a register. Only the outcome is held.
+- Every check reports through ``$error``, so a run also fails on the
+  simulator's exit status.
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
@@ -119,7 +121,7 @@
   function automatic void fail(input string message);
     errors++;
     if (errors <= MAX_ERRORS)
-      $display("ERROR [%s] symbol cycle %0d, management cycle %0d: %s", test_name, sym_cycle, mgmt_cycle, message);
+      $error("[%s] symbol cycle %0d, management cycle %0d: %s", test_name, sym_cycle, mgmt_cycle, message);
   endfunction
 
   function automatic void note(input string message);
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
@@ -265,7 +283,7 @@
 
   // OUTPUT MONITOR
 
-  typedef enum int {IDLE, QUIET, CHECK, STOPPED, RESTARTED} mode_t;
+  typedef enum int {IDLE, QUIET, CHECK, STOPPED, RESTARTED, STEADY} mode_t;
 
   mode_t mode = IDLE;
   bit allow_stop = 1'b0;                 // CHECK may end where the datapath stops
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
@@ -420,6 +444,72 @@
       fail("after the restart dec_strobe missing for a symbol with 128 samples behind it");
   endfunction
 
+  // STEADY STREAM MONITOR
+  // The steady case repeats one sample at full rate, so both strobes are high in every cycle from the
+  // datapath's restart to the next reset or reload. Every reset or reload sets steady_held first, and the
+  // next td_strobe after a gap is a restart, from which the decisions and window ends are counted afresh.
+  bit steady_held = 1'b1;
+  bit steady_td_last = 1'b0;
+  int steady_restarts = 0;
+  longint steady_restart = -1;           // first td_strobe after the last restart
+  longint steady_first_dec = -1;         // first dec_strobe after it
+  longint steady_stop = -1;              // first cycle without td_strobe after a reset or reload
+  longint steady_decisions = 0;
+  longint steady_td_count = 0;
+  longint steady_ends [$];               // dec_strobe cycle of the last decision of each window since the restart
+
+  function automatic void check_steady(input longint c);
+    longint due;
+    if (td_strobe !== 1'b0 && td_strobe !== 1'b1)
+      fail($sformatf("td_strobe is %b in the steady stream", td_strobe));
+    if (dec_strobe !== 1'b0 && dec_strobe !== 1'b1)
+      fail($sformatf("dec_strobe is %b in the steady stream", dec_strobe));
+
+    // restart and stop
+    if (td_strobe === 1'b1 && !steady_td_last) begin
+      if (!steady_held)
+        fail("td_strobe restarted in the steady stream with no reset or reload before it");
+      steady_held = 1'b0;
+      steady_restarts++;
+      steady_restart = c;
+      steady_first_dec = -1;
+      steady_decisions = 0;
+      steady_td_count = 0;
+      steady_ends.delete();
+    end
+    if (td_strobe === 1'b0 && steady_td_last && steady_held && steady_stop < 0)
+      steady_stop = c;
+    if (!steady_held && steady_restart >= 0 && td_strobe !== 1'b1)
+      fail("td_strobe missing in the steady stream");
+    steady_td_last = (td_strobe === 1'b1);
+
+    // outputs of symbol 0 and of every later symbol
+    if (td_strobe === 1'b1) begin
+      if ({td_terr, td_d_sym, td_c_sym, td_b_sym, td_a_sym} !== tentative_q[(steady_td_count == 0) ? 0 : 1])
+        fail($sformatf("steady symbol %0d: td %05h, expected %05h", steady_td_count,
+                       {td_terr, td_d_sym, td_c_sym, td_b_sym, td_a_sym}, tentative_q[(steady_td_count == 0) ? 0 : 1]));
+      steady_td_count++;
+    end
+    if (dec_strobe === 1'b1 && dec_data !== decoded_q[0])
+      fail($sformatf("steady decoded symbol: %02h, expected %02h", dec_data, decoded_q[0]));
+
+    // decisions and window ends since the restart
+    if (steady_held || steady_restart < 0)
+      return;
+    if (dec_strobe === 1'b1) begin
+      if (steady_first_dec < 0) begin
+        steady_first_dec = c;
+        due = steady_restart - PIPE_CYCLES + DECODE_LAG + SURVIVOR_CYCLES + decode_depth;
+        if (decode_depth >= 0 && c != due)
+          fail($sformatf("first decoded symbol after the restart in cycle %0d, due in %0d", c, due));
+      end
+      steady_decisions++;
+      if (steady_decisions % QUALITY_WINDOW == 0)
+        steady_ends.push_back(c);
+    end else if (steady_first_dec >= 0)
+      fail("dec_strobe missing in the steady stream");
+  endfunction
+
   always @(posedge clk_sym) begin
     longint c;
     c = sym_cycle;
@@ -461,6 +551,7 @@
           fail($sformatf("td_strobe is %b", td_strobe));
       end
       RESTARTED: check_restarted(c);
+      STEADY: check_steady(c);
       default: ;
     endcase
   end
@@ -484,6 +575,8 @@
     replay = past_case;
     stop_cycle = -1;
     restart_cycle = -1;
+    window_end.delete();
+    window_end_ns.delete();
     mode = next;
   endtask
 
@@ -491,10 +584,13 @@
 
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
@@ -509,6 +605,8 @@
       if (out_held && (cfg_out_valid !== 1'b1 || cfg_out_data !== out_held_data))
         fail($sformatf("response byte %02h was not held under back-pressure (valid %b, data %02h)", out_held_data, cfg_out_valid, cfg_out_data));
       if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
+        if (response_q.size() % 4 == 0)
+          response_sym = sym_cycle;
         response_q.push_back(cfg_out_data);
         response_cycle = mgmt_cycle;
       end else if (cfg_out_valid !== 1'b0 && cfg_out_valid !== 1'b1)
@@ -522,7 +620,11 @@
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
@@ -531,6 +633,8 @@
       waited = 0;
       forever begin
         @(posedge clk_mgmt);
+        edge_sym = sym_cycle;
+        edge_ns = $realtime;
         if (rst_mgmt_n !== 1'b1) begin
           send_aborted = 1'b1;
           break;
@@ -549,6 +653,8 @@
       if (n == 0)
         first_wait = waited;
       taken_cycle.push_back(mgmt_cycle);
+      taken_sym.push_back(edge_sym);
+      taken_ns.push_back(edge_ns);
     end
     cfg_in_valid = 1'b0;
     packet.delete();
@@ -634,6 +740,10 @@
     return ((address >= 8'h90) && (address < 8'hd0) && (int'(address[3:0]) < taps)) || ((address >= 8'hd0) && (address < 8'hd4));
   endfunction
 
+  function automatic bit is_quality(input logic [7:0] address);
+    return (address >= 8'hd4) && (address < 8'hd8);
+  endfunction
+
   function automatic bit is_writable(input logic [7:0] address);
     return (address <= 8'h03) || is_ffe_seed(address) || is_post_seed(address);
   endfunction
@@ -751,7 +861,10 @@
 
   task automatic check_live_case();
     foreach (live_q[n])
-      expect_reg(live_q[n][23:16], 4'd0, live_q[n][15:0], {"live register of ", case_name});
+      if (is_quality(live_q[n][23:16]))
+        expect_quality(int'(live_q[n][17:16]), live_q[n][15:0], {"after case ", case_name});
+      else
+        expect_reg(live_q[n][23:16], 4'd0, live_q[n][15:0], {"live register of ", case_name});
   endtask
 
   task automatic drain();
@@ -767,10 +880,14 @@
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
@@ -791,6 +908,458 @@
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
+  // RESETS AND RELOADS IN A RUNNING STREAM
+  // The steady case streams while a symbol reset, a management reset or a reload stops the datapath at each
+  // offset of the list from the end of the second window after its last restart. Every window after a
+  // restart holds the same decisions wherever the restart falls, so SQ has one right value in each window:
+  // 0 until the first window ends, then the case's first window (its symbol 0 has no main-tap sample), then
+  // its second. A reload restarts the datapath on a clk_mgmt edge, which would tie every window end to the
+  // same phase of that clock, so after the first point the stream pauses from the stop until the reload is
+  // done and resumes a few cycles later, which moves the next window end by whole symbol cycles.
+  typedef enum int {SYMBOL_RESET, MANAGEMENT_RESET, RELOAD} steady_event_t;
+
+  localparam int STEADY_POINTS = 10;
+  localparam int STEADY_OFFSETS [STEADY_POINTS] = '{500, -8, -5, -3, -1, 0, 1, 2, 4, 6};
+  localparam real MGMT_PER_SYM = 40.0 / 7.5;
+
+  bit steady_streaming = 1'b0;
+  bit steady_pause_armed = 1'b0;
+  bit steady_pause = 1'b0;
+
+  function automatic logic [15:0] steady_quality_at(input int pair, input longint n);
+    int windows;
+    windows = 0;
+    foreach (steady_ends[w])
+      if (steady_ends[w] + QUALITY_DELAY <= n)
+        windows = w + 1;
+    if (windows == 0)
+      return 16'h0000;
+    return quality_q[(windows == 1) ? 0 : 1][16 * pair +: 16];
+  endfunction
+
+  task automatic steady_read(input int pair, input string what);
+    logic [3:0] status;
+    logic [15:0] value;
+    logic [15:0] early;
+    logic [15:0] late;
+    read_reg(8'(8'hd4 + pair), status, value);
+    if (taken_sym.size() < 2) begin
+      fail($sformatf("read of SQ of pair %s %s was cut", pair_name(pair), what));
+      return;
+    end
+    early = steady_quality_at(pair, taken_sym[1]);
+    late = steady_quality_at(pair, response_sym);
+    if (status !== 4'd0 || (value !== early && value !== late))
+      fail($sformatf("SQ of pair %s %s: read status %0d data %04h, model %04h%s", pair_name(pair), what, status, value,
+                     early, (late != early) ? $sformatf(" or %04h", late) : ""));
+  endtask
+
+  task automatic wait_sym_cycle(input longint cycle);
+    while (sym_cycle < cycle)
+      sym_step();
+  endtask
+
+  task automatic wait_steady_restart(input int seen, input string what);
+    longint limit;
+    limit = sym_cycle + 4000;
+    while ((steady_restarts <= seen || steady_first_dec < 0) && sym_cycle < limit)
+      sym_step();
+    if (sym_cycle >= limit) begin
+      fail($sformatf("no decoded symbol within 4000 cycles %s", what));
+      finish_run();
+    end
+  endtask
+
+  // Reads of SQ as the reset or reload ends. The first packet is offered in the management cycle in which
+  // the reset pin rises, or right behind the reload write, and the interface (Resets, access in the first
+  // cycle after a reset ends) says when it is taken. After rst_sym_n the endpoint is between packets and
+  // has not started its reload, so the header is taken at the first clk_mgmt edge and the read answers
+  // status 1, since configured is low. After rst_mgmt_n or a reload write, cfg_in_ready stays low until the
+  // reload is done and the read then answers 0. The other pairs follow back to back and wait for the reload.
+  task automatic first_cycle_reads(input steady_event_t kind, input int pair, input int registers, input string what);
+    logic [3:0] status;
+    logic [15:0] value;
+    packet = '{8'h21, 8'(8'hd4 + pair)};
+    send_packet();
+    if (kind == SYMBOL_RESET && first_wait != 0)
+      fail($sformatf("SQ read offered as the %s ended waited %0d cycles, not taken at once", what, first_wait));
+    if (kind != SYMBOL_RESET && first_wait < 2 * registers)
+      fail($sformatf("SQ read offered as the %s ended waited only %0d cycles, less than a reload", what, first_wait));
+    collect_response(8'(8'hd4 + pair), status, value);
+    if (kind == SYMBOL_RESET && (status !== 4'd1 || value !== 16'h0000))
+      fail($sformatf("SQ of pair %s read in the first cycle after a %s: status %0d data %04h, expected status 1",
+                     pair_name(pair), what, status, value));
+    if (kind != SYMBOL_RESET && (status !== 4'd0 || value !== 16'h0000))
+      fail($sformatf("SQ of pair %s read in the first cycle after a %s: status %0d data %04h, expected 0",
+                     pair_name(pair), what, status, value));
+    for (int n = 1; n < 4; n++)
+      expect_reg(8'(8'hd4 + (pair + n) % 4), 4'd0, 16'h0000, {"SQ after the reload that followed a ", what});
+  endtask
+
+  task automatic test_steady_sweep(input steady_event_t kind);
+    string what;
+    int registers;
+    int pair;
+    int seen;
+    longint first_end;
+    longint second_end;
+    longint start;
+    longint lead;                        // least delay from the reset or reload write to the datapath's stop
+    longint reached;
+    int zones [3];
+    what = (kind == SYMBOL_RESET) ? "symbol reset" : (kind == MANAGEMENT_RESET) ? "management reset" : "reload";
+    reset_both();
+    load_case("steady");
+    configure_case();
+    registers = 8 + 4 * taps;
+    if (quality_q.size() != 2)
+      fail($sformatf("case steady holds %0d SQ windows, 2 expected", quality_q.size()));
+    lead = 0;
+    zones = '{0, 0, 0};
+    steady_held = 1'b1;
+    steady_td_last = 1'b0;
+    steady_restart = -1;
+    steady_first_dec = -1;
+    steady_restarts = 0;
+    new_epoch(STEADY);
+    steady_streaming = 1'b1;
+    fork
+      begin
+        for (int k = 0; steady_streaming; ) begin
+          sym_step();
+          if (steady_pause_armed && steady_stop >= 0)
+            steady_pause = 1'b1;
+          if (steady_pause)
+            drive_idle();
+          else begin
+            drive_sample(k);
+            k++;
+          end
+        end
+        drive_idle();
+      end
+      begin
+        seen = 0;
+        for (int point = 0; point <= STEADY_POINTS; point++) begin
+          pair = point % 4;
+          wait_steady_restart(seen, $sformatf("after the %s at point %0d", what, point - 1));
+          seen = steady_restarts;
+          first_end = steady_first_dec + QUALITY_WINDOW - 1;
+          second_end = first_end + QUALITY_WINDOW;
+
+          // 0 while the first window is open, then its value on every pair
+          steady_read(pair, "while the first window after a restart is open");
+          wait_sym_cycle(first_end + QUALITY_DELAY + 2);
+          for (int p = 0; p < 4; p++)
+            steady_read(p, "in the second window after a restart");
+          if (point == STEADY_POINTS) begin
+            wait_sym_cycle(second_end + QUALITY_DELAY + 2);
+            for (int p = 0; p < 4; p++)
+              steady_read(p, "in the third window after a restart");
+            break;
+          end
+
+          // the reset or reload, placed so that the datapath stops at the offset
+          start = second_end + STEADY_OFFSETS[point] - lead;
+          steady_stop = -1;
+          steady_pause_armed = (point > 0);
+          case (kind)
+            SYMBOL_RESET: begin
+              wait_sym_cycle(start);
+              #(2.2 * (point % 3));
+              steady_held = 1'b1;
+              rst_sym_n = 1'b0;
+              if (point % 3 == 2)
+                expect_reg(8'(8'hd4 + pair), 4'd1, 16'h0000, "SQ during a symbol reset in the steady stream");
+              else
+                repeat (1 + 2 * (point % 3)) sym_step();
+              rst_sym_n = 1'b1;
+            end
+            MANAGEMENT_RESET: begin
+              wait_sym_cycle(start);
+              #(2.2 * (point % 3));
+              steady_held = 1'b1;
+              mgmt_reset(4 + point % 3);
+            end
+            default: begin
+              // the four bytes are taken at consecutive management edges
+              while (real'(sym_cycle) + 4.0 * MGMT_PER_SYM < real'(start))
+                mgmt_step();
+              steady_held = 1'b1;
+              write_reg(8'h00, 16'h0008);
+              start = taken_sym[3];
+            end
+          endcase
+          first_cycle_reads(kind, pair, registers, what);
+          steady_pause_armed = 1'b0;
+          repeat (point % 6) sym_step();
+          steady_pause = 1'b0;
+
+          if (steady_stop < 0) begin
+            fail($sformatf("the datapath did not stop after the %s at point %0d", what, point));
+            continue;
+          end
+          if (point == 0 || steady_stop - start < lead)
+            lead = steady_stop - start;
+          reached = steady_stop - second_end;
+          zones[(reached < 0) ? 0 : (reached < QUALITY_DELAY) ? 1 : 2]++;
+          note($sformatf("%s point %0d: datapath stopped in cycle %s of the window, SQ of pair %s read first",
+                         what, point, (reached < 0) ? $sformatf("c-%0d", -reached) : $sformatf("c+%0d", reached),
+                         pair_name(pair)));
+        end
+        steady_held = 1'b1;
+        steady_streaming = 1'b0;
+      end
+    join
+    repeat (64) sym_step();
+    set_mode(QUIET);
+    note($sformatf("%s sweep: %0d stops before the window end, %0d before SQ loads, %0d after", what,
+                   zones[0], zones[1], zones[2]));
+    if (zones[0] == 0 || zones[1] == 0 || zones[2] == 0)
+      fail($sformatf("%s sweep missed part of the window end: %0d stops before it, %0d before SQ loads, %0d after",
+                     what, zones[0], zones[1], zones[2]));
+  endtask
+
   // TESTS
 
   task automatic test_workload();
@@ -837,6 +1406,7 @@
       fail($sformatf("FFE_TAPS %0d outside 6 to 10", taps));
     check_programmable("reset value");
     check_live_seeds("live register after reset");
+    expect_quality_all(0, "after reset");
 
     // control registers, unlisted bits read 0
     write_reg(8'h00, 16'hfff7);
@@ -891,7 +1461,7 @@
     check_live_seeds("live register after reload");
 
     // unmapped reads answer status 2
-    unmapped = '{8'h04, 8'h0f, 8'h1f, 8'h4f, 8'h54, 8'h8f, 8'hcf, 8'hd4, 8'hef, 8'hf1, 8'hff,
+    unmapped = '{8'h04, 8'h0f, 8'h1f, 8'h4f, 8'h54, 8'h8f, 8'hcf, 8'hd8, 8'hef, 8'hf1, 8'hff,
                  8'(8'h10 + taps), 8'(8'h30 + taps), 8'(8'h90 + taps), 8'(8'hc0 + taps)};
     foreach (unmapped[n])
       expect_reg(unmapped[n], 4'd2, 16'h0000, "unmapped address");
@@ -910,6 +1480,7 @@
     expect_status(8'h09, "after writes to STATUS, a live postcursor and unmapped addresses");
     check_programmable("after writes to read-only addresses");
     expect_status(8'h01, "flags cleared");
+    check_quality_writes(1'b0);
 
     // unknown commands are dropped by their length; misframed, their bytes would read STATUS and write CTRL
     packet = '{8'h35, 8'h21, 8'hf0, 8'h13, 8'h00, 8'h0f};
@@ -1034,6 +1605,7 @@
       expect_reg(8'h10, 4'd0, shadow['h10], "own register during a symbol reset");
       expect_status(8'h02, "during a symbol reset");
       expect_reg(8'h90, 4'd1, 16'h0000, "live tap during a symbol reset");
+      expect_reg(8'hd7, 4'd1, 16'h0000, "SQ during a symbol reset");
       write_reg(8'h11, 16'h2468 + 16'(delay));
       expect_reg(8'h11, 4'd0, shadow['h11], "register written during a symbol reset");
       expect_reg(8'h03, 4'd0, shadow['h03], "own register during a symbol reset");
@@ -1177,8 +1749,20 @@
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
@@ -1198,13 +1782,15 @@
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
@@ -1256,6 +1842,9 @@
     run_case("wrap_high");
     reset_both();
     run_case("overdriven");
+    // Large final errors over a whole window, so that SQ and the sum carry their upper bits.
+    reset_both();
+    run_case("loud");
   endtask
 
   task automatic test_reload_reset();
@@ -1351,18 +1940,44 @@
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
+        test_steady_sweep(SYMBOL_RESET);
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
-      "reload_reset": test_reload_reset();
-      "mgmt_restart": test_mgmt_restart();
+      "reload_reset": begin
+        test_reload_reset();
+        test_steady_sweep(RELOAD);
+      end
+      "mgmt_restart": begin
+        test_mgmt_restart();
+        test_quality_reset(1'b1);
+        test_steady_sweep(MANAGEMENT_RESET);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
