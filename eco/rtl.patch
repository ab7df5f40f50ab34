--- a/rtl/canoas_tdl.sv
+++ b/rtl/canoas_tdl.sv
@@ -248,6 +248,7 @@
       .odd_write_data    (odd_row[group * 128 +: 128]),
       .segment_threshold (segment_threshold),
       .dither            (dither[group * 128 +: 128]),
+      .row_underflow     (|group_underflow),
       .entry_bits        (entry_bits[group * 32 +: 32]),
       .underflow         (group_underflow[group])
     );
--- a/rtl/tdl_column_group.sv
+++ b/rtl/tdl_column_group.sv
@@ -24,6 +24,7 @@
   input  logic [127:0] odd_write_data,
   input  logic [7:0]   segment_threshold,
   input  logic [127:0] dither,
+  input  logic         row_underflow,
   output logic [31:0]  entry_bits,
   output logic         underflow
 );
@@ -64,11 +65,14 @@
     .underflow       (underflow)
   );
 
-  // Phase and blanking beside the lanes
+  // Phase and blanking beside the lanes. An underflow in any group blanks
+  // the whole entry row (Section 4.4, rule 2): row_underflow is the OR of
+  // the four groups' underflow registers, which stand at the same stage as
+  // blank.
   always_ff @(posedge clk) begin
     phase_check   <= group_phase;
     phase_blend   <= phase_check;
-    blank_product <= blank;
+    blank_product <= blank | row_underflow;
   end
 
   // Blend lanes
