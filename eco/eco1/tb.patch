diff -ruN a/model/spm_model.sv b/model/spm_model.sv
--- a/model/spm_model.sv	2026-12-26 09:16:34.463495639 +0000
+++ b/model/spm_model.sv	2026-12-26 09:44:19.262972268 +0000
@@ -38,6 +38,14 @@
   localparam int SETTLE        = 24;
   localparam int VALIDATE_SLACK = 8;
 
+  // Park count bounds, in clk cycles. A fill's last beat can wait in the
+  // write queue, so its line may stay pending for a while after the beat.
+  // An access with every earlier response taken is decided within the
+  // arbitration bound of eight cycles, plus the request register's edge.
+  localparam int FILL_LAG      = 48;
+  localparam int DECIDE_LAG    = 10;
+  localparam int REVISION      = 2;
+
   typedef enum bit [1:0] {L_NONE = 0, L_VALID = 1, L_PENDING = 2} line_state_t;
   typedef enum bit [1:0] {T_FREE = 0, T_OPEN = 1, T_CANCELLING = 2, T_FENCED = 3} tag_state_t;
 
@@ -70,6 +78,7 @@
   localparam bit [11:0] A_TAG_OPEN1     = 12'h02C;
   localparam bit [11:0] A_TAG_FENCE0    = 12'h030;
   localparam bit [11:0] A_TAG_FENCE1    = 12'h034;
+  localparam bit [11:0] A_PARK_COUNT    = 12'h038;
   localparam bit [11:0] A_PARK_LINE0    = 12'h040;
   localparam bit [11:0] A_TAG_INFO      = 12'h100;
 
@@ -99,6 +108,30 @@
     longint    taken;
   } wb_beat_t;
 
