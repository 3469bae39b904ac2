diff -ruN a/model/line.py b/model/line.py
--- a/model/line.py	2026-12-23 04:30:17.075028765 +0000
+++ b/model/line.py	2026-12-23 04:30:17.085699524 +0000
@@ -243,3 +243,38 @@
     wrap_share = sum(1 for row in counted for wrap in row if wrap) / (PAIRS * case.symbols)
     return LineOutput(stimulus, data[first:first + case.symbols], seed_c16, seed_p12, wrap_share, clips,
                       correction_clips)
+
+
+# CONVERGED LINE
+
+def flat_line(symbols, bound, postcursors, noise, seed):
+    """Samples of a flat channel at main tap 1.0, whose FFE output is y = 32 a[k] + p a[k-1] + 2B m plus noise.
+
+    The ADC carries y / 2 rounded and the correction lane the rest, both with the main-tap sample of the
+    symbol. Returns the data, the stimulus and the share of pair symbols on which the modulo wrapped.
+    """
+    rng = random.Random(seed)
+    encoder = Encoder(rng.randrange(8))
+    modulus = 2 * bound
+    previous = [0] * PAIRS
+    data, samples, wraps = [], [], []
+    for _ in range(WARMUP + symbols + 1):
+        byte = rng.randrange(256)
+        point = encoder.step(byte)
+        adc, corr, wrapped = [], [], 0
+        for pair in range(PAIRS):
+            value = LEVEL * point[pair] + postcursors[pair] * previous[pair]
+            y = (value + bound) % modulus - bound
+            wrapped += y != value
+            y += rng.randint(-noise, noise)
+            x = math.floor(y / 2 + 0.5)
+            adc.append(x)
+            corr.append(2 * (y - 2 * x))
+        previous = point
+        data.append(byte)
+        samples.append((adc, corr))
+        wraps.append(wrapped)
+
+    # sample n carries the main tap of symbol n + 1
+    share = sum(wraps[WARMUP:WARMUP + symbols]) / (PAIRS * symbols)
+    return data[WARMUP:WARMUP + symbols], samples[WARMUP + 1:WARMUP + symbols + 1], share
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-23 04:30:17.075736111 +0000
+++ b/model/make_cases.py	2026-12-23 04:30:17.085894309 +0000
@@ -4,7 +4,7 @@
 from dataclasses import dataclass
 from pathlib import Path
 
-from line import ChannelShape, LineCase, LineOutput, generate
+from line import ChannelShape, LineCase, LineOutput, flat_line, generate
 from rxdsp_model import (ADDRESS_CTRL, ADDRESS_FFE_SEED, ADDRESS_MOD_BOUND, ADDRESS_POST_SEED, ADDRESS_RATE,
                          ADDRESS_STEP, CTRL_ADAPT_FFE, CTRL_ADAPT_POST, CTRL_FREEZE, CTRL_RELOAD, DECODE_LAG,
                          DEFAULT_TAPS, PAIRS, QUALITY_WINDOW, Encoder, Receiver, Settings, ffe_address,
@@ -32,6 +32,8 @@
     jammed: bool = False
     extreme_seeds: bool = False
     offsets: tuple = None       # fixed ADC sample of each pair, with the partner sending the zero point
+    postcursors: tuple = None   # flat line of these postcursor taps, with exact seeds
+    noise: int = 0              # largest noise of the flat line, FFE output LSB
 
     @property
     def full_rate(self):
@@ -64,6 +66,8 @@
          extreme_seeds=True),
     Case("steady", "Zero point with a fixed offset on each pair at reset values, the same SQ after any restart",
          0, 2208, 0, 0, 21, ChannelShape(), step=0, offsets=(2, 4, 6, -7)),
+    Case("converged", "Flat line, exact seeds and STEP 0, so that a correct LMS moves no tap",
+         0, 8192, 10, ADAPT, 22, ChannelShape(), step=0, postcursors=(8, 9, 10, 11), noise=3),
 )
 
 
@@ -165,9 +169,20 @@
     return LineOutput(stimulus, [ZERO_POINT] * case.symbols, reset.seed_c16, reset.seed_p12, 0.0, 0, 0)
 
 
+def converged_line(case, taps):
+    """The partner's postcursors are exact seeds on top of the reset FFE, whose main tap 1.0 fits the flat line."""
+    bound = 80 + case.mod_bound
+    data, stimulus, wrap_share = flat_line(case.symbols, bound, case.postcursors, case.noise, case.seed)
+    reset = Settings(taps=taps)
+    seed_p12 = [16 * postcursor for postcursor in case.postcursors]
+    return LineOutput(stimulus, data, reset.seed_c16, seed_p12, wrap_share, 0, 0)
+
+
 def make_case(case, taps, folder):
     if case.offsets:
         line = steady_line(case, taps)
