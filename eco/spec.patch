--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -261,9 +261,10 @@
 
 1. A segment whose rows r and r + 1 both lie outside the image gives 0 in
    every column of its group. No flag is set.
-2. A segment with a row inside the image that is not present in the skew
-   buffer (Section 5.2) gives 0 in every column of its group and sets the
-   underflow flag.
+2. A segment in which any group has a row inside the image that is not
+   present in the skew buffer (Section 5.2) gives 0 in all 128 columns of
+   its entry row and sets the underflow flag. Releases 1.0 to 1.3 gave 0
+   only in the columns of the group that missed the row.
 3. A single row outside the image supplies pixels of 0 to the blend.
 
 The first and last image rows are therefore blended against zero, while
@@ -504,13 +505,21 @@
                   an update that clears ``enable``
 config_rate       six updates during an exposure, slopes of +64 and -64,
                   reads 512 rows behind W
-errors            underflow, overrun, framing and blanking, flag clears
+errors            underflow, overrun, framing and blanking, flag clears,
+                  underflow in one group while the others read their rows
 reset_core        ``rst_n`` alone, Section 10.2
 reset_ring        ``ring_rst_n`` alone, Section 10.2
 reset_both        both resets, Section 10.2, with seed 3
 random            random updates, stage motion and pixel stream, seed 7
 ================  ============================================================
 
+The one-group underflow case at the end of errors can also be run alone
+with ``+test=one_group_underflow``. Group 3 at a slope of +32 rows and
+group 0 at -32 miss the held-back last image row while the other three
+groups read present rows. Groups 1 and 2 lie between their neighbours, so
+they can miss a row alone only while a neighbour reads wholly outside the
+image.
+
 10.2 Resets
 -----------
 
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -174,8 +174,8 @@
 The specification allows the stage to stand at ``start_row`` - 193 when
 ``enable`` rises. At the largest slopes, where group 3 lies 192 rows
 ahead, the first shift then starts within two cycles and reads image row 0
-before it can have been written. Group 3 is blanked in that segment and the
-underflow flag sets. One more row of run-up, as in step 1, avoids this.
+before it can have been written. That segment gives 0 in all 128 columns and
+the underflow flag sets. One more row of run-up, as in step 1, avoids this.
 
 A stage that is further on when ``enable`` rises starts catch-up shifts,
 one each 20 cycles, with the overrun flag. A stage moving back starts