+  // A spell in which a line is pending: it starts somewhere in
+  // [start_lo, start_hi] and ends somewhere in [end_lo, end_hi]
+  typedef struct {
+    longint    start_lo;
+    longint    start_hi;
+    longint    end_lo;
+    longint    end_hi;
+  } pend_t;
+
+  // A core access from its handshake until its response is taken
+  typedef struct {
+    int        line;
+    longint    taken;
+    longint    ready;
+    longint    seen;
+  } park_access_t;
+
+  // An access that may have parked, with the window of its first park
+  typedef struct {
+    longint    lo;
+    longint    hi;
+    bit        sure;
+  } park_t;
+
   // A beat that races the close of its tag may be logged either way
   typedef struct {
     longint    t;
@@ -193,6 +226,17 @@
     access_t     outstanding [4][$];
     longint      port_event [4];
 
+    // park count: pending spells, accesses in flight and parks since the
+    // last write or reset, those long settled folded into two counts
+    pend_t        pend [LINES][$];
+    park_access_t in_flight [4][$];
+    park_t        parks [$];
+    int           park_base;
+    longint       park_folded_sure;
+    longint       park_folded_maybe;
+    longint       park_write_lo;
+    longint       park_write_hi;
+
     // fill beats accepted and not yet known to be written
     int          recent_beats [$];
     longint      recent_beat_time [$];
@@ -274,6 +318,14 @@
       count_clear_time = now;
       line_event_time = now;
       for (int p = 0; p < 4; p++) outstanding[p].delete();
+      for (int l = 0; l < LINES; l++) pend[l].delete();
+      for (int p = 0; p < 4; p++) in_flight[p].delete();
+      parks.delete();
+      park_base = 0;
+      park_folded_sure = 0;
+      park_folded_maybe = 0;
+      park_write_lo = now;
+      park_write_hi = now;
       recent_beats.delete();
       recent_beat_time.delete();
     endfunction
@@ -319,6 +371,14 @@
       a.taken = taken;
       outstanding[port].push_back(a);
       port_event[port] = taken;
+      begin
+        park_access_t f;
+        f.line = addr >> 3;
+        f.taken = taken;
+        f.ready = (in_flight[port].size() == 0) ? taken : NEVER;
+        f.seen = NEVER;
+        in_flight[port].push_back(f);
+      end
       if (trace) $display("%0d core%0d %s 0x%03x mask %02x", taken, port, write ? "store" : "load", addr, mask);
       if (write && mask != 0) note_bank_word(addr);
     endfunction
@@ -365,6 +425,11 @@
         return fail($sformatf("core%0d: response with no request outstanding", port));
       a = outstanding[port].pop_front();
       port_event[port] = seen;
+      foreach (in_flight[port][i])
+        if (in_flight[port][i].seen == NEVER) begin
+          in_flight[port][i].seen = seen;
+          break;
+        end
       if (trace) $display("%0d core%0d answer 0x%03x error %b data %016x", seen, port, a.addr, error, rdata);
       w = a.addr;
       line = w >> 3;
@@ -608,6 +673,7 @@
       if (arrived[line] == 4'hF) begin
         lstate[line] = L_VALID;
         fill_time[line] = taken;
+        pend_end(line, taken, taken + FILL_LAG);
       end
       if (toutstanding[tag] == 0) begin
         tstate[tag] = T_FREE;
@@ -745,6 +811,7 @@
             lstate[l] = L_PENDING;
             arrived[l] = 0;
             snap_ok[l] = 0;
+            pend_begin(l, start);
           end
           tstate[tag] = T_OPEN;
           tfirst[tag] = first;
@@ -757,6 +824,7 @@
           tstate[tag] = T_CANCELLING;
           for (int l = tfirst[tag]; l < tfirst[tag] + tcount[tag]; l++)
             if (lstate[l] != L_VALID) begin
+              if (lstate[l] == L_PENDING) pend_end(l, start, NEVER);
               host_op[l] = H_CANCEL;
               host_prev[l] = lstate[l];
               host_lo[l] = start;
@@ -789,13 +857,18 @@
       cmd_status = cmd_code;
       case (cmd_op)
         H_OPEN:
-          for (int l = cmd_first; l < cmd_first + cmd_count; l++)
+          for (int l = cmd_first; l < cmd_first + cmd_count; l++) begin
             if (host_op[l] == H_OPEN && host_hi[l] == NEVER) host_hi[l] = done;
+            if (pend[l].size() > 0 && pend[l][$].start_hi == NEVER) pend[l][$].start_hi = done;
+          end
         H_CANCEL: begin
           tstate[cmd_tag] = T_FENCED;
           tevent[cmd_tag] = done;
           for (int l = tfirst[cmd_tag]; l < tfirst[cmd_tag] + tcount[cmd_tag]; l++)
-            if (host_op[l] == H_CANCEL && host_hi[l] == NEVER) host_hi[l] = done;
+            if (host_op[l] == H_CANCEL && host_hi[l] == NEVER) begin
+              host_hi[l] = done;
+              if (pend[l].size() > 0 && pend[l][$].end_hi == NEVER) pend[l][$].end_hi = done;
+            end
           line_event_time = done;
         end
         H_VALIDATE:
@@ -880,6 +953,108 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Park count
+    // ------------------------------------------------------------------------
+
+    function void pend_begin(int line, longint start);
+      pend_t s;
+      s.start_lo = start;
+      s.start_hi = NEVER;
+      s.end_lo = NEVER;
+      s.end_hi = NEVER;
+      pend[line].push_back(s);
+      while (pend[line].size() > 8) void'(pend[line].pop_front());
+    endfunction
+
+    function void pend_end(int line, longint lo, longint hi);
+      if (pend[line].size() == 0 || pend[line][$].end_lo != NEVER) return;
+      pend[line][$].end_lo = lo;
+      pend[line][$].end_hi = hi;
+    endfunction
+
+    // The response of the oldest access of a port was taken at 'cycle'. The
+    // next access then has every earlier response taken, so nothing holds
+    // its decision back but arbitration.
+    function void core_response_taken(int port, longint cycle);
+      park_t ev;
+      if (in_flight[port].size() == 0) return;
+      if (park_classify(in_flight[port][0], ev)) parks.push_back(ev);
+      void'(in_flight[port].pop_front());
+      if (in_flight[port].size() > 0 && in_flight[port][0].ready == NEVER)
+        in_flight[port][0].ready = (cycle > in_flight[port][0].taken) ? cycle : in_flight[port][0].taken;
+    endfunction
+
+    // An access may have parked when its line may have been pending in some
+    // cycle between its handshake and its response. It surely parked when
+    // the line was pending in every cycle that its first decision can fall
+    // in. Returns 0 for an access that can not have parked.
+    function bit park_classify(park_access_t f, output park_t ev);
+      longint decide_hi = (f.ready == NEVER) ? NEVER : f.ready + DECIDE_LAG;
+      bit maybe = 0;
+      bit sure = 0;
+      foreach (pend[f.line][i]) begin
+        pend_t s = pend[f.line][i];
+        if (s.start_lo <= f.seen && s.end_hi >= f.taken) maybe = 1;
+        if (decide_hi != NEVER && s.start_hi <= f.taken && s.end_lo >= decide_hi) sure = 1;
+      end
+      ev.lo = f.taken;
+      ev.hi = sure ? decide_hi : f.seen;
+      ev.sure = sure;
+      return maybe || sure;
+    endfunction
+
+    // A write served in cycle w keeps the parks decided from w - 1 on
+    function void park_write(bit [15:0] value, longint start, longint done);
+      park_t keep [$];
+      foreach (parks[i]) if (parks[i].hi + 2 > start) keep.push_back(parks[i]);
+      parks = keep;
+      park_base = value;
+      park_folded_sure = 0;
+      park_folded_maybe = 0;
+      park_write_lo = start;
+      park_write_hi = done;
+    endfunction
+
+    // Bounds of PARK_COUNT for a read served in [start, done], which returns
+    // the parks decided up to two cycles before it is served. Parks settled
+    // long ago are folded into two counts to keep the list short.
+    function void park_bounds(longint start, longint done, output int lo, output int hi);
+      park_t keep [$];
+      park_t ev;
+      longint n_lo;
+      longint n_hi;
+      foreach (parks[i])
+        if (parks[i].lo + 1 >= park_write_hi && parks[i].hi + 200 < start) begin
+          if (parks[i].sure) park_folded_sure++;
+          else park_folded_maybe++;
+        end else
+          keep.push_back(parks[i]);
+      parks = keep;
+      n_lo = park_base + park_folded_sure;
+      n_hi = park_base + park_folded_sure + park_folded_maybe;
+      foreach (parks[i]) park_count_one(parks[i], start, done, n_lo, n_hi);
+      for (int p = 0; p < 4; p++)
+        foreach (in_flight[p][i])
+          if (park_classify(in_flight[p][i], ev)) park_count_one(ev, start, done, n_lo, n_hi);
+      lo = (n_lo > 65535) ? 65535 : int'(n_lo);
+      hi = (n_hi > 65535) ? 65535 : int'(n_hi);
+    endfunction
+
+    function void park_count_one(park_t ev, longint start, longint done,
+                                 ref longint n_lo, ref longint n_hi);
+      bit kept_sure = ev.lo + 1 >= park_write_hi;
+      bit kept_maybe = ev.hi + 2 > park_write_lo;
+      if (ev.sure && kept_sure && ev.hi + 2 <= start) n_lo++;
+      if (kept_maybe && ev.lo + 2 <= done) n_hi++;
+    endfunction
+
+    function bit park_count_in_range(int got, longint start, longint done);
+      int lo, hi;
+      park_bounds(start, done, lo, hi);
+      return got >= lo && got <= hi;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Registers
     // ------------------------------------------------------------------------
 
@@ -900,6 +1075,7 @@
           keep_racing(count_events, start);
           count_clear_time = done;
         end
+        A_PARK_COUNT: park_write(data[15:0], start, done);
         A_TAG_DONE0: for (int t = 0; t < 32; t++) if (data[t]) clear_done(t, start);
         A_TAG_DONE1: for (int t = 32; t < 48; t++) if (data[t - 32]) clear_done(t, start);
         default: ;
@@ -933,7 +1109,7 @@
       care = 32'hFFFF_FFFF;
       void'(region_running(start));
       case (addr)
-        A_ID:         value = {16'h5350, 8'h01, 8'(num_tags)};
+        A_ID:         value = {16'h5350, 8'(REVISION), 8'(num_tags)};
         A_TAG_CMD, A_REGION_CMD: care = 0;
         A_CMD_STATUS: value = {28'b0, cmd_status};
         A_REGION_STATUS: begin
@@ -944,6 +1120,12 @@
           if (rop == H_FLUSH && rdone_time != NEVER && rdone_time + SETTLE > start) care[1:0] = 0;
         end
         A_ERR_LOG, A_ERR_COUNT: err_regs(addr, start, done, value, care);
+        A_PARK_COUNT: begin
+          int lo, hi;
+          park_bounds(start, done, lo, hi);
+          value = lo;
+          if (lo != hi) care[15:0] = 0;
+        end
         A_PARK_STATUS: begin
           for (int p = 0; p < 4; p++) begin
             value[p] = parked_line(p) >= 0;
diff -ruN a/tb/spm_tb_pkg.sv b/tb/spm_tb_pkg.sv
--- a/tb/spm_tb_pkg.sv	2026-12-26 09:16:34.463170030 +0000
+++ b/tb/spm_tb_pkg.sv	2026-12-26 09:44:19.262047086 +0000
@@ -213,6 +213,7 @@
         if (rsp_ready) begin
           rsp_fire = 1;
           rsp_shown = 0;
+          model.core_response_taken(port, cycle + 1);
           if (inflight_id.size() > 0) begin
             int id = inflight_id.pop_front();
             longint taken = inflight_taken.pop_front();
@@ -646,6 +647,14 @@
       end
       if (addr == A_ERR_LOG && care != 0 && r.rdata === model.err_log_other(r.t_start))
         return;
+      if (addr == A_PARK_COUNT) begin
+        int lo, hi;
+        model.park_bounds(r.t_start, r.t_end, lo, hi);
+        if (r.rdata[31:16] != 0 || r.rdata[15:0] < lo || r.rdata[15:0] > hi)
+          report($sformatf("PARK_COUNT read 0x%08x at %0d, the parks counted give %0d to %0d",
+                           r.rdata, r.t_end, lo, hi));
+        return;
+      end
       if ((r.rdata & care) !== (value & care))
         report($sformatf("read of 0x%03x at %0d gave 0x%08x, expected 0x%08x (bits 0x%08x)",
                          addr, r.t_end, r.rdata, value, care));
@@ -754,6 +763,7 @@
       reg_check(A_TAG_OPEN1);
       reg_check(A_TAG_FENCE0);
       reg_check(A_TAG_FENCE1);
+      reg_check(A_PARK_COUNT);
       for (int p = 0; p < 4; p++) reg_check(12'(A_PARK_LINE0 + 4 * p));
       for (int t = 0; t < num_tags + 2; t++) reg_check(12'(A_TAG_INFO + 4 * t));
     endtask
@@ -802,6 +812,7 @@
       reg_check(A_TAG_OPEN0);
       reg_check(A_TAG_FENCE0);
       reg_check(A_TAG_FENCE1);
+      reg_check(A_PARK_COUNT);
     endtask
   endclass
 
diff -ruN a/tb/tb_naknek_spm.sv b/tb/tb_naknek_spm.sv
--- a/tb/tb_naknek_spm.sv	2026-12-26 09:16:34.463227226 +0000
+++ b/tb/tb_naknek_spm.sv	2026-12-26 09:44:19.262813992 +0000
@@ -614,7 +614,7 @@
     #(6 * hperiod_ns);
     host.ahb_xfer(0, A_ID, 0, 3'b010, 0, NONSEQ, ahb_start_read);
     id = ahb_start_read.rdata;
-    if (ahb_start_read.err || id[31:16] !== 16'h5350 || id[15:8] !== 8'h01 ||
+    if (ahb_start_read.err || id[31:16] !== 16'h5350 || id[15:8] !== 8'(REVISION) ||
         id[7:0] < 16 || id[7:0] > 48)
       finish_fail($sformatf("ID register reads 0x%08x", id));
     num_tags = id[7:0];
@@ -723,7 +723,11 @@
     case (test)
       "workload":     test_workload();
       "random":       test_random();
-      "fill":         test_fill();
+      "fill":         begin
+                        test_fill();
+                        test_park_count();
+                      end
+      "park_count":   test_park_count();
       "flush":        test_flush();
       "errors":       test_errors();
       "partial":      test_partial();
@@ -917,7 +921,10 @@
         case (rand_range(0, 4))
           0: host.reg_write(A_TAG_DONE0, $urandom);
           1: host.reg_write(A_ERR_LOG, 32'h8000_0000);
-          2: host.reg_write(A_ERR_COUNT, 0);
+          2: begin
+            host.reg_write(A_ERR_COUNT, 0);
+            if (chance(50)) host.reg_write(A_PARK_COUNT, chance(20) ? 32'hFFFC : $urandom);
+          end
           3: if (!model.rbusy) host.reg_write(A_REGION_STATUS, 32'h2);
           default: begin
             for (int p = 0; p < 4; p++) core[p].rsp_ready_pct = rand_range(30, 100);
@@ -1272,7 +1279,7 @@
     ahb_result_t r0, r1;
     longint c;
     int ids [$];
-    bit [11:0] unmapped [7] = '{12'h038, 12'h03C, 12'h050, 12'h0FC, 12'h1FC, 12'h800, 12'hFFC};
+    bit [11:0] unmapped [6] = '{12'h03C, 12'h050, 12'h0FC, 12'h1FC, 12'h800, 12'hFFC};
 
     // tag commands
     host.tag_cmd(OPEN, 2, 10, 1, R_TAG_BUSY);
@@ -1513,7 +1520,7 @@
     void'(fill.push(60, 300, 0, rand128()));
     wait_fill_idle();
     host.ahb_pair(1, A_ERR_COUNT, 0, 0, A_ID, 0, r0, r1);
-    if (r0.err || r1.err || r1.rdata !== {16'h5350, 8'h01, 8'(num_tags)})
+    if (r0.err || r1.err || r1.rdata !== {16'h5350, 8'(REVISION), 8'(num_tags)})
       report($sformatf("back-to-back write and read gave %0b %0b 0x%08x", r0.err, r1.err, r1.rdata));
     model.reg_write(A_ERR_COUNT, 0, r0.t_start, r0.t_end);
     host.reg_check(A_ERR_COUNT);
@@ -2537,6 +2544,321 @@
   endtask
 
   // ==========================================================================
+  // Test: park count
+  // ==========================================================================
+
+  // PARK_COUNT once nothing is in flight, judged by the model and then
+  // against the exact value that the case expects
+  task automatic expect_park_count(int want, string what);
+    bit [31:0] data;
+    cycles(8);
+    host.reg_read(A_PARK_COUNT, data);
+    if (data !== 32'(want))
+      report($sformatf("%s: PARK_COUNT reads 0x%08x, expected 0x%08x", what, data, want));
+  endtask
+
+  // One access on each port of the mask, all taken on one edge, each to a
+  // line of its own that a new tag leaves pending. Port p uses line
+  // first + p and bank 2p or 8 + 2p, so no two share a bank.
+  int park_ids [4];
+  int park_tag;
+  int park_first;
+
+  task automatic park_ports(bit [3:0] mask, int tag, int first, int spread = 0);
+    longint c;
+    park_tag = tag;
+    park_first = first;
+    host.tag_cmd(OPEN, tag, first, 4, R_OK);
+    c = cyc + 4;
+    for (int p = 0; p < 4; p++)
+      if (mask[p]) park_ids[p] = issue(p, p == 3, 8 * (first + p) + 2 * p, 8'hFF, rand64(), c + spread * p);
+    cycles(20 + 4 * spread);
+    for (int p = 0; p < 4; p++)
+      if (mask[p]) begin
+        expect_parked(p, park_ids[p], "access on a pending line");
+        if (core[p].results[park_ids[p]].taken != c + spread * p)
+          report($sformatf("bench: core%0d access not taken on its planned edge", p));
+      end
+  endtask
+
+  // The parked accesses replay once their lines are filled
+  task automatic release_ports(bit [3:0] mask);
+    push_range(park_tag, park_first, 4, 1);
+    for (int p = 0; p < 4; p++)
+      if (mask[p]) begin
+        core_wait(p, park_ids[p]);
+        if (core[p].results[park_ids[p]].error !== 1'b0)
+          report($sformatf("core%0d access parked on line %0d failed once it was filled", p, park_first + p));
+      end
+    wait_fill_idle();
+    host.wait_tag_done(park_tag);
+    host.reg_write(done_reg(park_tag), 32'(1) << (park_tag % 32));
+  endtask
+
+  // A load on port 0 parks on line 250 of tag 20 and replays once the last
+  // beat arrives, while ports 1 to 3 load from the same bank (3) every
+  // cycle and, in half the points, beats of tag 21 hold the bank pair. Tag
+  // 22 then opens the line again, its AHB write started at a range of
+  // offsets from the last beat. Where the OPEN lands before the replay is
+  // granted, the replay parks again and must still count once. A load still
+  // parked once the OPEN is accepted has parked again, since the close of
+  // tag 20 made its line valid and so released it.
+  task automatic replay_parks_again();
+    localparam int LINE = 250, WORD = 8 * LINE + 3, TAG = 20, HOLD_TAG = 21, HOLD_FIRST = 256,
+                   NEXT_TAG = 22;
+    logic [127:0] beats [4];
+    bit [31:0] word = cmd_word(OPEN, NEXT_TAG, LINE, 1);
+    bit [31:0] data;
+    int hits = 0;
+    int rejected = 0;
+
+    for (int k = 0; k < 24; k++) begin
+      int offset = k % 12 - 10;
+      bit hold = k >= 12;
+      string what = $sformatf("replay with the OPEN at %0d from the last beat and %0d beats after it",
+                              offset, hold ? 8 : 0);
+      int id, last;
+      longint c, closed;
+      bit reopened;
+      ahb_result_t r;
+
+      for (int b = 0; b < 4; b++) beats[b] = rand128();
+      host.reg_write(A_PARK_COUNT, 0);
+      host.tag_cmd(OPEN, TAG, LINE, 1, R_OK);
+      if (hold) host.tag_cmd(OPEN, HOLD_TAG, HOLD_FIRST, 16, R_OK);
+      id = issue(0, 0, WORD, 8'h00);
+      for (int b = 0; b < 3; b++) void'(fill.push(TAG, LINE, 2'(b), beats[b]));
+      wait_fill_idle();
+      cycles(4);
+      expect_parked(0, id, "load on a pending line");
+      host.reg_expect(A_PARK_STATUS, 32'h1);
+
+      // rivals on bank 3
+      gen_bank = 3;
+      gen_line_base = 0;
+      gen_line_count = 8;
+      for (int p = 1; p < 4; p++) load_stream_left[p] = 200;
+      gen = GEN_BANK;
+
+      c = cyc + 16 + k % 3;
+      last = fill.push(TAG, LINE, 2'd3, beats[3], 0, c);
+      if (hold)
+        for (int i = 0; i < 8; i++) void'(fill.push(HOLD_TAG, 9'(HOLD_FIRST + 2 * i), 2'd1, rand128()));
+      cycles(int'(c + offset - cyc));
+      host.ahb_xfer(1, A_TAG_CMD, word, 3'b010, 0, NONSEQ, r);
+      if (r.err || r.aborted) report($sformatf("%s: TAG_CMD answered ERROR or aborted", what));
+      while (!fill.done(last)) cycles(1);
+      closed = model.tclosed[TAG];
+
+      // An OPEN served before tag 20 closes is refused with code 4. The last
+      // beat is written within eight cycles of being taken, so a later start
+      // must be accepted.
+      host.reg_raw(A_CMD_STATUS, data);
+      reopened = (data == R_OK);
+      if (reopened) begin
+        if (model.tag_command(word, r.t_start > closed ? r.t_start : closed) != R_OK)
+          report($sformatf("bench: %s: the model refuses the OPEN", what));
+        model.command_done(r.t_end);
+        host.reg_check(A_CMD_STATUS);
+      end else if (data == R_TAG_OVERLAP && r.t_start <= closed + 8) begin
+        model.cmd_status = R_TAG_OVERLAP;
+        rejected++;
+      end else
+        report($sformatf("%s: CMD_STATUS reads %0d, OPEN started at %0d and the tag closed at %0d",
+                         what, data, r.t_start, closed));
+
+      for (int p = 1; p < 4; p++) load_stream_left[p] = 0;
+      gen = GEN_NONE;
+      for (int p = 1; p < 4; p++)
+        while (!core[p].idle()) cycles(1);
+      host.reg_read(A_PARK_STATUS, data);
+      if (reopened && data[0] && !core[0].done(id)) begin
+        hits++;
+        host.reg_expect(A_PARK_LINE0, LINE);
+      end
+      expect_park_count(1, what);
+
+      if (reopened) for (int b = 0; b < 4; b++) void'(fill.push(NEXT_TAG, LINE, 2'(b), beats[b]));
+      if (hold)
+        for (int l = HOLD_FIRST; l < HOLD_FIRST + 16; l++)
+          for (int b = 0; b < 4; b++)
+            if (l % 2 == 1 || b != 1) void'(fill.push(HOLD_TAG, 9'(l), 2'(b), rand128()));
+      wait_fill_idle();
+      host.wait_tag_done(TAG);
+      if (hold) host.wait_tag_done(HOLD_TAG);
+      if (reopened) host.wait_tag_done(NEXT_TAG);
+      host.reg_write(A_TAG_DONE0, (32'(1) << TAG) | (32'(1) << HOLD_TAG) | (32'(1) << NEXT_TAG));
+      core_wait(0, id);
+      expect_park_count(1, $sformatf("%s, answered", what));
+    end
+    $display("park count re-park sweep: %0d of 24 replays parked again, %0d OPENs refused", hits, rejected);
+    if (hits == 0) report("bench: no replay parked again in the sweep");
+  endtask
+
+  task automatic test_park_count();
+    bit [31:0] data;
+    logic [127:0] beats [4];
+    int kept [2];
+    int id;
+
+    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
+    host.region_cmd(VALIDATE, 0, 16, R_OK);
+    host.wait_region_done();
+    host.reg_write(A_REGION_STATUS, 32'h2);
+
+    // version and upper bits
+    host.reg_read(A_ID, data);
+    if (data[15:8] !== 8'(REVISION))
+      report($sformatf("ID version field reads %0d, revision %0d expected", data[15:8], REVISION));
+    host.reg_write(A_PARK_COUNT, 32'hA5A5_0000);
+    expect_park_count(0, "write of 0xA5A50000");
+
+    // one park on each port, and its replay not counted
+    for (int p = 0; p < 4; p++) begin
+      park_ports(4'b0001 << p, 10 + p, 200 + 4 * p);
+      host.reg_expect(A_PARK_STATUS, 32'(1) << p);
+      expect_park_count(p + 1, $sformatf("park on port %0d", p));
+      release_ports(4'b0001 << p);
+      expect_park_count(p + 1, $sformatf("replay on port %0d", p));
+    end
+
+    // four ports parking in one cycle
+    park_ports(4'hF, 14, 220);
+    host.reg_expect(A_PARK_STATUS, 32'hF);
+    expect_park_count(8, "four ports parked in one cycle");
+    release_ports(4'hF);
+    expect_park_count(8, "replays of four ports");
+
+    // saturation
+    host.reg_write(A_PARK_COUNT, 32'hFFFD);
+    expect_park_count(16'hFFFD, "write of 0xFFFD");
+    park_ports(4'b0001, 15, 224);
+    expect_park_count(16'hFFFE, "one park after 0xFFFD");
+    release_ports(4'b0001);
+    park_ports(4'b0010, 15, 224);
+    expect_park_count(16'hFFFF, "one park after 0xFFFE");
+    release_ports(4'b0010);
+    park_ports(4'b1100, 15, 224);
+    expect_park_count(16'hFFFF, "two parks at 0xFFFF");
+    release_ports(4'b1100);
+    host.reg_write(A_PARK_COUNT, 32'h0005_FFFE);
+    expect_park_count(16'hFFFE, "write of 0x0005FFFE");
+    park_ports(4'hF, 15, 224);
+    expect_park_count(16'hFFFF, "four parks in one cycle at 0xFFFE");
+    release_ports(4'hF);
+    host.reg_write(A_PARK_COUNT, 0);
+    park_ports(4'b0100, 15, 224);
+    expect_park_count(1, "one park after a write of zero");
+    release_ports(4'b0100);
+
+    // A write served among parks keeps those decided from the cycle before
+    // it on and loses the earlier ones. Its cycle against the parks is free,
+    // so the parks are moved across it one cycle at a time and only the
+    // bound is judged. Four parks in one cycle are all lost or all kept, and
+    // near 0xFFFF the parks of the write's own cycle must saturate.
+    kept = '{0, 0};
+    for (int k = 0; k < 48; k++) begin
+      ahb_result_t r;
+      bit [15:0] value = (k < 24) ? 16'hFFFE : 16'h0100;
+      int spread = (k >= 24);
+      int low, high;
+      longint c;
+      host.tag_cmd(OPEN, 16, 232, 4, R_OK);
+      c = cyc + 4 + k % 24;
+      for (int p = 0; p < 4; p++)
+        park_ids[p] = issue(p, 0, 8 * (232 + p) + 2 * p, 8'h00, 0, c + spread * p);
+      host.ahb_xfer(1, A_PARK_COUNT, 32'(value), 3'b010, 0, NONSEQ, r);
+      if (r.err || r.aborted) report("write of PARK_COUNT answered ERROR or aborted");
+      model.reg_write(A_PARK_COUNT, 32'(value), r.t_start, r.t_end);
+      cycles(20);
+      host.reg_read(A_PARK_COUNT, data);
+      low = value;
+      high = value + 4;
+      if (high > 16'hFFFF) high = 16'hFFFF;
+      if (data[31:16] !== 0 || data[15:0] < low || data[15:0] > high ||
+          (!spread && data[15:0] != low && data[15:0] != high))
+        report($sformatf("write of 0x%04x among parks at +%0d: PARK_COUNT reads 0x%08x, expected %s",
+                         value, c - r.t_start, data,
+                         spread ? "a value in the bound" : "all four parks kept or none"));
+      if (data[15:0] == low) kept[0]++;
+      else kept[1]++;
+      park_tag = 16;
+      park_first = 232;
+      release_ports(4'hF);
+    end
+    if (kept[0] == 0 || kept[1] == 0)
+      report($sformatf("bench: parks never moved across the write (%0d lost, %0d kept)", kept[0], kept[1]));
+
+    // A parked access whose replay waits with rsp_ready low while its line
+    // is flushed and opened again. It counts once, whether or not the replay
+    // parks again. With four loads ahead of it the access waits before it
+    // ever parks, and counts only if rsp_ready rises while the line is pending.
+    for (int v = 0; v < 3; v++) begin
+      int ahead = (v == 0) ? 3 : 4;
+      bit rise_pending = (v == 2);
+      bit parked_first, parked_again;
+      int want;
+      for (int b = 0; b < 4; b++) beats[b] = rand128();
+      host.reg_write(A_PARK_COUNT, 0);
+      host.tag_cmd(OPEN, 17, 240, 1, R_OK);
+      core[0].rsp_ready_pct = 0;
+      for (int i = 0; i < ahead; i++) void'(issue(0, 0, 8 * i + 1, 8'h00));
+      id = issue(0, 0, 8 * 240 + 3, 8'h00);
+      cycles(30);
+      host.reg_raw(A_PARK_STATUS, data);
+      parked_first = data[0];
+      for (int b = 0; b < 4; b++) void'(fill.push(17, 240, 2'(b), beats[b]));
+      wait_fill_idle();
+      host.wait_tag_done(17);
+      host.reg_write(A_TAG_DONE0, 32'(1) << 17);
+      host.region_cmd(FLUSH, 240, 1, R_OK);
+      host.wait_region_done();
+      host.reg_write(A_REGION_STATUS, 32'h2);
+      host.tag_cmd(OPEN, 17, 240, 1, R_OK);
+      if (rise_pending) core[0].rsp_ready_pct = 100;
+      cycles(30);
+      host.reg_raw(A_PARK_STATUS, data);
+      parked_again = data[0] && !rise_pending;
+      if (rise_pending) parked_first = data[0];
+      want = parked_first || parked_again;
+      if (!rise_pending) host.reg_raw(A_PARK_COUNT, data);
+      else host.reg_read(A_PARK_COUNT, data);
+      if (data !== 32'(want))
+        report($sformatf("access with %0d loads ahead, parked %0d, parked again %0d: PARK_COUNT reads %0d, expected %0d",
+                         ahead, parked_first, parked_again, data, want));
+      $display("park count replay case %0d: %0d loads ahead, parked %0d, parked again %0d", v, ahead,
+               parked_first, parked_again);
+      for (int b = 0; b < 4; b++) void'(fill.push(17, 240, 2'(b), beats[b]));
+      wait_fill_idle();
+      host.wait_tag_done(17);
+      host.reg_write(A_TAG_DONE0, 32'(1) << 17);
+      core[0].rsp_ready_pct = 100;
+      core_wait(0, id);
+      expect_park_count(want, $sformatf("replay case %0d", v));
+    end
+
+    replay_parks_again();
+
+    // the core reset clears the count, with an access parked at the time
+    host.reg_write(A_PARK_COUNT, 32'h1234);
+    park_ports(4'b0100, 18, 244);
+    expect_park_count(16'h1235, "park after a write of 0x1234");
+    core_reset_pulse(reset_min_ns());
+    first_access_after_reset();
+    cycles(8);
+    host.reg_expect(A_PARK_COUNT, 0);
+    host.check_reset_registers();
+    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
+    host.region_cmd(VALIDATE, 0, 16, R_OK);
+    host.wait_region_done();
+    host.reg_write(A_REGION_STATUS, 32'h2);
+    park_ports(4'b0010, 18, 244);
+    expect_park_count(1, "first park after the core reset");
+    release_ports(4'b0010);
+    host.check_all_registers();
+  endtask
+
+  // ==========================================================================
   // Test: short mixed run for the four-state check
   // ==========================================================================
 
