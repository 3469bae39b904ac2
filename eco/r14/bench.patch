--- a/design.json	2026-12-23 05:02:59.045846390 +0000
+++ b/design.json	2026-12-23 05:02:59.057284477 +0000
@@ -52,7 +52,7 @@
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/r14/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 05:02:59.046305671 +0000
+++ b/tb/README.rst	2026-12-23 05:02:59.053571105 +0000
@@ -4,9 +4,10 @@
 ``rxdsp_tb`` holds one ``rxdsp`` as ``dut`` with its default parameters. It
 drives ``clk_sym`` at ``+period_ns`` (7.5 ns by default) and ``clk_mgmt`` at
 40 ns with a 3.1 ns offset, so the two clocks never share an edge. Scan
-inputs and ``test_mode`` are held at 0. Every run starts from the repository
-root, reads its cases from ``build/eco/src/tests/cases/``, which the
-release 1.2 model writes there, and ends with ``BENCH PASS`` or ``BENCH FAIL``
+inputs are held at 0, and ``test_mode`` too but in one step of
+``first_cycle``. Every run starts from the repository
+root, reads its cases from ``build/r14/src/tests/cases/``, which the model
+of the patched copy writes there, and ends with ``BENCH PASS`` or ``BENCH FAIL``
 as its last line. The bench was written from the interface
 specification and the case format alone.
 
@@ -34,6 +35,14 @@
   then holds every later symbol to it.
 - A missing, late or extra strobe fails at once, and the counts are checked
   at the end of the case. Outside a case both strobes must stay low.
+- In every cycle in which ``td_strobe`` is low, ``td_*`` must hold the
+  values of the last strobed symbol or read zero, and the same holds for
+  ``dec_data`` under ``dec_strobe``. The clear is not seen at the ports, so
+  zero is allowed once a reset or a ``CTRL`` write with bit 3 has been
+  seen, until the first strobe after the outputs went to zero. Zero is
+  required from the cycle in which a running stream stops after such a
+  request, and after the block reads configured again with no strobe since
+  the request. Each run prints how often each output went to zero.
 - The configuration driver follows the packet rules: write ``0x13``, read
   ``0x21``, response ``0xA0 | status``. Valid stays high from byte to byte,
   and a response byte must be held while ``cfg_out_ready`` is low. During
@@ -48,14 +57,16 @@
 ``dec_strobe`` cycles over the window from the first to the last of them, and
 ``FIGURE stream_start_ns`` and ``FIGURE stream_end_ns``, which bound the
 streaming part of the run for a power window. ``+case=NAME`` replaces the
-case of any run but ``wrap``.
+case of any run but ``wrap``, and ``+case_root=FOLDER/`` reads the cases
+from another folder.
 
 Runs
 ----
 
 The runs are listed in ``runs.json`` in the order of ``design.json``. The
-review findings R2, R10 and R11 concern timing and the floorplan and have
-no bench run.
+sign-off takes at most twelve runs, so the ``converged`` case runs at the
+end of ``mgmt_inflight``. The review findings R2, R10 and R11 concern
+timing and the floorplan and have no bench run.
 
 .. list-table::
    :header-rows: 1
@@ -109,20 +120,35 @@
        before and during its response (no byte may follow), and in
        mid-packet; every register back to its reset value, the defaults
        reloaded into the live taps, framing intact; then the case is
-       written again and compares exactly
+       written again and compares exactly; then, after a reset of both
+       domains, the converged case, a
+       converged equalizer held at ``STEP`` 0 over 8,192 symbols (252
+       updates of every tap), with every live tap read in traffic and after
+       the case within 1 LSB of its seed, every decoded byte from symbol 1
+       equal to the transmitted one, then the live registers as the model
+       gives them
      - R7, R8
    * - ``+test=first_cycle``
      - short
      - a read and a write offered as ``rst_mgmt_n`` ends (taken only after
        the reload), a write and a live read offered as ``rst_sym_n`` ends
        (taken at once, the reload follows, the live read answers status
-       1), sample strobes in the first cycles after ``rst_sym_n`` (ignored)
+       1), sample strobes in the first cycles after ``rst_sym_n`` (ignored);
+       then ``rst_mgmt_n`` with the symbol domain held in reset, once with
+       ``test_mode`` low and once high, where the bypass of the reset
+       synchronizer must raise ``cfg_in_ready`` exactly two ``clk_mgmt``
+       cycles sooner (70 and 68 cycles after the release)
      - R7
    * - ``+test=seed_reload``
      - frozen
      - seeds reloaded with adaptation frozen and read back from the live
        taps, before and after traffic; new seeds stay off the live taps
