diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -4,15 +4,16 @@
 from dataclasses import dataclass
 from pathlib import Path
 
-from line import ChannelShape, LineCase, generate
+from line import ChannelShape, LineCase, LineOutput, generate
 from rxdsp_model import (ADDRESS_CTRL, ADDRESS_FFE_SEED, ADDRESS_MOD_BOUND, ADDRESS_POST_SEED, ADDRESS_RATE,
                          ADDRESS_STEP, CTRL_ADAPT_FFE, CTRL_ADAPT_POST, CTRL_FREEZE, CTRL_RELOAD, DECODE_LAG,
-                         DEFAULT_TAPS, PAIRS, Receiver, Settings, ffe_address, first_error_free, live_registers,
-                         signed, unsigned)
+                         DEFAULT_TAPS, PAIRS, QUALITY_WINDOW, Encoder, Receiver, Settings, ffe_address,
+                         first_error_free, live_registers, signed, unsigned)
 
 REPOSITORY = Path(__file__).resolve().parent.parent
 ADAPT = CTRL_ADAPT_FFE | CTRL_ADAPT_POST
 STEP = 0x48                 # POST_STEP 4, FFE_STEP 8
+ZERO_POINT = 0x38           # subset D0, pattern 1, every pair at level 0
 
 
 @dataclass
@@ -30,6 +31,7 @@
     overdrive: float = 1.0
     jammed: bool = False
     extreme_seeds: bool = False
+    offsets: tuple = None       # fixed ADC sample of each pair, with the partner sending the zero point
 
     @property
     def full_rate(self):
@@ -55,6 +57,13 @@
     Case("overdriven", "Clipping ADC, jammed correction, extreme seeds and steps; no decode expected",
          0, 640, 21, ADAPT, 18, ChannelShape(), step=0xFF, decodes=False, overdrive=4.0, jammed=True,
          extreme_seeds=True),
+    Case("fixed", "Quarter rate, adaptation off, one signal-quality window and part of the next",
+         2, 1216, 5, 0, 19, ChannelShape(tail_sum=1.0)),
+    Case("loud", "Clipping ADC and jammed correction over one signal-quality window, for large SQ",
+         0, 1216, 21, ADAPT, 20, ChannelShape(), step=0xFF, decodes=False, overdrive=4.0, jammed=True,
+         extreme_seeds=True),
+    Case("steady", "Zero point with a fixed offset on each pair at reset values, the same SQ after any restart",
+         0, 2208, 0, 0, 21, ChannelShape(), step=0, offsets=(2, 4, 6, -7)),
 )
 
 
@@ -106,6 +115,13 @@
     return f"{value:05x}"
 
 
+def quality_line(quality):
+    value = 0
+    for pair in reversed(range(PAIRS)):
+        value = (value << 16) | quality[pair]
+    return f"{value:016x}"
+
+
 def write_lines(path, lines):
     path.write_text("".join(line + "\n" for line in lines))
 
@@ -140,9 +156,21 @@
     updates: int
 
 
+def steady_line(case, taps):
+    """The partner repeats the zero point and each pair adds a fixed offset, so every final error is the same."""
+    encoder = Encoder()
+    assert all(list(encoder.step(ZERO_POINT)) == [0] * PAIRS for _ in range(8))
+    reset = Settings(taps=taps)
+    stimulus = [(list(case.offsets), [0] * PAIRS) for _ in range(case.symbols)]
+    return LineOutput(stimulus, [ZERO_POINT] * case.symbols, reset.seed_c16, reset.seed_p12, 0.0, 0, 0)
+
+
 def make_case(case, taps, folder):
-    line = generate(LineCase(case.symbols, case.full_rate, 80 + case.mod_bound, case.seed, taps, case.shape,
-                             overdrive=case.overdrive, jammed=case.jammed))
+    if case.offsets:
+        line = steady_line(case, taps)
+    else:
+        line = generate(LineCase(case.symbols, case.full_rate, 80 + case.mod_bound, case.seed, taps, case.shape,
+                                 overdrive=case.overdrive, jammed=case.jammed))
     if line.correction_clips:
         raise RuntimeError(f"{case.name}: correction lane clipped {line.correction_clips} times")
     seed_c16, seed_p12 = line.seed_c16, line.seed_p12
