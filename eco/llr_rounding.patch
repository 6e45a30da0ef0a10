--- a/rtl/sod_llr_unit.sv
+++ b/rtl/sod_llr_unit.sv
@@ -3,8 +3,10 @@
 // For one symbol we normalize alpha and beta to state 0 and register the 16
 // branch sums a(p) + g(p, s) + b(s). The second stage registers the minimum
 // sum over the symbols with each bit at 1 and at 0. The LLR of a bit is the
-// difference of its two minimums, halved toward minus infinity and
-// saturated, formed after the second register for the reorder buffer.
+// difference of its two minimums, halved toward zero and saturated, formed
+// after the second register for the reorder buffer. The sign bit of the
+// difference is added before the arithmetic shift, which on its own would
+// round toward minus infinity.
 module sod_llr_unit
   import sod_pkg::*;
 #(
@@ -50,9 +52,11 @@
     input logic signed [SUM_BITS-1:0] minimum_one,
     input logic signed [SUM_BITS-1:0] minimum_zero
   );
+    logic signed [SUM_BITS:0] difference;
     logic signed [SUM_BITS:0] half;
-    half = ($signed({minimum_one[SUM_BITS-1], minimum_one})
-          - $signed({minimum_zero[SUM_BITS-1], minimum_zero})) >>> 1;
+    difference = $signed({minimum_one[SUM_BITS-1], minimum_one})
+               - $signed({minimum_zero[SUM_BITS-1], minimum_zero});
+    half = (difference + $signed({{SUM_BITS{1'b0}}, difference[SUM_BITS]})) >>> 1;
     if (half > LLR_MAX) begin
       return LLR_BITS'(LLR_MAX);
     end
--- a/model/sod_model.py
+++ b/model/sod_model.py
@@ -139,7 +139,8 @@
 # LLR output stage
 
 def halve(difference):
-    return saturate(difference >> 1, LLR_MIN, LLR_MAX)
+    half = -(-difference >> 1) if difference < 0 else difference >> 1
+    return saturate(half, LLR_MIN, LLR_MAX)
 
 
 def histogram(llr_words):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -234,7 +234,7 @@
 
 
 LEVELS_FLAT_SAMPLE = -12
-LEVELS_FLAT_WORDS = 1024
+LEVELS_FLAT_WORDS = 1028
 LEVELS_FLAT_BIN = 28
 
 
@@ -246,6 +246,9 @@
 
     # On this table a run of words at -12 gives all 64 LLRs a magnitude of
     # 28, so the window over the case carries bin 28 into its upper half.
+    # The run is 4 words longer than 2^16 counts need, so that the margin
+    # below does not rest on the channel words, whose count in bin 28
+    # depends on the rounding of the halved differences.
     words += [constant_word(LEVELS_FLAT_SAMPLE)] * LEVELS_FLAT_WORDS
     gaps += [0] * LEVELS_FLAT_WORDS
     stream = model.stream_from_gaps(gaps, words)
@@ -362,7 +365,7 @@
      "through 17 to 27 at each position, so an LLR minimum wins its pair compare by 4"),
     ("levels", case_levels,
      "an asymmetric table (main tap 7, post-cursor 2, inner levels moved, offset 1) and its "
-     "matching channel, with a few gaps, then 1024 words at -12 back to back, whose LLRs "
+     "matching channel, with a few gaps, then 1028 words at -12 back to back, whose LLRs "
      "all have magnitude 28, so bin 28 passes 65,535 counts in one window"),
     ("levelchange", case_levelchange,
      "back to back, 100 words through the channel of table A and then 140 through that "
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -87,21 +87,55 @@
 # beta = (0, 3, 0, 0). The smallest metric of each symbol is
 #   s = 0: 36 (L = -9)   s = 1: 0 (L = -3)   s = 2: 0 (L = -3)   s = 3: 63
 # and adding b(s) gives the sums 36, 3, 0, 63.
-#   MSB: min over s = 2, 3 is 0, over s = 0, 1 is 3, so -3 >> 1 = -2
-#   LSB: min over s = 1, 2 is 0, over s = 0, 3 is 36, so -36 >> 1 = -18
+#   MSB: min over s = 2, 3 is 0, over s = 0, 1 is 3, so -3 / 2 gives -1
+#   LSB: min over s = 1, 2 is 0, over s = 0, 3 is 36, so -36 / 2 gives -18
 def test_halving_negative_odd_difference():
     detector = model.Detector()
     llrs = detector.symbol_llrs(model.Metrics.equal(), model.Metrics.from_true((0, 3, 0, 0)),
                                 detector.branch_metrics(-3))
-    assert llrs == (-2, -18)
+    assert llrs == (-1, -18)
 
-    assert model.halve(-3) == -2
-    assert model.halve(-1) == -1
+    assert model.halve(-3) == -1
+    assert model.halve(-1) == 0
     assert model.halve(3) == 1
     assert model.halve(-65) == -32
     assert model.halve(64) == 31
 
 
+# every difference of two 10-bit sums
+DIFFERENCES = range(1 - (1 << model.SUM_BITS), 1 << model.SUM_BITS)
+
+
+def test_halving_worked_examples():
+    assert model.halve(3) == 1
+    assert model.halve(-3) == -1
+
+
+def test_halving_is_symmetric():
+    # Below 64 in magnitude a half of either sign stays inside -31 to 31.
+    checked = 0
+    for difference in DIFFERENCES:
+        if abs(difference) >= 2 * (model.LLR_MAX + 1):
+            continue
+        assert model.halve(-difference) == -model.halve(difference), difference
+        checked += 1
+    assert checked == 127
+
+    # positive differences halve as before
+    assert all(model.halve(difference) == difference >> 1 for difference in range(64))
+
+
+def test_halving_saturates_at_both_ends():
+    assert model.halve(63) == 31
+    assert model.halve(-63) == -31
+    assert model.halve(-64) == -32
+    for difference in DIFFERENCES:
+        if difference >= 62:
+            assert model.halve(difference) == model.LLR_MAX, difference
+        if difference <= -64:
+            assert model.halve(difference) == model.LLR_MIN, difference
+
+
 def test_missing_neighbour_words():
     first = word_of([3, -9, 15, -21, 27, 0, -3, 9])
     second = word_of([-27, 21, -15, 9, -3, 3])
