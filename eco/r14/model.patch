diff -ruN a/model/rxdsp_model.py b/model/rxdsp_model.py
--- a/model/rxdsp_model.py	2026-12-23 03:52:20.278907275 +0000
+++ b/model/rxdsp_model.py	2026-12-23 03:52:20.285853080 +0000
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