@@ -154,10 +182,11 @@
 
     decoded = [record.byte for record in result.decoded]
     k0 = first_error_free(decoded, line.data) if case.decodes else len(decoded)
-    live = live_registers(settings, result.live_c16, result.live_p12)
+    live = live_registers(settings, result.live_c16, result.live_p12, result.quality)
     latency = 10 if settings.full_rate else 9
     meta = [case.symbols, case.rate, taps, len(writes), len(decoded), k0, len(live), latency]
     assert len(decoded) == max(case.symbols - DECODE_LAG, 0)
+    assert len(result.windows) == len(decoded) // QUALITY_WINDOW
 
     folder.mkdir(parents=True, exist_ok=True)
     write_lines(folder / "meta.hex", [f"{word:08x}" for word in meta])
@@ -167,6 +196,7 @@
     write_lines(folder / "decoded.hex", [f"{byte:02x}" for byte in decoded])
     write_lines(folder / "transmitted.hex", [f"{byte:02x}" for byte in line.data])
     write_lines(folder / "live.hex", [f"{address:02x}{data:04x}" for address, data in live])
+    write_lines(folder / "quality.hex", [quality_line(quality) for quality in result.windows])
 
     max_y = max(abs(value) for symbol in result.symbols for value in symbol.y)
     return Statistics(case.name, line.wrap_share, max_y, settings.bound, result.max_spread, line.clips, k0,
@@ -239,11 +269,15 @@
    * - ``live.hex``
      - expected read ``{address[7:0], data[15:0]}`` of a live register once
        the last symbol has left every pipeline
+   * - ``quality.hex``
+     - ``SQ`` of pairs D, C, B and A (16 bits each) after window w, for
+       every window of 1,024 decoded lines that the case completes
 
 Decoded data must equal the transmitted data from symbol k0 on, and a k0
 equal to the number of decoded lines asks for no match at all. The live
 registers hold the update of every segment whose last final decision is in
-``decoded.hex``. Only seeds that differ from their reset values are written.
+``decoded.hex``, and ``SQ`` the last window completed in it, or 0 before the
+first. Only seeds that differ from their reset values are written.
 
 {cases}
 
@@ -254,7 +288,9 @@
 and an ADC gain chosen so that nothing clips. The seeds are the
 least-squares FFE of that line, quantized. The overdriven case instead
 drives every saturation and fold of the datapath, so only its bit-exact
-outputs are checked. The make script prints the
+outputs are checked. The steady case has no line: the partner repeats the
+zero point and each pair carries a fixed offset, so every final error is
+the same and any restart gives the same ``SQ``. The make script prints the
 figures below. Wraps is the share of pair symbols on which the partner's
 modulo wrapped, and PM spread is the largest path-metric spread.
 
diff -ruN a/model/rxdsp_model.py b/model/rxdsp_model.py
--- a/model/rxdsp_model.py
+++ b/model/rxdsp_model.py
@@ -10,6 +10,7 @@
 BANK_DELAY = 6              # segments from an LMS segment to the bank that applies it
 DECODE_LAG = 128            # symbols from a survivor write to the decoded output
 HISTORY_WORDS = 256
+QUALITY_WINDOW = 1024       # final decisions in one signal-quality window
 DEFAULT_TAPS = 6
 VALUES = (-2, -1, 0, 1, 2)
 
@@ -136,6 +137,7 @@
 ADDRESS_POST_SEED = 0x50
 ADDRESS_FFE_LIVE = 0x90
 ADDRESS_POST_LIVE = 0xD0
+ADDRESS_QUALITY = 0xD4
 ADDRESS_STATUS = 0xF0
 
 CTRL_ADAPT_FFE = 0x1
@@ -531,6 +533,24 @@
         return accumulated
 
 
+# SIGNAL QUALITY
+
+class SignalQuality:
+    """Sum of ef^2 of one pair over each window of final decisions, counted from the restart."""
+
+    def __init__(self):
+        self.sum = 0
+        self.value = 0
+
+    def take(self, k, error):
+        self.sum += error * error
+        if k % QUALITY_WINDOW != QUALITY_WINDOW - 1:
+            return False
+        self.value = self.sum >> 6
+        self.sum = 0
+        return True
+
+
 # COEFFICIENT BANKS
 
 @dataclass
@@ -596,6 +616,11 @@
     banks: list = field(default_factory=list)       # applied bank per sample
     live_c16: list = None
     live_p12: list = None
+    windows: list = field(default_factory=list)     # SQ of each pair after each completed window
+
+    @property
+    def quality(self):
+        return list(self.windows[-1]) if self.windows else [0] * PAIRS
 
     @property
     def updates(self):
@@ -619,6 +644,7 @@
         self.lms = [LmsPair(settings.taps, settings.seed_c16[pair], settings.seed_p12[pair]) for pair in range(PAIRS)]
         self.banks = CoefficientBanks(settings.seed_c16, settings.seed_p12)
         self.history = [HistoryMemory() for _ in range(PAIRS)]
+        self.quality = [SignalQuality() for _ in range(PAIRS)]
         self.best_states = []
         self.previous_correction = [0] * PAIRS
 
@@ -685,6 +711,9 @@
         decoded.error = [self.lms[pair].take(self.history[pair], decoded.k, decoded.final[pair])
                          for pair in range(PAIRS)]
         result.decoded.append(decoded)
+        closed = [quality.take(decoded.k, error) for quality, error in zip(self.quality, decoded.error)]
+        if all(closed):
+            result.windows.append([quality.value for quality in self.quality])
         if decoded.k % SEGMENT == SEGMENT - 1:
             segment = decoded.k // SEGMENT
             accumulated = [lms.close_segment(self.settings) for lms in self.lms]
@@ -696,13 +725,15 @@
                                                 live_c16, live_p12, updated))
 
 
