--- a/model/canoas_tdl_model.py
+++ b/model/canoas_tdl_model.py
@@ -427,6 +427,10 @@
             underflow |= missing
             for i, bit in enumerate(bits):
                 word |= bit << (low + i)
+
+        # A missing row in any group blanks all 128 columns
+        if underflow:
+            word = 0
         shift.bits[segment] = word
         return underflow
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -314,6 +314,32 @@
     assert bench.entries[3948].entry_row == 0
 
 
+# With the last of 150 image rows held back and 32 rows between groups, the
+# shift for row 1052 is the first in which group 3 reads image row 149, and
+# the shift for row 1084 the first in which group 2 does, with group 3 then
+# past the image. Every row that is present exposes all its columns.
+def test_blanking_missing_row_one_group():
+    config = reference.Config(enable=1, start_row=1000, image_rows=150, slope=32 << 12,
+                              thresholds=[20] * 16)
+    bench = Bench(reference, config, [[9] * 128] * 149, stepping_stage(806))
+    bench.run_to(5580)
+    log = {shift.row: shift for shift in bench.sim.shift_log}
+
+    for row, group in ((1052, 3), (1084, 2)):
+        segment_0 = 20 * (row - 806) + 8
+        reads = log[row].reads[0]
+        assert reads[group][1] is reference.MISSING
+        assert sum(read[1] is reference.MISSING for read in reads) == 1
+        assert bench.entries[segment_0 - 20].entry_row == (1 << 32 * (group + 1)) - 1
+        assert bench.entries[segment_0].entry_valid == 1
+        assert bench.entries[segment_0].entry_row == 0
+
+    assert all(read[0] == [9] * 32 for read in log[1052].reads[0][:3])
+    assert log[1084].reads[0][3] == (reference.OUTSIDE, reference.OUTSIDE)
+    assert (bench.flags[4907] >> UNDERFLOW) & 1 == 0
+    assert (bench.flags[4928] >> UNDERFLOW) & 1 == 1
+
+
 # ----------------------------------------------------------------------------
 # Start of an exposure
 # ----------------------------------------------------------------------------
