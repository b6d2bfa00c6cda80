diff -ruN a/tb/tb_naknek_spm.sv b/tb/tb_naknek_spm.sv
--- a/tb/tb_naknek_spm.sv	2026-12-26 13:19:41.128382162 +0000
+++ b/tb/tb_naknek_spm.sv	2026-12-26 13:19:41.131988873 +0000
@@ -726,8 +726,10 @@
       "fill":         begin
                         test_fill();
                         test_park_count();
+                        test_open_race();
                       end
       "park_count":   test_park_count();
+      "open_race":    test_open_race();
       "flush":        test_flush();
       "errors":       test_errors();
       "partial":      test_partial();
@@ -2859,6 +2861,125 @@
   endtask
 
   // ==========================================================================
+  // Test: OPEN racing the close of its own tag
+  // ==========================================================================
+
+  // clk cycles after which clk and hclk return to the same phase
+  function automatic int phase_repeat_cycles();
+    longint clk_ps = 2 * longint'($rtoi(period_ns * 500.0 + 0.5));
+    longint hclk_ps = 2 * longint'($rtoi(hperiod_ns * 500.0 + 0.5));
+    longint a = clk_ps;
+    longint b = hclk_ps;
+    while (b != 0) begin
+      longint r = a % b;
+      a = b;
+      b = r;
+    end
+    return int'(hclk_ps / a);
+  endfunction
+
+  // Tag 24 is opened again on its own line while the line's last beat is
+  // on its way. Every point starts the AHB write at the same phase of the
+  // two clocks and sends the last beat one clk cycle later than the point
+  // before, so the close moves one cycle at a time across the cycle that
+  // serves the OPEN. Those cycles are not visible at the pins, so the
+  // points are placed by their codes: the first point that finds the tag
+  // still open (code 2) is served in the cycle of the close, and the point
+  // before it in the cycle after, the only one in which code 4 is allowed.
+  localparam int RACE_POINTS = 12;
+  localparam int RACE_LEAD   = 4;
+
+  function automatic string race_place(int after);
+    string side = "after";
+    string unit = "cycles";
+    if (after == 0) return "in the cycle of its close";
+    if (after < 0) side = "before";
+    if (after == 1 || after == -1) unit = "cycle";
+    return $sformatf("%0d %s %s its close", after < 0 ? -after : after, unit, side);
+  endfunction
+
+  task automatic test_open_race();
+    localparam int LINE = 300, TAG = 24;
+    bit [31:0] word = cmd_word(OPEN, TAG, LINE, 1);
+    int repeat_cycles = phase_repeat_cycles();
+    int codes [RACE_POINTS];
+    int first_busy = -1;
+    longint phase;
+    string seen = "";
+
+    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
+    phase = (cyc + 1) % repeat_cycles;
+    for (int k = 0; k < RACE_POINTS; k++) begin
+      logic [127:0] beats [4];
+      bit [31:0] data;
+      ahb_result_t r;
+      longint closed;
+      int last;
+
+      // all beats but the last
+      for (int b = 0; b < 4; b++) beats[b] = rand128();
+      host.tag_cmd(OPEN, TAG, LINE, 1, R_OK);
+      for (int b = 0; b < 3; b++) void'(fill.push(TAG, LINE, 2'(b), beats[b]));
+      wait_fill_idle();
+
+      // last beat and OPEN
+      do cycles(1); while (cyc % repeat_cycles != phase);
+      last = fill.push(TAG, LINE, 2'd3, beats[3], 0, cyc + RACE_LEAD + k);
+      host.ahb_xfer(1, A_TAG_CMD, word, 3'b010, 0, NONSEQ, r);
+      if (r.err || r.aborted) report("OPEN race: TAG_CMD answered ERROR or aborted");
+      while (!fill.done(last)) cycles(1);
+      closed = model.tclosed[TAG];
+
+      host.reg_raw(A_CMD_STATUS, data);
+      codes[k] = data;
+      if (data == R_OK) begin
+        if (model.tag_command(word, r.t_start > closed ? r.t_start : closed) != R_OK)
+          report("bench: OPEN race: the model refuses the OPEN");
+        model.command_done(r.t_end);
+        for (int b = 0; b < 4; b++) void'(fill.push(TAG, LINE, 2'(b), rand128()));
+        wait_fill_idle();
+      end else if (data == R_TAG_BUSY || data == R_TAG_OVERLAP)
+        model.cmd_status = data;
+      else
+        report($sformatf("OPEN race: tag %0d gave code %0d at point %0d", TAG, data, k));
+      host.reg_check(A_CMD_STATUS);
+      host.wait_tag_done(TAG);
+      host.reg_write(done_reg(TAG), 32'(1) << (TAG % 32));
+
+      // A refused OPEN leaves the line valid with the beats just sent
+      read_lines(LINE, 1);
+    end
+
+    // codes against the place of each point
+    foreach (codes[k]) begin
+      seen = {seen, $sformatf(" %0d", codes[k])};
+      if (codes[k] == R_TAG_BUSY && first_busy < 0) first_busy = k;
+    end
+    $display("open race sweep: codes%s, first code 2 at point %0d of %0d", seen, first_busy, RACE_POINTS);
+    if (first_busy < 3 || first_busy > RACE_POINTS - 3)
+      report($sformatf("OPEN race: the sweep does not reach from three cycles after the close of tag %0d to two before it (codes%s)",
+                       TAG, seen));
+    foreach (codes[k]) begin
+      int after = first_busy - k;
+      bit ok;
+      string want;
+      if (after <= 0) begin
+        ok = codes[k] == R_TAG_BUSY;
+        want = "2";
+      end else if (after == 1) begin
+        ok = codes[k] == R_OK || codes[k] == R_TAG_OVERLAP;
+        want = "0 or 4";
+      end else begin
+        ok = codes[k] == R_OK;
+        want = "0";
+      end
+      if (!ok)
+        report($sformatf("OPEN race: tag %0d served %s gave code %0d, expected %s (codes%s)",
+                         TAG, race_place(after), codes[k], want, seen));
+    end
+  endtask
+
+  // ==========================================================================
   // Test: short mixed run for the four-state check
   // ==========================================================================
 