-       until the reload, then the case compares exactly again
+       until the reload, then the case compares exactly again; then the
+       case's reload write (``CTRL`` bit 3) 200 samples after symbol 128
+       in running full-rate traffic, where the strobes must stop behind the
+       write and restart by themselves, and ``td_*`` and ``dec_data`` must
+       read zero from the stop; the case then compares exactly after a
+       reload
      - R9
    * - ``+test=wrap``
      - wrap_low, wrap_high, overdriven
@@ -262,6 +288,39 @@
 high in every cycle from the restart to the next reset or reload, and
 ``td_*`` and ``dec_data`` must equal the case's values.
 
+Converged equalizer
+-------------------
+
+The ``converged`` case holds the block to the adaptation rule of the
+interface specification (LMS): the update has no bias, so a converged
+equalizer must not drift at small steps. This case has ``STEP`` 0 and
+runs at full rate with
+``MOD_BOUND`` 10 (B = 90) on a flat line at the main tap 1.0. The partner
+adds postcursors of 8, 9, 10 and 11 LSB on pairs A to D, the noise is
+uniform within 3 LSB at the FFE output, and the data are random. The seeds
+are exact (the reset FFE seeds, and ``p12`` of 128, 144, 160 and 176),
+``STEP`` is 0 and ``CTRL`` adapts both the FFE and the postcursor.
+
+The final errors of this line are a few LSB of either sign. In the model
+no accumulator reaches 15 in magnitude over a segment, against the 128 at
+which an update moves a tap by one LSB, so a correct block leaves every
+tap at its seed. The bench allows 1 LSB on every live FFE tap and postcursor, which
+is one isolated update. It reads the 28 live registers in turn while the
+case streams (168 reads) and once more after it. The case is 8,192
+symbols long, which is 252 updates of every tap.
+
+An update that rounds toward minus infinity, as a bare shift does, fails
+here: its first live tap leaves the tolerance 409 samples into the
+stream, and by the end the FFE taps have moved by up to 103 LSB and the
+postcursors by 2 to 4 LSB, each of which lowers ``p`` by one. Its decoded
+bytes all stay correct, so the tap reads are what fail.
+
+The stream is judged by these rules and by the strobe timing, not by the
+case's tentative and decoded values. Those come from the model, which
+follows the block's arithmetic, so a fault that both share passes an
+exact comparison, as this one did. The live registers are compared with
+the model's values after the tolerance check.
+
 Readings of the specification
 -----------------------------
 
@@ -280,6 +339,9 @@
   still leaves must be the expected one at its exact cycle.
 - ``cfg_in_ready`` stays high between the bytes of one packet, so bytes
   offered back to back are taken in consecutive cycles.
+- The first cycle without ``td_strobe`` or ``dec_strobe`` in a running
+  stream that stops after a reset or reload request is a cycle of the
+  clear, so the output must already read zero in it.
 
 Known gaps
 ----------
@@ -334,5 +396,12 @@
 - A symbol reset clears the signal-quality registers and the reload that
   follows clears them again, so the sweep cannot tell which of the two
   cleared a register. Only the outcome is held.
+- A clear that meets outputs already at zero cannot be seen. The
+  decisions of the ``steady`` case are all zero, so the sweeps in a running
+  stream hold ``dec_data`` to the zero after a clear but not ``td_*``,
+  which ``mgmt_restart`` and ``seed_reload`` cover with random data.
+- A block that keeps ``td_*`` through a reload and clears them only when
+  ``configured`` rises is seen only where a running stream stops, because
+  the reload is over before the next ``STATUS`` read.
 - Every check reports through ``$error``, so a run also fails on the
   simulator's exit status.
diff -ruN a/tb/rxdsp_tb.sv b/tb/rxdsp_tb.sv
--- a/tb/rxdsp_tb.sv	2026-12-23 05:02:59.045949593 +0000
+++ b/tb/rxdsp_tb.sv	2026-12-23 05:02:59.053965604 +0000
@@ -184,8 +184,9 @@
     $fclose(fd);
   endtask
 
-  // The signal-quality cases are generated into the build folder of the ECO copy.
-  string case_root = "build/eco/src/tests/cases/";
+  // The cases are written into the build folder of the patched copy, and
+  // +case_root=FOLDER/ reads another set.
+  string case_root = "build/r14/src/tests/cases/";
 
   task automatic load_case(input string name);
     string folder;