-def live_registers(settings, live_c16, live_p12):
+def live_registers(settings, live_c16, live_p12, quality):
     registers = []
     for pair in range(PAIRS):
         for tap in range(settings.taps):
             registers.append((ffe_address(ADDRESS_FFE_LIVE, pair, tap), unsigned(live_c16[pair][tap], 16)))
     for pair in range(PAIRS):
         registers.append((ADDRESS_POST_LIVE + pair, unsigned(live_p12[pair], 16)))
+    for pair in range(PAIRS):
+        registers.append((ADDRESS_QUALITY + pair, quality[pair]))
     return registers
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,8 +5,9 @@
 
 import make_cases
 from make_cases import load_case, read_hex
-from rxdsp_model import (ADDRESS_FFE_LIVE, ADDRESS_POST_LIVE, PAIRS, PATTERN0_SIZE, PATTERNS, PM_MODULUS, SEED_ONE,
-                         Encoder, Receiver, Settings, branch, fold_postcursor, fold_sample, ffe_address,
+from rxdsp_model import (ADDRESS_FFE_LIVE, ADDRESS_POST_LIVE, ADDRESS_QUALITY, CTRL_ADAPT_FFE, CTRL_ADAPT_POST,
+                         CTRL_FREEZE, DECODE_LAG, PAIRS, PATTERN0_SIZE, PATTERNS, PM_MODULUS, QUALITY_WINDOW, SEED_ONE,
+                         Encoder, Receiver, Settings, SignalQuality, branch, fold_postcursor, fold_sample, ffe_address,
                          first_error_free, pattern_size, point_levels, point_number, predecessor, unsigned)
 
 CASES = [case.name for case in make_cases.CASES]
@@ -167,6 +168,76 @@
         for tap in range(settings.taps):
             assert live[ffe_address(ADDRESS_FFE_LIVE, pair, tap)] == unsigned(result.live_c16[pair][tap], 16)
         assert live[ADDRESS_POST_LIVE + pair] == unsigned(result.live_p12[pair], 16)
+        assert live[ADDRESS_QUALITY + pair] == result.quality[pair]
+
+    quality = case_file(name, "quality.hex")
+    assert len(quality) == meta[4] // QUALITY_WINDOW == len(result.windows)
+    for value, window in zip(quality, result.windows):
+        assert [value >> (16 * pair) & 0xFFFF for pair in range(PAIRS)] == window
+
+
+# SIGNAL QUALITY
+
+def test_quality_window_arithmetic():
+    quality = SignalQuality()
+    for k in range(QUALITY_WINDOW - 1):
+        assert not quality.take(k, 1)
+        assert quality.value == 0
+    assert quality.take(QUALITY_WINDOW - 1, 0)
+    assert quality.value == (QUALITY_WINDOW - 1) >> 6 == 15
+    assert quality.sum == 0
+
+    # the largest final error over a whole window still fits 16 bits unsigned
+    for k in range(QUALITY_WINDOW, 2 * QUALITY_WINDOW):
+        quality.take(k, -48 if k % 2 else 48)
+    assert quality.value == 36864 < 1 << 16
+    assert QUALITY_WINDOW * 48 ** 2 < 1 << 22
+
+
+@pytest.mark.parametrize("name", CASES)
+def test_quality_of_case(name):
+    settings, result = run_case(name)
+    errors = [record.error for record in result.decoded]
+    assert all(abs(error) <= 48 for row in errors for error in row)
+    windows = len(errors) // QUALITY_WINDOW
+    assert len(result.windows) == windows
+    for window in range(windows):
+        chunk = errors[QUALITY_WINDOW * window:QUALITY_WINDOW * (window + 1)]
+        assert result.windows[window] == [sum(row[pair] ** 2 for row in chunk) >> 6 for pair in range(PAIRS)]
+    assert result.quality == (result.windows[-1] if windows else [0] * PAIRS)
+
+
+def test_quality_counts_from_restart():
+    settings, stimulus = load_case(CASE_ROOT / "workload")
+    first = DECODE_LAG + QUALITY_WINDOW
+
+    # a partial window is never shown
+    assert Receiver(settings).run(stimulus[:first - 1]).quality == [0] * PAIRS
+    whole = Receiver(settings).run(stimulus[:first])
+    assert len(whole.windows) == 1 and whole.quality != [0] * PAIRS
+    assert Receiver(settings).run(stimulus[:first + 700]).windows == whole.windows
+
+
+def test_quality_with_adaptation_off_and_frozen():
+    settings, result = run_case("fixed")
+    assert not settings.adapt_ffe and not settings.adapt_post and not settings.full_rate
+    assert len(result.windows) == 1 and all(result.quality)
+    frozen = Settings(taps=settings.taps, control=CTRL_ADAPT_FFE | CTRL_ADAPT_POST | CTRL_FREEZE, rate=settings.rate,
+                      mod_bound=settings.mod_bound, step=settings.step, seed_c16=settings.seed_c16,
+                      seed_p12=settings.seed_p12)
+    _, stimulus = load_case(CASE_ROOT / "fixed")
+    assert Receiver(frozen).run(stimulus).windows == result.windows
+
+
+def test_steady_quality_after_any_restart():
+    settings, result = run_case("steady")
+    assert settings == Settings(taps=settings.taps)
+    assert len({tuple(record.error) for record in result.decoded[1:]}) == 1
+    first, later = result.windows
+    assert first != later and len(set(later)) == PAIRS
+    _, stimulus = load_case(CASE_ROOT / "steady")
+    for restart in (1, 37, 500):
+        assert Receiver(settings).run(stimulus[restart:restart + DECODE_LAG + QUALITY_WINDOW]).windows == [first]
 
 
 def test_config_ends_with_reload():
