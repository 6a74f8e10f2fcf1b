diff --git a/model/dpd_model.py b/model/dpd_model.py
index 42b80ab..55289b6 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -248,8 +248,10 @@ def per_sample(setting, count):
     return [setting] * count
 
 
-def actuator(samples, tables, pages=0, bypass=False):
-    """Samples are (i, q) or (i, q, valid); returns (i, q, valid) per sample."""
+def actuator(samples, tables, pages=0, bypass=False, clipped=None):
+    """Samples are (i, q) or (i, q, valid); returns (i, q, valid) per sample.
+
+    A list given as clipped gets one flag per sample, set where a valid output was saturated (SATURATED)."""
     count = len(samples)
     pages = per_sample(pages, count)
     bypass = per_sample(bypass, count)
@@ -261,6 +263,7 @@ def actuator(samples, tables, pages=0, bypass=False):
         current = (sample[0], sample[1]) if valid else (0, 0)
         assert all(-32768 <= part <= 32767 for part in current)
 
+        clip = False
         if bypass[n]:
             result = current
         else:
@@ -275,9 +278,13 @@ def actuator(samples, tables, pages=0, bypass=False):
             ]
             total_real = sum(branch[0] for branch in branches)
             total_imag = sum(branch[1] for branch in branches)
-            result = (sat16((total_real + 512) >> 10), sat16((total_imag + 512) >> 10))
+            rounded = ((total_real + 512) >> 10, (total_imag + 512) >> 10)
+            result = (sat16(rounded[0]), sat16(rounded[1]))
+            clip = valid and result != rounded
 
         outputs.append((result[0], result[1], valid))
+        if clipped is not None:
+            clipped.append(clip)
         lag2 = lag1
         lag1 = current
     return outputs
@@ -544,6 +551,7 @@ STATUS_DONE = 1 << 8
 STATUS_CAPTURE_ABORT = 1 << 9
 STATUS_SOLVE_FAIL = 1 << 10
 STATUS_DROPPED = 1 << 11
+STATUS_SATURATED = 1 << 14
 
 
 def capability(lanes=2):
diff --git a/model/test_dpd_model.py b/model/test_dpd_model.py
index d2bc0a3..0255d54 100644
--- a/model/test_dpd_model.py
+++ b/model/test_dpd_model.py
@@ -151,6 +151,24 @@ def test_actuator_rounding_and_saturation():
     assert dpd.table_index((4096, 0)) == 1
 
 
+def test_actuator_saturated_flag():
+    tables = [[dpd.gain_word(1025, 0)] * 64 + [dpd.gain_word(1024, 0)] * 64] + [[0] * 128 for _ in range(4)]
+    samples = [(32767, 0), (0, -32768), (32735, -32736), (32767, -32768, False)]
+    clipped = []
+    outputs = dpd.actuator(samples, tables, clipped=clipped)
+    assert [output[:2] for output in outputs] == [(32767, 0), (0, -32768), (32767, -32768), (0, 0)]
+    assert clipped == [True, True, False, False]
+
+    # unity gain and bypass reproduce full scale without a clip
+    clipped = []
+    outputs = dpd.actuator(samples, tables, pages=1, clipped=clipped)
+    assert [output[:2] for output in outputs[:2]] == [(32767, 0), (0, -32768)]
+    assert clipped == [False, False, False, False]
+    clipped = []
+    dpd.actuator(samples, tables, bypass=True, clipped=clipped)
+    assert clipped == [False] * 4
+
+
 def test_uplink_drops():
     uplink = [0, 1, 0, 0, 0, 0, 0, 0]
     accept = dpd.uplink_accept(uplink)