@@ -288,6 +289,7 @@
   mode_t mode = IDLE;
   bit allow_stop = 1'b0;                 // CHECK may end where the datapath stops
   bit replay = 1'b0;                     // symbols past the case are streamed but not judged
+  bit by_rule = 1'b0;                    // outputs are judged by the interface rules, not by the case's values
   longint sample_cycle [$];              // cycle of each epoch sample on the pins
   bit ring_strobe [0:RING-1];
   longint ring_index [0:RING-1];
@@ -342,7 +344,7 @@
           fail($sformatf("symbol %0d: tentative latency %0d cycles from its main-tap sample, %0d expected", k, latency, meta[7]));
       end
       if (k < tentative_q.size()) begin
-        if (got !== tentative_q[k])
+        if (!by_rule && got !== tentative_q[k])
           fail($sformatf("symbol %0d: td expected terr %02h d/c/b/a %0h %0h %0h %0h, got terr %02h d/c/b/a %0h %0h %0h %0h", k,
                          tentative_q[k][19:12], tentative_q[k][11:9], tentative_q[k][8:6], tentative_q[k][5:3], tentative_q[k][2:0],
                          got[19:12], got[11:9], got[8:6], got[5:3], got[2:0]));
@@ -353,6 +355,7 @@
         if (allow_stop) begin
           mode = STOPPED;
           stop_cycle = c;