+    elif case.postcursors:
+        line = converged_line(case, taps)
     else:
         line = generate(LineCase(case.symbols, case.full_rate, 80 + case.mod_bound, case.seed, taps, case.shape,
                                  overdrive=case.overdrive, jammed=case.jammed))
@@ -290,7 +305,10 @@
 drives every saturation and fold of the datapath, so only its bit-exact
 outputs are checked. The steady case has no line: the partner repeats the
 zero point and each pair carries a fixed offset, so every final error is
-the same and any restart gives the same ``SQ``. The make script prints the
+the same and any restart gives the same ``SQ``. The converged case has a
+flat line instead, with the partner's postcursors as seeds, uniform noise of
+up to 3 LSB at the FFE output and ``STEP`` 0, so the equalizer starts
+converged and a correct update moves no tap. The make script prints the
 figures below. Wraps is the share of pair symbols on which the partner's
 modulo wrapped, and PM spread is the largest path-metric spread.
 
diff -ruN a/model/rxdsp_model.py b/model/rxdsp_model.py
--- a/model/rxdsp_model.py	2026-12-23 04:30:17.075254428 +0000
+++ b/model/rxdsp_model.py	2026-12-23 04:30:17.086140881 +0000
@@ -504,6 +504,12 @@
         return word
 
 
+def lms_round(value):
+    """value / 256 rounded to the nearest integer, halves away from zero."""
+    magnitude = (abs(value) + 128) >> 8
+    return magnitude if value >= 0 else -magnitude
+
+
 class LmsPair:
     def __init__(self, taps, c16, p12):
         self.taps = taps
@@ -525,9 +531,9 @@
     def close_segment(self, settings):
         accumulated = (list(self.acc), self.accp)
         if settings.adapt_ffe and not settings.freeze:
-            self.c16 = [sat(c - ((a << settings.ffe_step) >> 8), 16) for c, a in zip(self.c16, self.acc)]
+            self.c16 = [sat(c - lms_round(a << settings.ffe_step), 16) for c, a in zip(self.c16, self.acc)]
         if settings.adapt_post and not settings.freeze:
-            self.p12 = sat(self.p12 + ((self.accp << settings.post_step) >> 8), 12)
+            self.p12 = sat(self.p12 + lms_round(self.accp << settings.post_step), 12)
         self.acc = [0] * self.taps
         self.accp = 0
         return accumulated
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 04:30:17.075404940 +0000
+++ b/model/test_model.py	2026-12-23 04:30:17.086295992 +0000
@@ -8,7 +8,8 @@
 from rxdsp_model import (ADDRESS_FFE_LIVE, ADDRESS_POST_LIVE, ADDRESS_QUALITY, CTRL_ADAPT_FFE, CTRL_ADAPT_POST,
                          CTRL_FREEZE, DECODE_LAG, PAIRS, PATTERN0_SIZE, PATTERNS, PM_MODULUS, QUALITY_WINDOW, SEED_ONE,
                          Encoder, Receiver, Settings, SignalQuality, branch, fold_postcursor, fold_sample, ffe_address,
-                         first_error_free, pattern_size, point_levels, point_number, predecessor, unsigned)
+                         first_error_free, lms_round, pattern_size, point_levels, point_number, predecessor,
+                         unsigned)
 
 CASES = [case.name for case in make_cases.CASES]
 DECODING = [case.name for case in make_cases.CASES if case.decodes]
@@ -263,6 +264,12 @@
     assert result.live_p12 != settings.seed_p12
 
 
+def test_lms_round_is_symmetric():
+    assert [lms_round(value) for value in (-384, -383, -129, -128, -127, 0, 127, 128, 383, 384)] == \
+        [-2, -1, -1, -1, 0, 0, 0, 1, 1, 2]
+    assert all(lms_round(-value) == -lms_round(value) for value in range(-5000, 5001))
+
+
 def test_overdriven_reaches_every_limit():
     settings, result = run_case("overdriven")
     bound = settings.bound
@@ -282,9 +289,9 @@
     for segment in result.segments:
         for pair in range(PAIRS):
             for tap in range(settings.taps):
-                raw = live_c16[pair][tap] - ((segment.acc[pair][tap] << settings.ffe_step) >> 8)
+                raw = live_c16[pair][tap] - lms_round(segment.acc[pair][tap] << settings.ffe_step)
                 clipped_c16 += raw != segment.live_c16[pair][tap]
-            raw = live_p12[pair] + ((segment.accp[pair] << settings.post_step) >> 8)
+            raw = live_p12[pair] + lms_round(segment.accp[pair] << settings.post_step)
             clipped_p12 += raw != segment.live_p12[pair]
         live_c16, live_p12 = segment.live_c16, segment.live_p12
     assert clipped_c16 and clipped_p12
