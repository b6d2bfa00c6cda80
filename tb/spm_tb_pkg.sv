// ============================================================================
// spm_tb_pkg.sv
// Naknek-SPM testbench agents and AHB-Lite master
// ============================================================================

`timescale 1ns/1ps

package spm_tb_pkg;

  import spm_model_pkg::*;

  // errors seen by any agent; the top ends the run on the first one
  int    errors = 0;
  string first_error = "";

  function automatic void report(string msg);
    if (errors == 0) first_error = msg;
    errors++;
    $display("ERROR: %s", msg);
  endfunction

  function automatic int rand_range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [63:0] rand64();
    return {$urandom, $urandom};
  endfunction

  // ==========================================================================
  // Core port
  // ==========================================================================

  typedef struct {
    int          id;
    bit          write;
    bit [11:0]   addr;
    bit [7:0]    mask;
    logic [63:0] wdata;
    int          gap;
    longint      not_before;
  } core_req_t;

  typedef struct {
    bit          done;
    logic [63:0] rdata;
    logic        error;
    longint      taken;
    longint      seen;
    longint      answered;
  } core_result_t;

  class core_agent;
    int         port;
    spm_model   model;

    core_req_t  queue [$];
    core_req_t  cur;
    int         next_id;
    int         gap;
    int         rsp_ready_pct;
    bit         hold_valid_in_reset;

    // pin values
    bit          req_valid;
    bit          req_write;
    bit [11:0]   req_addr;
    bit [7:0]    req_mask;
    logic [63:0] req_wdata;
    bit          rsp_ready;

    // handshakes
    bit          fire;
    bit          rsp_fire;
    bit          rsp_shown;
    logic [63:0] rsp_rdata_held;
    logic        rsp_error_held;
    int          inflight_id [$];
    longint      inflight_taken [$];
    bit          inflight_write [$];
    longint      head_seen;

    core_result_t results [int];

    // measurement
    bit          measure;
    longint      accepts;
    int          max_load_latency;
    int          last_load_latency;
    int          wait_cycles;
    int          max_wait;

    function new(int p, spm_model m);
      port = p;
      model = m;
      next_id = 0;
      gap = 0;
      rsp_ready_pct = 100;
      hold_valid_in_reset = 0;
      req_valid = 0;
      req_write = 0;
      req_addr = 0;
      req_mask = 0;
      req_wdata = 0;
      rsp_ready = 1;
      fire = 0;
      rsp_fire = 0;
      rsp_shown = 0;
      rsp_rdata_held = 0;
      rsp_error_held = 0;
      head_seen = 0;
      measure = 0;
      accepts = 0;
      max_load_latency = 0;
      last_load_latency = 0;
      wait_cycles = 0;
      max_wait = 0;
    endfunction

    function int push(bit write, bit [11:0] addr, bit [7:0] mask, logic [63:0] wdata,
                      int gap_before = 0, longint not_before = 0);
      core_req_t r;
      r.id = next_id++;
      r.write = write;
      r.addr = addr;
      r.mask = mask;
      r.wdata = wdata;
      r.gap = gap_before;
      r.not_before = not_before;
      queue.push_back(r);
      return r.id;
    endfunction

    function bit idle();
      return queue.size() == 0 && !req_valid && inflight_id.size() == 0;
    endfunction

    function bit done(int id);
      return results.exists(id) && results[id].done;
    endfunction

    // Pins for the next edge (cycle + 1), set at the falling edge of clk
    function void drive(longint cycle);
      if (fire) begin
        req_valid = 0;
        fire = 0;
      end
      if (!req_valid && queue.size() > 0) begin
        if (gap > 0)
          gap--;
        else if (queue[0].not_before <= cycle + 1) begin
          if (queue[0].gap > 0) begin
            gap = queue[0].gap - 1;
            queue[0].gap = 0;
          end else begin
            cur = queue.pop_front();
            req_valid = 1;
            req_write = cur.write;
            req_addr = cur.addr;
            req_mask = cur.mask;
            req_wdata = cur.wdata;
            wait_cycles = 0;
          end
        end
      end
      rsp_ready = chance(rsp_ready_pct);
    endfunction

    // Outputs after edge 'cycle'; handshakes fall on edge cycle + 1
    function void sample(longint cycle, logic req_ready, logic rsp_valid, logic [63:0] rsp_rdata,
                         logic rsp_error, bit reset_maybe, bit reset_sure);
      if (reset_sure) begin
        if (req_ready !== 1'b0) report($sformatf("core%0d: req_ready not low in reset at %0d", port, cycle));
        if (rsp_valid !== 1'b0) report($sformatf("core%0d: rsp_valid not low in reset at %0d", port, cycle));
      end

      // request
      if (req_valid) begin
        if (req_ready === 1'b1) begin
          fire = 1;
          model.core_request(port, req_write, req_addr, req_mask, req_wdata, cycle + 1);
          inflight_id.push_back(cur.id);
          inflight_taken.push_back(cycle + 1);
          inflight_write.push_back(req_write);
          if (measure) accepts++;
          results[cur.id].done = 0;
          results[cur.id].taken = cycle + 1;
        end else if (!reset_maybe) begin
          wait_cycles++;
          if (wait_cycles > max_wait) max_wait = wait_cycles;
        end
      end

      // response
      rsp_fire = 0;
      if (rsp_valid === 1'b1) begin
        if (!rsp_shown) begin
          rsp_shown = 1;
          rsp_rdata_held = rsp_rdata;
          rsp_error_held = rsp_error;
          head_seen = cycle;
          if (inflight_id.size() == 0)
            report($sformatf("core%0d: response at %0d with no request outstanding", port, cycle));
          else if (!model.core_response(port, rsp_rdata, rsp_error, cycle))
            report($sformatf("at %0d: %s", cycle, model.last_error));
        end else if (rsp_rdata !== rsp_rdata_held || rsp_error !== rsp_error_held)
          report($sformatf("core%0d: response changed before it was taken at %0d", port, cycle));
        if (rsp_ready) begin
          rsp_fire = 1;
          rsp_shown = 0;
          if (inflight_id.size() > 0) begin
            int id = inflight_id.pop_front();
            longint taken = inflight_taken.pop_front();
            bit write = inflight_write.pop_front();
            results[id].done = 1;
            results[id].rdata = rsp_rdata;
            results[id].error = rsp_error;
            results[id].seen = head_seen;
            results[id].answered = cycle + 1;
            if (!write && !rsp_error) begin
              last_load_latency = int'(cycle + 1 - taken);
              if (measure && last_load_latency > max_load_latency)
                max_load_latency = last_load_latency;
            end
          end
        end
      end else if (rsp_shown && !reset_maybe) begin
        report($sformatf("core%0d: rsp_valid dropped before it was taken at %0d", port, cycle));
        rsp_shown = 0;
      end
    endfunction

    // The core domain discards everything on reset entry
    function void reset_entry();
      rsp_shown = 0;
      foreach (inflight_id[i]) begin
        results[inflight_id[i]].done = 1;
        results[inflight_id[i]].error = 1'bx;
      end
      inflight_id.delete();
      inflight_taken.delete();
      inflight_write.delete();
      if (!hold_valid_in_reset) begin
        queue.delete();
        req_valid = 0;
        fire = 0;
        gap = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Fill port
  // ==========================================================================

  typedef struct {
    int           id;
    bit [5:0]     tag;
    bit [8:0]     line;
    bit [1:0]     beat;
    logic [127:0] data;
    int           gap;
    longint       not_before;
  } fill_beat_t;

  class fill_agent;
    spm_model   model;
    fill_beat_t queue [$];
    fill_beat_t cur;
    int         next_id;
    int         gap;
    bit         hold_valid_in_reset;

    bit           valid;
    bit [5:0]     tag;
    bit [8:0]     line;
    bit [1:0]     beat;
    logic [127:0] data;
    bit           fire;

    int         codes [int];
    bit         measure;
    longint     accepts;
    int         current_pair;

    function new(spm_model m);
      model = m;
      next_id = 0;
      gap = 0;
      hold_valid_in_reset = 0;
      valid = 0;
      tag = 0;
      line = 0;
      beat = 0;
      data = 0;
      fire = 0;
      measure = 0;
      accepts = 0;
      current_pair = 0;
    endfunction

    function int push(bit [5:0] t, bit [8:0] l, bit [1:0] b, logic [127:0] d,
                      int gap_before = 0, longint not_before = 0);
      fill_beat_t f;
      f.id = next_id++;
      f.tag = t;
      f.line = l;
      f.beat = b;
      f.data = d;
      f.gap = gap_before;
      f.not_before = not_before;
      queue.push_back(f);
      return f.id;
    endfunction

    function bit idle();
      return queue.size() == 0 && !valid;
    endfunction

    function bit has_tag(int t);
      if (valid && tag == t) return 1;
      foreach (queue[i]) if (queue[i].tag == t) return 1;
      return 0;
    endfunction

    function bit done(int id);
      return codes.exists(id);
    endfunction

    function void drive(longint cycle);
      if (fire) begin
        valid = 0;
        fire = 0;
      end
      if (!valid && queue.size() > 0) begin
        if (gap > 0)
          gap--;
        else if (queue[0].not_before <= cycle + 1) begin
          if (queue[0].gap > 0) begin
            gap = queue[0].gap - 1;
            queue[0].gap = 0;
          end else begin
            cur = queue.pop_front();
            valid = 1;
            tag = cur.tag;
            line = cur.line;
            beat = cur.beat;
            data = cur.data;
            current_pair = 4 * (cur.line & 1) + cur.beat;
          end
        end
      end
    endfunction

    function void sample(longint cycle, logic ready, bit reset_sure);
      if (reset_sure && ready !== 1'b0)
        report($sformatf("fill_ready not low in reset at %0d", cycle));
      if (valid && ready === 1'b1) begin
        int code = model.fill_beat(tag, line, beat, data, cycle + 1);
        fire = 1;
        codes[cur.id] = code;
        if (measure) accepts++;
      end
    endfunction

    function void reset_entry();
      if (!hold_valid_in_reset) begin
        queue.delete();
        valid = 0;
        fire = 0;
        gap = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Write-back port
  // ==========================================================================

  class wb_agent;
    spm_model     model;
    int           ready_pct;
    bit           ready;
    bit           shown;
    bit [8:0]     line_held;
    bit [1:0]     beat_held;
    logic [127:0] data_held;
    logic         last_held;
    longint       beats;
    longint       last_taken;

    function new(spm_model m);
      model = m;
      ready_pct = 100;
      ready = 1;
      shown = 0;
      line_held = 0;
      beat_held = 0;
      data_held = 0;
      last_held = 0;
      beats = 0;
      last_taken = 0;
    endfunction

    function void drive(longint cycle);
      ready = chance(ready_pct);
    endfunction

    function void sample(longint cycle, logic valid, logic [8:0] line, logic [1:0] beat,
                         logic [127:0] data, logic last, bit reset_maybe, bit reset_sure);
      if (reset_sure && valid !== 1'b0)
        report($sformatf("wb_valid not low in reset at %0d", cycle));
      if (valid === 1'b1) begin
        if (!shown) begin
          shown = 1;
          line_held = line;
          beat_held = beat;
          data_held = data;
          last_held = last;
        end else if (line !== line_held || beat !== beat_held || data !== data_held || last !== last_held)
          report($sformatf("write-back beat changed before it was taken at %0d", cycle));
        if (ready) begin
          shown = 0;
          beats++;
          last_taken = cycle + 1;
          if (!model.wb_beat(line, beat, data, last, cycle + 1))
            report($sformatf("at %0d: %s", cycle, model.last_error));
        end
      end else if (shown && !reset_maybe) begin
        report($sformatf("wb_valid dropped before the beat was taken at %0d", cycle));
        shown = 0;
      end
    endfunction

    function void reset_entry();
      shown = 0;
    endfunction
  endclass

  // ==========================================================================
  // AHB-Lite master and register access
  // ==========================================================================

  typedef struct {
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    longint    t_start;
    longint    t_end;
    real       start_ns;
    real       end_ns;
    int        waits;
  } ahb_result_t;

  localparam bit [1:0] IDLE   = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ    = 2'b11;

  function automatic bit [31:0] cmd_word(int op, int tag, int first, int count);
    return {3'(op), 1'b0, 6'(tag), 1'b0, 9'(first), 2'b0, 10'(count)};
  endfunction

  class ahb_host;
    virtual spm_ahb_if vif;
    spm_model model;
    int       num_tags;
    bit       data_phase;
    real      hperiod_ns;
    real      hrst_rise_t;
    real      rise_wait;
    ahb_result_t last;

    function new(virtual spm_ahb_if bus, spm_model m);
      vif = bus;
      model = m;
      num_tags = 32;
      data_phase = 0;
      hperiod_ns = 2.5;
      hrst_rise_t = 0;
      rise_wait = 5.5;
    endfunction

    task ahb_idle();
      vif.hsel = 0;
      vif.htrans = IDLE;
      vif.hwrite = 0;
      vif.hsize = 3'b010;
      vif.hready_other = 1;
    endtask

    // Wait in the data phase until hreadyout closes it, checking the two-cycle
    // ERROR response. Returns with the closing edge not yet passed.
    task ahb_data(inout ahb_result_t r);
      bit first_error = 0;
      int n = 0;
      forever begin
        #0.1;
        if (vif.hresetn !== 1'b1) begin
          r.aborted = 1;
          return;
        end
        if (vif.hreadyout === 1'b1) begin
          r.rdata = vif.hrdata;
          r.err = vif.hresp;
          if (vif.hresp === 1'b1 && !first_error)
            report($sformatf("AHB ERROR at hclk %0d without a first cycle with hreadyout low", vif.hcyc));
          if (vif.hresp !== 1'b1 && first_error)
            report($sformatf("AHB ERROR at hclk %0d not held into its second cycle", vif.hcyc));
          if ($isunknown(vif.hresp)) report("hresp unknown at the end of a transfer");
          return;
        end
        if (vif.hreadyout !== 1'b0) report($sformatf("hreadyout unknown at hclk %0d", vif.hcyc));
        if (first_error)
          report($sformatf("AHB ERROR at hclk %0d longer than two cycles", vif.hcyc));
        if (vif.hresp === 1'b1) first_error = 1;
        r.waits++;
        @(negedge vif.hclk);
        if (++n > 1000) begin
          report($sformatf("AHB transfer to 0x%03x not answered after 1000 hclk cycles", vif.haddr));
          r.aborted = 1;
          return;
        end
      end
    endtask

    task ahb_xfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                  input bit [2:0] size, input int stretch, input bit [1:0] trans,
                  output ahb_result_t r);
      int n = 0;
      r.rdata = 0;
      r.err = 0;
      r.aborted = 0;
      r.t_start = 0;
      r.t_end = 0;
      r.start_ns = 0;
      r.end_ns = 0;
      r.waits = 0;
      if (vif.hresetn === 1'b1 && $realtime < hrst_rise_t + rise_wait * hperiod_ns)
        #(hrst_rise_t + rise_wait * hperiod_ns - $realtime);
      @(negedge vif.hclk);
      if (vif.hresetn !== 1'b1) begin
        r.aborted = 1;
        return;
      end
      vif.hsel = 1;
      vif.haddr = addr;
      vif.htrans = trans;
      vif.hwrite = write;
      vif.hsize = size;
      vif.hready_other = (stretch == 0);
      forever begin
        #0.1;
        if ((vif.hreadyout & vif.hready_other) === 1'b1) break;
        @(negedge vif.hclk);
        if (vif.hresetn !== 1'b1) begin
          ahb_idle();
          r.aborted = 1;
          return;
        end
        if (++n >= stretch) vif.hready_other = 1;
        if (n > 1000) begin
          report("AHB address phase never taken");
          r.aborted = 1;
          return;
        end
      end
      @(posedge vif.hclk);
      r.t_start = vif.cyc;
      r.start_ns = $realtime;
      data_phase = 1;
      @(negedge vif.hclk);
      ahb_idle();
      vif.hwdata = wdata;
      if (vif.hresetn !== 1'b1) begin
        data_phase = 0;
        r.aborted = 1;
        return;
      end
      ahb_data(r);
      if (r.aborted) begin
        ahb_idle();
        data_phase = 0;
        return;
      end
      @(posedge vif.hclk);
      r.t_end = vif.cyc;
      r.end_ns = $realtime;
      data_phase = 0;
    endtask

    // Two transfers back to back, the second address phase in the first data phase
    task ahb_pair(input bit write0, input bit [11:0] addr0, input bit [31:0] wdata0,
                            input bit write1, input bit [11:0] addr1, input bit [31:0] wdata1,
                            output ahb_result_t r0, output ahb_result_t r1);
      r0 = '{default: 0};
      r1 = '{default: 0};
      @(negedge vif.hclk);
      vif.hsel = 1;
      vif.haddr = addr0;
      vif.htrans = NONSEQ;
      vif.hwrite = write0;
      vif.hsize = 3'b010;
      vif.hready_other = 1;
      #0.1;
      if ((vif.hreadyout & vif.hready_other) !== 1'b1) report("bus not ready for a back-to-back pair");
      @(posedge vif.hclk);
      r0.t_start = vif.cyc;
      data_phase = 1;
      @(negedge vif.hclk);
      vif.haddr = addr1;
      vif.htrans = SEQ;
      vif.hwrite = write1;
      vif.hwdata = wdata0;
      ahb_data(r0);
      @(posedge vif.hclk);
      r0.t_end = vif.cyc;
      r1.t_start = vif.cyc;
      @(negedge vif.hclk);
      ahb_idle();
      vif.hwdata = wdata1;
      ahb_data(r1);
      @(posedge vif.hclk);
      r1.t_end = vif.cyc;
      data_phase = 0;
    endtask

    // registers

    function void check_read(bit [11:0] addr, ahb_result_t r);
      bit [31:0] value;
      bit [31:0] care;
      if (r.err) begin
        report($sformatf("read of 0x%03x answered ERROR at %0d", addr, r.t_end));
        return;
      end
      model.reg_read(addr, r.t_start, r.t_end, value, care);
      if (addr == A_ERR_COUNT && care == 0 && model.count_clear_time + SETTLE <= r.t_start) begin
        if (r.rdata[31:16] != 0 || !model.err_count_in_range(r.rdata[15:0], r.t_start, r.t_end))
          report($sformatf("ERR_COUNT read 0x%08x at %0d outside the drops counted", r.rdata, r.t_end));
        return;
      end
      if (addr == A_ERR_LOG && care != 0 && r.rdata === model.err_log_other(r.t_start))
        return;
      if ((r.rdata & care) !== (value & care))
        report($sformatf("read of 0x%03x at %0d gave 0x%08x, expected 0x%08x (bits 0x%08x)",
                         addr, r.t_end, r.rdata, value, care));
    endfunction

    task reg_read(input bit [11:0] addr, output bit [31:0] data);
      ahb_result_t r;
      ahb_xfer(0, addr, 0, 3'b010, 0, NONSEQ, r);
      if (r.aborted) report($sformatf("read of 0x%03x aborted", addr));
      check_read(addr, r);
      data = r.rdata;
    endtask

    task reg_check(input bit [11:0] addr);
      bit [31:0] data;
      reg_read(addr, data);
    endtask

    task reg_expect(input bit [11:0] addr, input bit [31:0] value);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== value)
        report($sformatf("register 0x%03x is 0x%08x, the test expects 0x%08x", addr, data, value));
    endtask

    task reg_raw(input bit [11:0] addr, output bit [31:0] data);
      ahb_result_t r;
      ahb_xfer(0, addr, 0, 3'b010, 0, NONSEQ, r);
      if (r.aborted) report($sformatf("read of 0x%03x aborted", addr));
      if (r.err) report($sformatf("read of 0x%03x answered ERROR", addr));
      data = r.rdata;
    endtask

    task reg_write(input bit [11:0] addr, input bit [31:0] data);
      ahb_result_t r;
      ahb_xfer(1, addr, data, 3'b010, 0, NONSEQ, r);
      if (r.aborted) report($sformatf("write of 0x%03x aborted", addr));
      if (r.err) report($sformatf("write of 0x%03x answered ERROR at %0d", addr, r.t_end));
      model.reg_write(addr, data, r.t_start, r.t_end);
    endtask

    task tag_cmd(input int op, input int tag, input int first, input int count,
                           input int expect_code = -1);
      ahb_result_t r;
      bit [31:0] word = cmd_word(op, tag, first, count);
      bit [3:0] code = model.tag_command(word, vif.cyc);
      if (expect_code >= 0 && code != expect_code)
        report($sformatf("bench: TAG_CMD op %0d tag %0d lines %0d+%0d predicted code %0d, test wants %0d",
                              op, tag, first, count, code, expect_code));
      ahb_xfer(1, A_TAG_CMD, word, 3'b010, 0, NONSEQ, r);
      last = r;
      if (r.aborted) report("TAG_CMD aborted");
      if (r.err) report($sformatf("TAG_CMD answered ERROR at %0d", r.t_end));
      model.command_done(r.t_end);
      reg_check(A_CMD_STATUS);
    endtask

    task region_cmd(input int op, input int first, input int count, input int expect_code = -1);
      ahb_result_t r;
      bit [31:0] word = cmd_word(op, 0, first, count);
      bit [3:0] code = model.region_command(word, vif.cyc);
      if (expect_code >= 0 && code != expect_code)
        report($sformatf("bench: REGION_CMD op %0d lines %0d+%0d predicted code %0d, test wants %0d",
                              op, first, count, code, expect_code));
      ahb_xfer(1, A_REGION_CMD, word, 3'b010, 0, NONSEQ, r);
      last = r;
      if (r.aborted) report("REGION_CMD aborted");
      if (r.err) report($sformatf("REGION_CMD answered ERROR at %0d", r.t_end));
      model.command_done(r.t_end);
      reg_check(A_CMD_STATUS);
    endtask

    task wait_region_done(int limit = 400);
      bit [31:0] data;
      int n = 0;
      do begin
        reg_raw(A_REGION_STATUS, data);
        if (++n > limit) report("region command never finished");
      end while (data[0] !== 1'b0 || data[1] !== 1'b1);
      model.region_seen_done(vif.cyc);
      if (model.rbusy) report("REGION_STATUS shows done while the FLUSH still has beats to send");
      reg_check(A_REGION_STATUS);
    endtask

    task wait_tag_done(int tag, int limit = 400);
      bit [31:0] data;
      int n = 0;
      do begin
        reg_raw(tag < 32 ? A_TAG_DONE0 : A_TAG_DONE1, data);
        if (++n > limit) report($sformatf("tag %0d never closed", tag));
      end while (data[tag % 32] !== 1'b1);
      if (!model.tdone[tag]) report($sformatf("tag %0d shows done before its last beat", tag));
    endtask

    // every register against the model
    task check_all_registers();
      reg_check(A_ID);
      reg_check(A_CMD_STATUS);
      reg_check(A_REGION_STATUS);
      reg_check(A_ERR_LOG);
      reg_check(A_ERR_COUNT);
      reg_check(A_PARK_STATUS);
      reg_check(A_TAG_DONE0);
      reg_check(A_TAG_DONE1);
      reg_check(A_TAG_OPEN0);
      reg_check(A_TAG_OPEN1);
      reg_check(A_TAG_FENCE0);
      reg_check(A_TAG_FENCE1);
      for (int p = 0; p < 4; p++) reg_check(12'(A_PARK_LINE0 + 4 * p));
      for (int t = 0; t < num_tags + 2; t++) reg_check(12'(A_TAG_INFO + 4 * t));
    endtask

    // Drive an address phase with hsel low, as if to another slave
    task ahb_unselected(bit [11:0] addr, bit [31:0] data);
      @(negedge vif.hclk);
      vif.hsel = 0;
      vif.haddr = addr;
      vif.htrans = NONSEQ;
      vif.hwrite = 1;
      vif.hsize = 3'b010;
      @(negedge vif.hclk);
      ahb_idle();
      vif.hwdata = data;
      @(negedge vif.hclk);
      vif.hwdata = 0;
    endtask

    task expect_ahb_error(bit write, bit [11:0] addr, bit [31:0] data, bit [2:0] size);
      ahb_result_t r;
      ahb_xfer(write, addr, data, size, 0, NONSEQ, r);
      if (r.aborted || !r.err)
        report($sformatf("%s of 0x%03x with hsize %0d was not answered ERROR",
                         write ? "write" : "read", addr, size));
    endtask

    // returns on the edge that takes the next address phase
    task wait_address_phase();
      forever begin
        @(negedge vif.hclk);
        #0.15;
        if (vif.hsel === 1'b1 && vif.htrans === NONSEQ && (vif.hreadyout & vif.hready_other) === 1'b1) break;
      end
      @(posedge vif.hclk);
    endtask

    task check_reset_registers();
      reg_check(A_ID);
      reg_check(A_CMD_STATUS);
      reg_check(A_REGION_STATUS);
      reg_check(A_ERR_LOG);
      reg_check(A_ERR_COUNT);
      reg_check(A_PARK_STATUS);
      reg_check(A_TAG_DONE0);
      reg_check(A_TAG_OPEN0);
      reg_check(A_TAG_FENCE0);
      reg_check(A_TAG_FENCE1);
    endtask
  endclass

endpackage