+          stream_stopped(1'b1);
           note($sformatf("strobes stopped at symbol %0d", k));
         end else
           fail($sformatf("td_strobe missing for symbol %0d (sample on the pins in cycle %0d)", k, sample_cycle[k]));
@@ -402,17 +405,19 @@
       end else if (depth != decode_depth)
         fail($sformatf("decoded symbol %0d left %0d cycles after the survivor write of symbol %0d, %0d before", i, depth, s, decode_depth));
       if (i < decoded_q.size()) begin
-        if (dec_data !== decoded_q[i])
+        if (!by_rule && dec_data !== decoded_q[i])
           fail($sformatf("decoded symbol %0d: expected %02h, got %02h", i, decoded_q[i], dec_data));
       end else if (!replay)
         fail($sformatf("extra dec_strobe: symbol %0d, case has %0d", i, decoded_q.size()));
-      if (i >= int'(meta[5]) && i < transmitted_q.size() && dec_data !== transmitted_q[i])
+      if (i >= (by_rule ? 1 : int'(meta[5])) && i < transmitted_q.size() && dec_data !== transmitted_q[i])
         fail($sformatf("decoded symbol %0d: %02h differs from the transmitted %02h", i, dec_data, transmitted_q[i]));
     end else if (dec_strobe === 1'b0) begin
       if (due) begin
-        if (allow_stop)
+        if (allow_stop) begin
+          if (!dec_stopped)
+            stream_stopped(1'b0);
           dec_stopped = 1'b1;
-        else
+        end else
           fail($sformatf("dec_strobe missing for symbol %0d", i));
       end
     end else
@@ -450,6 +455,7 @@
   // next td_strobe after a gap is a restart, from which the decisions and window ends are counted afresh.
   bit steady_held = 1'b1;
   bit steady_td_last = 1'b0;
+  bit steady_dec_last = 1'b0;
   int steady_restarts = 0;
   longint steady_restart = -1;           // first td_strobe after the last restart
   longint steady_first_dec = -1;         // first dec_strobe after it
@@ -477,8 +483,14 @@
       steady_td_count = 0;
       steady_ends.delete();
     end
-    if (td_strobe === 1'b0 && steady_td_last && steady_held && steady_stop < 0)
-      steady_stop = c;
+    if (td_strobe === 1'b0 && steady_td_last && steady_held) begin
+      stream_stopped(1'b1);
+      if (steady_stop < 0)
+        steady_stop = c;
+    end
+    if (dec_strobe === 1'b0 && steady_dec_last && steady_held)
+      stream_stopped(1'b0);
+    steady_dec_last = (dec_strobe === 1'b1);
     if (!steady_held && steady_restart >= 0 && td_strobe !== 1'b1)
       fail("td_strobe missing in the steady stream");
     steady_td_last = (td_strobe === 1'b1);
@@ -510,6 +522,88 @@
       fail("dec_strobe missing in the steady stream");
   endfunction
 
+  // HELD OUTPUTS
+  // Between strobes td_* and dec_data hold the last symbol that they carried, or read zero once the datapath
+  // has been cleared. The clear itself is not seen at the ports, so a reset or a reload request allows the
+  // outputs to go to zero, and the first strobe after they did withdraws it. Zero is required from the
+  // cycle in which a running stream stops after such a request, and once the block is configured again
+  // with no strobe since the request. Each array holds dec_data at index 0 and td_* at index 1.
+  logic [19:0] held [2] = '{20'h00000, 20'h00000};
+  bit zero_allowed [2] = '{1'b1, 1'b1};  // a reset or reload request came since the last restart
+  bit zeroed [2] = '{1'b1, 1'b1};        // zero since the clear, until the next strobe
+  bit strobed [2] = '{1'b0, 1'b0};       // a strobe came since the last request
+  bit zero_due [2] = '{1'b0, 1'b0};
+  int zeroed_count [2] = '{0, 0};
+  logic [7:0] request [$];               // bytes of the request packet taken so far
+
+  function automatic void allow_zero();
+    zero_allowed = '{1'b1, 1'b1};
+    strobed = '{1'b0, 1'b0};
+  endfunction
+
+  function automatic void expect_cleared();
+    for (int n = 0; n < 2; n++)
+      if (zero_allowed[n] && !strobed[n])
+        zero_due[n] = 1'b1;
+  endfunction
+
+  // A running stream that stops after a reset or reload request stops at the clear.
+  function automatic void stream_stopped(input bit tentative);
+    if (zero_allowed[tentative])
+      zero_due[tentative] = 1'b1;
+  endfunction
+
+  always @(negedge rst_sym_n) allow_zero();
+  always @(negedge rst_mgmt_n) allow_zero();
+
+  // A write of CTRL with bit 3 starts a reload, whose first transfer clears the datapath.
+  always @(posedge clk_mgmt) begin
+    if (rst_mgmt_n !== 1'b1)
+      request.delete();
+    else if (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1) begin
+      request.push_back(cfg_in_data);
+      if (request.size() == int'(request[0][3:0]) + 1) begin
+        if (request[0] == 8'h13 && request[1] == 8'h00 && request[3][3])
+          allow_zero();
+        request.delete();
+      end
+    end
+  end
+
+  function automatic string held_text(input bit tentative, input logic [19:0] value);
+    if (tentative)
+      return $sformatf("terr %02h d/c/b/a %0h %0h %0h %0h", value[19:12], value[11:9], value[8:6], value[5:3], value[2:0]);
+    return $sformatf("%02h", value[7:0]);
+  endfunction
+
+  function automatic void check_held(input bit tentative, input logic strobe, input logic [19:0] value);
+    string name;
+    name = tentative ? "td_*" : "dec_data";
+    if (strobe === 1'b1) begin
+      if (zeroed[tentative])
+        zero_allowed[tentative] = 1'b0;
+      held[tentative] = value;
+      zeroed[tentative] = 1'b0;
+      strobed[tentative] = 1'b1;
+      zero_due[tentative] = 1'b0;
+    end else if (strobe === 1'b0) begin
+      if (value !== held[tentative] && (value !== 20'h00000 || !zero_allowed[tentative])) begin
+        fail($sformatf("%s changed with its strobe low, from %s to %s%s", name, held_text(tentative, held[tentative]),
+                       held_text(tentative, value),
+                       zero_allowed[tentative] ? "" : ", with no reset or reload since the last restart"));
+        zero_due[tentative] = 1'b0;
+      end else if (zero_due[tentative] && value !== 20'h00000) begin
+        fail($sformatf("%s reads %s after the datapath was cleared, before its first symbol", name,
+                       held_text(tentative, value)));
+        zero_due[tentative] = 1'b0;
+      end else if (value !== held[tentative]) begin
+        zeroed[tentative] = 1'b1;
+        zeroed_count[tentative]++;
+      end
+      held[tentative] = value;
+    end
+  endfunction
+
   always @(posedge clk_sym) begin
     longint c;
     c = sym_cycle;
@@ -554,6 +648,10 @@
       STEADY: check_steady(c);
       default: ;
     endcase
+    if (mode != IDLE) begin
+      check_held(1'b1, td_strobe, {td_terr, td_d_sym, td_c_sym, td_b_sym, td_a_sym});
+      check_held(1'b0, dec_strobe, {12'h000, dec_data});
+    end
   end
 
   // Mode changes are made at the falling edge, away from the monitor.
@@ -562,7 +660,8 @@
     mode = next;
   endtask
 
-  task automatic new_epoch(input mode_t next, input bit stop_allowed = 1'b0, input bit past_case = 1'b0);
+  task automatic new_epoch(input mode_t next, input bit stop_allowed = 1'b0, input bit past_case = 1'b0,
+                           input bit rules_only = 1'b0);
     @(negedge clk_sym);
     sample_cycle.delete();
     td_count = 0;
@@ -573,6 +672,7 @@
     dec_window_count = 0;
     allow_stop = stop_allowed;
     replay = past_case;
+    by_rule = rules_only;
     stop_cycle = -1;
     restart_cycle = -1;
     window_end.delete();
@@ -805,6 +905,7 @@
       else
         good = 0;
       if (good == 2) begin
+        expect_cleared();
         if (int'(value[15:8]) != taps) begin
           taps = int'(value[15:8]);
           note($sformatf("FFE_TAPS %0d", taps));
@@ -1258,6 +1359,7 @@
     zones = '{0, 0, 0};
     steady_held = 1'b1;
     steady_td_last = 1'b0;
+    steady_dec_last = 1'b0;
     steady_restart = -1;
     steady_first_dec = -1;
     steady_restarts = 0;
@@ -1718,6 +1820,47 @@
     stream_case();
   endtask
 
+  // RESET BYPASS
+  // With test_mode high the reset synchronizers are bypassed, so the endpoint
+  // leaves a management reset two clk_mgmt edges sooner. The symbol domain is
+  // held in reset, so the reload that follows drops every transfer at once and
+  // its length holds no crossing.
+  task automatic reset_release_cycles(input bit bypass, output int cycles);
+    set_mode(QUIET);
+    mgmt_step();
+    test_mode = bypass;
+    rst_mgmt_n = 1'b0;
+    cfg_in_valid = 1'b0;
+    idle_mgmt(4);
+    rst_mgmt_n = 1'b1;
+    shadow_reset();
+    cycles = 0;
+    while (cfg_in_ready !== 1'b1 && cycles < 1000) begin
+      mgmt_step();
+      cycles++;
+    end
+    test_mode = 1'b0;
+  endtask
+
+  task automatic test_reset_bypass();
+    int synchronized;
+    int bypassed;
+    sym_step();
+    rst_sym_n = 1'b0;
+    reset_release_cycles(1'b0, synchronized);
+    reset_release_cycles(1'b1, bypassed);
+    note($sformatf("management reset with the symbol domain in reset: cfg_in_ready high %0d clk_mgmt cycles after the release, %0d with test_mode high",
+                   synchronized, bypassed));
+    if (synchronized >= 1000 || bypassed >= 1000)
+      fail("cfg_in_ready stayed low after a management reset with the symbol domain in reset");
+    else if (synchronized - bypassed != 2)
+      fail($sformatf("with test_mode high the endpoint left its reset %0d clk_mgmt cycles sooner, 2 expected",
+                     synchronized - bypassed));
+    sym_step();
+    rst_sym_n = 1'b1;
+    wait_configured("reset bypass");
+  endtask
+
   task automatic test_first_cycle();
     int registers;
     load_case(pick_case("short"));
@@ -1921,11 +2064,128 @@
     stream_case();
   endtask
 
+  // A reload written while the frozen case streams at full rate. The datapath must stop behind the write and
+  // restart by itself as after a management reset, and td_* and dec_data must hold or read zero across it.
+  task automatic test_reload_in_traffic();
+    int cut;
+    int k;
+    longint written;
+    load_case(pick_case("frozen"));
+    configure_case();
+    cut = DECODE_LAG + 200;
+    written = -1;
+    new_epoch(CHECK, 1'b1, 1'b1);
+    fork
+      begin
+        k = 0;
+        while (!(mode == RESTARTED && td_after_restart > DECODE_LAG + 200) && k < cut + 40000) begin
+          stream_samples(k, k + 1);
+          k++;
+        end
+        stream_stop();
+      end
+      begin
+        while (sample_cycle.size() < cut)
+          mgmt_step();
+        write_reg(config_q[config_q.size() - 1][23:16], config_q[config_q.size() - 1][15:0]);
+        written = taken_sym[3];
+      end
+    join
+    repeat (400) sym_step();
+    note($sformatf("reload written in traffic, last byte taken in cycle %0d, strobes stopped in %0d, restarted in %0d",
+                   written, stop_cycle, restart_cycle));
+    if (stop_cycle < 0 || restart_cycle < 0)
+      fail("the datapath did not stop and restart after a reload written in traffic");
+    else if (stop_cycle <= written)
+      fail("strobes stopped before the reload write was taken");
+    if (dec_after_restart == 0)
+      fail("no decoded symbol after the restart");
+    set_mode(QUIET);
+
+    // counting restarts at the reload, so the case is reloaded before it streams again from sample 0
+    reload_case("reload after the restart in traffic");
+    stream_case();
+  endtask
+
+  // CONVERGED LINE
+  // The converged case starts at exact seeds on a flat line with STEP 0. Its final errors are a few LSB of
+  // either sign, so no accumulator comes near the 128 that moves a tap, and no live tap may move by more
+  // than one isolated update of one LSB. Every decoded byte from symbol 1 on must be the transmitted
+  // one. The stream is judged by these rules rather than by the case's values, because those come from a
+  // model of the same arithmetic and would follow a drift of the block.
+  localparam int DRIFT_LSB = 1;
+
+  int drift_largest [2];                 // FFE taps, postcursors
+  int drift_reads = 0;
+
+  task automatic check_drift(input logic [7:0] address, input string what);
+    logic [3:0] status;
+    logic [15:0] value;
+    bit post;
+    int seed;
+    int drift;
+    post = (address >= 8'hd0);
+    seed = int'($signed(shadow[address - 8'h80]));
+    read_reg(address, status, value);
+    drift = int'($signed(value)) - seed;
+    drift_reads++;
+    if (status !== 4'd0) begin
+      fail($sformatf("live register %02h %s answered status %0d", address, what, status));
+      return;
+    end
+    if ((drift < 0 ? -drift : drift) > drift_largest[post])
+      drift_largest[post] = (drift < 0) ? -drift : drift;
+    if (drift > DRIFT_LSB || drift < -DRIFT_LSB)
+      fail($sformatf("live %s %02h %s reads %0d, %0d from its seed %0d (%0d samples streamed)",
+                     post ? "postcursor" : "FFE tap", address, what, int'($signed(value)), drift, seed,
+                     sample_cycle.size()));
+  endtask
+
+  task automatic test_converged();
+    logic [7:0] live [$];
+    bit streaming;
+    int reads;
+    load_case(pick_case("converged"));
+    configure_case();
+    for (int p = 0; p < 4; p++)
+      for (int j = 0; j < taps; j++)
+        live.push_back(8'('h90 + 16 * p + j));
+    for (int p = 0; p < 4; p++)
+      live.push_back(8'('hd0 + p));
+    drift_largest = '{0, 0};
+
+    // live taps read round the pairs while the case streams
+    new_epoch(CHECK, 1'b0, 1'b0, 1'b1);
+    streaming = 1'b1;
+    reads = 0;
+    fork
+      begin
+        stream_samples(0, stimulus_q.size());
+        stream_stop();
+        streaming = 1'b0;
+      end
+      while (streaming) begin
+        check_drift(live[reads % live.size()], "in traffic");
+        reads++;
+      end
+    join
+    drain();
+    check_counts();
+    set_mode(QUIET);
+
+    foreach (live[n])
+      check_drift(live[n], "after the case");
+    note($sformatf("case %s: %0d live reads, largest drift %0d on the FFE taps and %0d on the postcursors",
+                   case_name, drift_reads, drift_largest[0], drift_largest[1]));
+    check_live_case();
+  endtask
+
   // PLUSARGS AND SEQUENCE
 
   initial begin
     shadow_reset();
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("case_root=%s", case_root));
     note($sformatf("test %s", test_name));
 
     repeat (2) sym_step();
@@ -1962,11 +2222,19 @@
         test_steady_sweep(SYMBOL_RESET);
       end
       "sym_inflight": test_sym_inflight();
-      "mgmt_inflight": test_mgmt_inflight();
-      "first_cycle": test_first_cycle();
+      "mgmt_inflight": begin
+        test_mgmt_inflight();
+        reset_both();
+        test_converged();
+      end
+      "first_cycle": begin
+        test_first_cycle();
+        test_reset_bypass();
+      end
       "seed_reload": begin
         test_seed_reload();
         test_quality_frozen();
+        test_reload_in_traffic();
       end
       "wrap": test_wrap();
       "reload_reset": begin
@@ -1980,6 +2248,7 @@
       end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    note($sformatf("td_* went to zero between strobes %0d times, dec_data %0d times", zeroed_count[1], zeroed_count[0]));
     finish_run();
   end
 
