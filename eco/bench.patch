--- a/tb/canoas_tdl_tb.sv
+++ b/tb/canoas_tdl_tb.sv
@@ -120,6 +120,15 @@
     return value[19] ? int'(value) - (1 << 20) : int'(value);
   endfunction
 
+  function automatic string underflow_groups(bit [7:0] groups);
+    string text;
+    text = "";
+    for (int g = 0; g < 4; g++) begin
+      if (groups[2 * g +: 2] == 2'd2) text = {text, (text == "") ? "" : " and ", $sformatf("%0d", g)};
+    end
+    return text;
+  endfunction
+
   // ==========================================================================
   // Ring configuration
   // ==========================================================================
@@ -235,6 +244,8 @@
     int         stat_late_edge;
     int         stat_far;
     int         stat_first_row;
+    int         stat_lone [4];
+    int         stat_lone_present [4];
     int         lookahead;
     int         cfg_shifts [int];
     bit [15:0]  seen [4][64];
@@ -290,6 +301,8 @@
       stat_late_edge = 0;
       stat_far       = 0;
       stat_first_row = -1;
+      foreach (stat_lone[g]) stat_lone[g] = 0;
+      foreach (stat_lone_present[g]) stat_lone_present[g] = 0;
       lookahead      = 0;
       foreach (seen[g, k]) seen[g][k] = '0;
     endfunction
@@ -349,6 +362,8 @@
       m.stat_late_edge   = stat_late_edge;
       m.stat_far         = stat_far;
       m.stat_first_row   = stat_first_row;
+      m.stat_lone        = stat_lone;
+      m.stat_lone_present = stat_lone_present;
       m.lookahead        = lookahead;
       m.cfg_shifts       = cfg_shifts;
       m.seen             = seen;
@@ -406,6 +421,10 @@
       if (o.stat_underflow > stat_underflow) stat_underflow = o.stat_underflow;
       if (o.stat_overrun > stat_overrun) stat_overrun = o.stat_overrun;
       if (o.stat_framing > stat_framing) stat_framing = o.stat_framing;
+      for (int g = 0; g < 4; g++) begin
+        if (o.stat_lone[g] > stat_lone[g]) stat_lone[g] = o.stat_lone[g];
+        if (o.stat_lone_present[g] > stat_lone_present[g]) stat_lone_present[g] = o.stat_lone_present[g];
+      end
       foreach (seen[g, k]) seen[g][k] &= o.seen[g][k];
     endfunction
 
@@ -496,9 +515,11 @@
       int         column, a, b, level;
       bit         exposable;
       bit [7:0]   groups;
+      int         missing, missing_group;
       c      = configs[shift_cfg];
-      row    = '0;
-      groups = '0;
+      row     = '0;
+      groups  = '0;
+      missing = 0;
       for (int g = 0; g < 4; g++) begin
         r0  = shift_row[g] - 20'(s);
         r1  = r0 + 20'd1;
@@ -516,6 +537,8 @@
         if ((in0 && !present(int'(k0))) || (in1 && !present(int'(k1)))) begin
           set_underflow = 1;
           stat_underflow++;
+          missing++;
+          missing_group = g;
           if (!in0 || !in1) stat_late_edge++;
           groups[2 * g +: 2] = 2'd2;
           continue;
@@ -535,6 +558,15 @@
         if (in0 && k0 < 64) seen[g][k0] |= 16'(1 << s);
         if (in1 && k1 < 64) seen[g][k1] |= 16'(1 << s);
       end
+
+      // An underflow in any group blanks all 128 columns. A segment in
+      // which one group alone underflows while another would expose counts
+      // for the one-group underflow case.
+      if (missing == 1 && row != 0) begin
+        stat_lone[missing_group]++;
+        if (groups == 8'(2 << (2 * missing_group))) stat_lone_present[missing_group]++;
+      end
+      if (missing != 0) row = '0;
       due.push_back('{cycle: n + 6, segment: 4'(s), row: row, groups: groups,
                        first_row: shift_row[0] - 20'(s) - shift_start_row, written: 20'(written)});
     endfunction
@@ -603,6 +635,9 @@
             kill($sformatf("cycle %0d: entry_valid low where segment %0d is due", n - 1, e.segment));
           end else if (es != e.segment) begin
             kill($sformatf("cycle %0d: entry_segment %0d, expected %0d", n - 1, es, e.segment));
+          end else if (er != e.row && underflow_groups(e.groups) != "") begin
+            kill($sformatf("cycle %0d: segment %0d entry_row %032h with underflow in group %s, expected 0 in all 128 columns (image row %0d in group 0, %0d rows written)",
+                           n - 1, es, er, underflow_groups(e.groups), signed20(e.first_row), e.written));
           end else if (er != e.row) begin
             kill($sformatf("cycle %0d: segment %0d entry_row %032h, expected %032h (groups %08b, image row %0d in group 0, %0d rows written)",
                            n - 1, es, er, e.row, e.groups, signed20(e.first_row), e.written));
@@ -2141,6 +2176,99 @@
     pix_stop_at   = NEVER;
     pix_row_limit = image_rows;
     wait_clk(200);
+
+    run_one_group_underflow();
+  endtask
+
+  // ==========================================================================
+  // Run: errors, underflow in one group
+  // ==========================================================================
+
+  // The last image row is held back, and the groups lie 32 rows apart, so
+  // they reach the missing row 32 shifts apart and each reads it in 17
+  // shifts. At a slope of +32 group 3 finds it missing while the other three
+  // read present rows, and then group 2 while group 3 is past the image. At
+  // -32 the order turns round for groups 0 and 1. Since the rows of a group
+  // lie between those of its neighbours, group 1 or 2 can miss a row alone
+  // only beside a group that is wholly outside the image.
+  task automatic run_one_group_underflow();
+    bit [704:0] words [$];
+    bit [127:0] thresholds;
+    int         start_row, image_rows, group, slope_rows, first;
+    int         lone, present, underflow_before, lone_before, present_before;
+    int         order [4] = '{3, 2, 0, 1};
+    start_row  = 420000 + seed % 41;
+    image_rows = 150;
+    thresholds = ramp(24, 6);
+    words.push_back(ring_word(0, 20'(start_row), 20'(image_rows), 0, thresholds, '0, 4'b1111));
+    words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(32.0), thresholds, '0, 4'b0000));
+    words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(32.0), thresholds, '0, 4'b0001));
+    words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(-32.0), thresholds, '0, 4'b0001));
+    words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(-32.0), thresholds, '0, 4'b0001));
+    words.push_back(ring_word(0, 20'(start_row), 20'(image_rows), 0, thresholds, '0, 4'b1111));
+    stream_plans(words);
+
+    // Stop any exposure and clear every flag
+    stage_rate(0.0);
+    ring_to_plan(0);
+    ring_update_now();
+    ring_idle(16);
+    pix_on = 0;
+    pix_restart();
+    pix_kinds.delete();
+    pix_bad        = 0;
+    pix_value      = -1;
+    pix_drop_pct   = 0;
+    pix_hold_until = 0;
+    pix_stop_at    = NEVER;
+
+    // Exposure with every image row but the last
+    ring_to_plan(1);
+    stage_place(start_row - 196, 0.37);
+    stage_every   = 1;
+    stage_on      = 1;
+    pix_row_limit = pix_rows + image_rows - 1;
+    pix_on        = 1;
+    ring_update_now();
+    ring_idle(16);
+
+    for (int i = 0; i < 4; i++) begin
+      group      = order[i];
+      slope_rows = (i < 2) ? 32 : -32;
+      first      = start_row + image_rows - 2 - slope_rows * group;
+
+      // Parked short of the first shift that reads the missing row
+      stage_rate(20.0);
+      wait_row(first - 3, (first - int'(model().last_row)) * 20 + 400);
+      stage_rate(0.0);
+      wait_clk(60);
+      expect_flags(5'b11111, 5'b00000, $sformatf("before the underflow of group %0d", group));
+
+      note             = $sformatf("the one-group underflow of group %0d", group);
+      underflow_before = model().stat_underflow;
+      lone_before      = model().stat_lone[group];
+      present_before   = model().stat_lone_present[group];
+      stage_rate(20.0);
+      wait_row(first + 17, 25 * 20);
+      stage_rate(0.0);
+      wait_clk(60);
+      lone    = model().stat_lone[group] - lone_before;
+      present = model().stat_lone_present[group] - present_before;
+      $display("%0d segments with underflow in group %0d alone, %0d of them with the other three groups present",
+               lone, group, present);
+      if (lone == 0) fail($sformatf("bench: no segment with underflow in group %0d alone", group));
+      if (model().stat_underflow - underflow_before != lone) fail("bench: underflow in more than one group");
+      if ((group == 0 || group == 3) && present == 0) fail("bench: the other three groups did not read present rows");
+      expect_flags(5'b11111, 5'b00010, $sformatf("after the underflow of group %0d", group));
+      note = "";
+
+      // Clear underflow, and turn the slope round after group 2
+      ring_to_plan(i + 2);
+      ring_update_now();
+      ring_idle(16);
+    end
+    pix_on = 0;
+    wait_clk(100);
   endtask
 
   // ==========================================================================
@@ -2599,6 +2727,7 @@
       "ring":         run_ring();
       "config_rate":  run_config_rate();
       "errors":       run_errors();
+      "one_group_underflow": run_one_group_underflow();
       "reset_core":   run_reset_core();
       "reset_ring":   run_reset_ring();
       "reset_both":   run_reset_both();
