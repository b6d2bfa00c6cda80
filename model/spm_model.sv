// ============================================================================
// spm_model.sv
// Naknek-SPM transaction-level reference model
// ============================================================================
//
// Time is counted in clk edges. A request is stamped with the edge of its
// handshake and a response with the edge after which its rsp_valid is first
// seen, which is when the response is checked and a store takes effect here.
//
// Orders the datasheet leaves free are handled as follows.
//  - Two ports on one word: a load of a word that another port stores in its
//    window accepts every value of the store sequence that fits the window.
//    Random traffic lets only one port store each word. Bytes that stores of
//    two ports race on are marked unknown, and the directed test of that race
//    checks the result against both serial orders itself.
//  - Accesses racing an OPEN, FLUSH, VALIDATE or CANCEL: each line keeps the
//    window of its last host transition, and an access whose window meets it
//    may see the line before or after. A store racing an OPEN is placed by
//    its response time (see commit_store), and the tests keep responses
//    flowing around such races. A write-back beat may or may not hold a
//    store that is still unanswered when the beat is taken.
//  - A tag closes when its last beat is written, some cycles after it is
//    taken, so a beat that follows may be dropped as code 1 or as code 2 or 3.
//    Register bits that such an event or a clear may have touched while the
//    read was under way are not judged. The tests issue commands only where
//    their result code can not race a tag's close.
//  - Words whose contents are not known (power-up, reset losses, the races
//    above) are learnt from the first load or write-back beat that shows
//    them.

package spm_model_pkg;

  localparam int     WORDS = 4096;
  localparam int     LINES = 512;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // settle margins for register reads, in clk cycles
  localparam int SETTLE        = 24;
  localparam int VALIDATE_SLACK = 8;

  typedef enum bit [1:0] {L_NONE = 0, L_VALID = 1, L_PENDING = 2} line_state_t;
  typedef enum bit [1:0] {T_FREE = 0, T_OPEN = 1, T_CANCELLING = 2, T_FENCED = 3} tag_state_t;

  typedef enum int {H_NONE, H_OPEN, H_CANCEL, H_FLUSH, H_VALIDATE} host_op_t;

  // result codes
  localparam bit [3:0] R_OK          = 0;
  localparam bit [3:0] R_TAG_RANGE   = 1;
  localparam bit [3:0] R_TAG_BUSY    = 2;
  localparam bit [3:0] R_BAD_RANGE   = 3;
  localparam bit [3:0] R_TAG_OVERLAP = 4;
  localparam bit [3:0] R_RGN_OVERLAP = 5;
  localparam bit [3:0] R_TAG_STATE   = 6;
  localparam bit [3:0] R_RGN_BUSY    = 7;
  localparam bit [3:0] R_RGN_TAG     = 8;
  localparam bit [3:0] R_UNKNOWN_OP  = 9;

  // register offsets
  localparam bit [11:0] A_ID            = 12'h000;
  localparam bit [11:0] A_TAG_CMD       = 12'h004;
  localparam bit [11:0] A_REGION_CMD    = 12'h008;
  localparam bit [11:0] A_CMD_STATUS    = 12'h00C;
  localparam bit [11:0] A_REGION_STATUS = 12'h010;
  localparam bit [11:0] A_ERR_LOG       = 12'h014;
  localparam bit [11:0] A_ERR_COUNT     = 12'h018;
  localparam bit [11:0] A_PARK_STATUS   = 12'h01C;
  localparam bit [11:0] A_TAG_DONE0     = 12'h020;
  localparam bit [11:0] A_TAG_DONE1     = 12'h024;
  localparam bit [11:0] A_TAG_OPEN0     = 12'h028;
  localparam bit [11:0] A_TAG_OPEN1     = 12'h02C;
  localparam bit [11:0] A_TAG_FENCE0    = 12'h030;
  localparam bit [11:0] A_TAG_FENCE1    = 12'h034;
  localparam bit [11:0] A_PARK_LINE0    = 12'h040;
  localparam bit [11:0] A_TAG_INFO      = 12'h100;

  typedef struct {
    bit          write;
    bit [11:0]   addr;
    bit [7:0]    mask;
    logic [63:0] wdata;
    longint      taken;
  } access_t;

  typedef struct {
    logic [63:0] prior;
    bit [7:0]    known_prior;
    logic [63:0] after;
    bit [7:0]    known_after;
    bit [7:0]    mask;
    int          port;
    longint      taken;
    longint      seen;
  } version_t;

  typedef struct {
    bit [8:0]  line;
    bit [1:0]  beat;
    logic [127:0] data;
    longint    taken;
  } wb_beat_t;

  // A beat that races the close of its tag may be logged either way
  typedef struct {
    longint    t;
    bit [31:0] entry;
    bit [31:0] other;
    bit        maybe;
  } drop_t;

  function automatic logic [63:0] merge(logic [63:0] old, logic [63:0] wdata, bit [7:0] mask);
    logic [63:0] r = old;
    for (int i = 0; i < 8; i++)
      if (mask[i]) r[8*i +: 8] = wdata[8*i +: 8];
    return r;
  endfunction

  function automatic bit [63:0] byte_bits(bit [7:0] mask);
    bit [63:0] r = '0;
    for (int i = 0; i < 8; i++)
      if (mask[i]) r[8*i +: 8] = 8'hFF;
    return r;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class spm_model;

    int          num_tags;
    longint      now;
    string       last_error;
    bit          trace;

    // memory image
    logic [63:0] mem   [WORDS];
    bit [7:0]    known [WORDS];
    version_t    history [int][$];
    int          bank_last [16][2];

    // line state
    line_state_t lstate  [LINES];
    bit [3:0]    arrived [LINES];
    host_op_t    host_op [LINES];
    line_state_t host_prev [LINES];
    longint      host_lo [LINES];
    longint      host_hi [LINES];
    bit          snap_ok [LINES];
    logic [63:0] snap      [LINES][8];
    bit [7:0]    snap_known [LINES][8];
    longint      fill_time [LINES];

    // tags
    tag_state_t  tstate [64];
    int          tfirst [64];
    int          tcount [64];
    int          toutstanding [64];
    bit          tdone [64];
    bit          tdone_known [64];
    longint      tevent [64];
    longint      tclosed [64];

    // region command
    bit          rbusy;
    bit          rdone;
    bit          rkind;
    bit          rdone_known;
    bit          rkind_known;
    host_op_t    rop;
    int          rfirst;
    int          rcount;
    longint      rdone_time;
    wb_beat_t    wb_expect [$];
    int          wb_next_line;
    int          wb_next_beat;

    // pending command
    host_op_t    cmd_op;
    int          cmd_tag;
    int          cmd_first;
    int          cmd_count;
    bit [3:0]    cmd_code;
    bit [3:0]    cmd_status;

    // error log and count, each since its own clear
    drop_t       log_events [$];
    drop_t       count_events [$];
    longint      log_clear_time;
    longint      count_clear_time;
    longint      line_event_time;

    // core ports
    access_t     outstanding [4][$];
    longint      port_event [4];

    // fill beats accepted and not yet known to be written
    int          recent_beats [$];
    longint      recent_beat_time [$];

    function new(int tags = 32);
      num_tags = tags;
      now = 0;
      last_error = "";
      trace = 0;
      for (int w = 0; w < WORDS; w++) begin
        mem[w] = 'x;
        known[w] = 8'h00;
      end
      for (int b = 0; b < 16; b++) begin
        bank_last[b][0] = -1;
        bank_last[b][1] = -1;
      end
      for (int p = 0; p < 4; p++) begin
        port_event[p] = 0;
      end
      core_reset_state();
      rdone_known = 1;
      rkind_known = 1;
      rdone = 0;
      rkind = 0;
    endfunction

    function void set_num_tags(int tags);
      num_tags = tags;
      for (int t = 0; t < 64; t++)
        tstate[t] = (t < num_tags) ? T_FENCED : T_FREE;
    endfunction

    function void tick(longint cycle);
      now = cycle;
    endfunction

    function bit fail(string msg);
      last_error = msg;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Reset of the core domain
    // ------------------------------------------------------------------------

    function void core_reset_state();
      for (int l = 0; l < LINES; l++) begin
        lstate[l] = L_NONE;
        arrived[l] = 0;
        host_op[l] = H_NONE;
        host_prev[l] = L_NONE;
        host_lo[l] = 0;
        host_hi[l] = 0;
        snap_ok[l] = 0;
        fill_time[l] = 0;
      end
      for (int t = 0; t < 64; t++) begin
        tstate[t] = (t < num_tags) ? T_FENCED : T_FREE;
        tfirst[t] = 0;
        tcount[t] = 0;
        toutstanding[t] = 0;
        tdone[t] = 0;
        tdone_known[t] = 1;
        tevent[t] = 0;
        tclosed[t] = -1000;
      end
      rbusy = 0;
      rop = H_NONE;
      rdone_time = 0;
      wb_expect.delete();
      wb_next_line = -1;
      wb_next_beat = 0;
      cmd_op = H_NONE;
      cmd_status = 0;
      log_events.delete();
      count_events.delete();
      log_clear_time = now;
      count_clear_time = now;
      line_event_time = now;
      for (int p = 0; p < 4; p++) outstanding[p].delete();
      recent_beats.delete();
      recent_beat_time.delete();
    endfunction

    // Called once the core domain is surely in reset. Words that a write
    // buffer, a store in flight or a fill beat in flight may have held are
    // no longer known, since the datasheet lets such writes be lost.
    function bit core_reset();
      bit ok = 1;
      for (int b = 0; b < 16; b++)
        for (int i = 0; i < 2; i++)
          if (bank_last[b][i] >= 0) forget_word(bank_last[b][i]);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < outstanding[p].size(); i++)
          if (outstanding[p][i].write) forget_word(outstanding[p][i].addr);
      foreach (recent_beats[i])
        if (recent_beat_time[i] + 64 >= now) begin
          forget_word(recent_beats[i]);
          forget_word(recent_beats[i] + 1);
        end
      history.delete();
      core_reset_state();
      if (rdone) rdone_known = 0;
      rkind_known = 0;
      return ok;
    endfunction

    function void forget_word(int w);
      known[w] = 8'h00;
    endfunction

    // ------------------------------------------------------------------------
    // Core requests
    // ------------------------------------------------------------------------

    function void core_request(int port, bit write, bit [11:0] addr, bit [7:0] mask,
                               logic [63:0] wdata, longint taken);
      access_t a;
      a.write = write;
      a.addr = addr;
      a.mask = mask;
      a.wdata = wdata;
      a.taken = taken;
      outstanding[port].push_back(a);
      port_event[port] = taken;
      if (trace) $display("%0d core%0d %s 0x%03x mask %02x", taken, port, write ? "store" : "load", addr, mask);
      if (write && mask != 0) note_bank_word(addr);
    endfunction

    function void note_bank_word(int w);
      int b = w & 15;
      if (bank_last[b][0] != w) begin
        bank_last[b][1] = bank_last[b][0];
        bank_last[b][0] = w;
      end
    endfunction

    // Outcomes of an access with its window [taken, seen]: it may fail, it may
    // proceed on the line as it is now, or it may proceed on the line as it
    // was before the last host transition.
    function void outcomes(int line, longint taken, output bit may_fail,
                           output bit may_now, output bit may_old, output bit parked_now);
      line_state_t cur = lstate[line];
      bit earlier = (host_op[line] != H_NONE) && (taken <= host_hi[line]);
      may_fail = 0;
      may_now = 0;
      may_old = 0;
      parked_now = 0;
      case (cur)
        L_VALID:   may_now = 1;
        L_NONE:    may_fail = 1;
        L_PENDING: parked_now = 1;
        default:   ;
      endcase
      if (earlier)
        case (host_prev[line])
          L_VALID: may_old = 1;
          L_NONE:  may_fail = 1;
          default: ;
        endcase
    endfunction

    function bit core_response(int port, logic [63:0] rdata, logic error, longint seen);
      access_t a;
      int w, line;
      bit may_fail, may_now, may_old, parked_now;
      string who;
      if (outstanding[port].size() == 0)
        return fail($sformatf("core%0d: response with no request outstanding", port));
      a = outstanding[port].pop_front();
      port_event[port] = seen;
      if (trace) $display("%0d core%0d answer 0x%03x error %b data %016x", seen, port, a.addr, error, rdata);
      w = a.addr;
      line = w >> 3;
      who = $sformatf("core%0d %s word 0x%03x (line %0d) taken at %0d",
                      port, a.write ? "store" : "load", w, line, a.taken);
      if ($isunknown(error))
        return fail({who, ": rsp_error is unknown"});
      outcomes(line, a.taken, may_fail, may_now, may_old, parked_now);
      if (parked_now && !may_old && !may_fail)
        return fail({who, ": response while its line is still pending"});

      if (error) begin
        if (!may_fail)
          return fail({who, ": rsp_error high on a line that is valid"});
        if (rdata !== 64'h0)
          return fail($sformatf("%s: failed access returned rdata 0x%016x, not zero", who, rdata));
        return 1;
      end
      if (!may_now && !may_old)
        return fail({who, ": access proceeded on a line that is neither valid nor pending"});

      if (a.write) begin
        if (rdata !== 64'h0)
          return fail($sformatf("%s: store response has rdata 0x%016x, not zero", who, rdata));
        commit_store(port, a, seen, may_now, may_old || parked_now);
        return 1;
      end
      return check_load(port, a, rdata, seen, may_now, may_old || parked_now, who);
    endfunction

    // A store that proceeded before an OPEN of its line is overwritten by the
    // fill, so it only lands where no beat has yet arrived. A store answered
    // after its line completed is taken to have parked, because a store
    // decided before the OPEN answers within a few cycles unless its port is
    // held back for longer than the OPEN and the fill together.
    function void commit_store(int port, access_t a, longint seen, bit may_now, bit may_old);
      int w = a.addr;
      int line = w >> 3;
      int beat = (w >> 1) & 3;
      bit opened = (host_op[line] == H_OPEN);
      if (a.mask == 0) return;
      if (opened && may_old) begin
        if (lstate[line] == L_PENDING) begin
          if (!arrived[line][beat]) apply_store(port, a, seen);
          if (snap_ok[line]) begin
            snap[line][w & 7] = merge(snap[line][w & 7], a.wdata, a.mask);
            snap_known[line][w & 7] |= a.mask;
          end
          return;
        end
      end
      apply_store(port, a, seen);
    endfunction

    function void apply_store(int port, access_t a, longint seen);
      int w = a.addr;
      version_t v;
      bit [7:0] race = 0;
      v.prior = mem[w];
      v.known_prior = known[w];
      mem[w] = merge(mem[w], a.wdata, a.mask);
      known[w] |= a.mask;
      // overlapping stores of two ports in one window leave the order open
      if (history.exists(w))
        for (int i = 0; i < history[w].size(); i++)
          if (history[w][i].port != port && history[w][i].seen >= a.taken)
            race |= history[w][i].mask & a.mask;
      for (int p = 0; p < 4; p++)
        if (p != port)
          for (int i = 0; i < outstanding[p].size(); i++)
            if (outstanding[p][i].write && outstanding[p][i].addr == a.addr &&
                outstanding[p][i].taken <= seen)
              race |= outstanding[p][i].mask & a.mask;
      known[w] &= ~race;
      v.after = mem[w];
      v.known_after = known[w];
      v.mask = a.mask;
      v.port = port;
      v.taken = a.taken;
      v.seen = seen;
      history[w].push_back(v);
      while (history[w].size() > 1 && history[w][0].seen + 1024 < seen)
        void'(history[w].pop_front());
    endfunction

    function bit match_word(logic [63:0] got, logic [63:0] want, bit [7:0] k);
      for (int i = 0; i < 8; i++)
        if (k[i] && got[8*i +: 8] !== want[8*i +: 8]) return 0;
      return 1;
    endfunction

    function void learn_word(int w, logic [63:0] got);
      for (int i = 0; i < 8; i++)
        if (!known[w][i]) begin
          mem[w][8*i +: 8] = got[8*i +: 8];
          known[w][i] = 1;
        end
    endfunction

    function bit check_load(int port, access_t a, logic [63:0] rdata, longint seen,
                            bit may_now, bit may_old, string who);
      int w = a.addr;
      int line = w >> 3;
      logic [63:0] cands [$];
      bit [7:0]    cknown [$];
      string       list;
      if (may_old) begin
        if (snap_ok[line] && host_op[line] == H_OPEN) begin
          cands.push_back(snap[line][w & 7]);
          cknown.push_back(snap_known[line][w & 7]);
        end else if (!load_candidates(port, a, seen, cands, cknown)) begin
          cands.push_back(mem[w]);
          cknown.push_back(known[w]);
        end
      end
      if (may_now) begin
        if (!load_candidates(port, a, seen, cands, cknown)) begin
          cands.push_back(mem[w]);
          cknown.push_back(known[w]);
        end
      end
      foreach (cands[i])
        if (match_word(rdata, cands[i], cknown[i])) begin
          if (cands.size() == 1 && may_now) learn_word(w, rdata);
          return 1;
        end
      list = "";
      foreach (cands[i])
        list = {list, $sformatf(" 0x%016x/%02x", cands[i], cknown[i])};
      return fail($sformatf("%s: load returned 0x%016x, expected%s (value/known bytes)",
                            who, rdata, list));
    endfunction

    // Values that stores of other ports can give a load whose window meets
    // theirs. Returns 0 when no such store exists.
    function bit load_candidates(int port, access_t a, longint seen,
                                 ref logic [63:0] cands [$], ref bit [7:0] cknown [$]);
      int w = a.addr;
      bit any = 0;
      bit first = 1;
      logic [63:0] value;
      bit [7:0] k;
      if (history.exists(w))
        for (int i = 0; i < history[w].size(); i++) begin
          version_t v = history[w][i];
          if (v.port == port || v.seen < a.taken || v.taken > seen) continue;
          if (first) begin
            cands.push_back(v.prior);
            cknown.push_back(v.known_prior);
            first = 0;
          end
          cands.push_back(v.after);
          cknown.push_back(v.known_after);
          any = 1;
        end
      value = mem[w];
      k = known[w];
      for (int p = 0; p < 4; p++)
        if (p != port)
          for (int i = 0; i < outstanding[p].size(); i++) begin
            access_t s = outstanding[p][i];
            if (!s.write || s.addr != a.addr || s.taken > seen || s.mask == 0) continue;
            if (!any) begin
              cands.push_back(value);
              cknown.push_back(k);
            end
            value = merge(value, s.wdata, s.mask);
            k |= s.mask;
            cands.push_back(value);
            cknown.push_back(k);
            any = 1;
          end
      if (any && first && cands.size() > 0) begin
        cands.push_back(mem[w]);
        cknown.push_back(known[w]);
      end
      return any;
    endfunction

    // Access of the port that waits at the head of its queue on a pending line
    function int parked_line(int port);
      if (outstanding[port].size() == 0) return -1;
      if (lstate[outstanding[port][0].addr >> 3] != L_PENDING) return -1;
      return outstanding[port][0].addr >> 3;
    endfunction

    // ------------------------------------------------------------------------
    // Fill port
    // ------------------------------------------------------------------------

    // Returns the drop code of a beat taken at 'taken', or 0 when accepted.
    function int fill_beat(bit [5:0] tag, bit [8:0] line, bit [1:0] beat,
                           logic [127:0] data, longint taken);
      int code = 0;
      int w = 8 * line + 2 * beat;
      if (tag >= num_tags || tstate[tag] != T_OPEN)
        code = 1;
      else if (line < tfirst[tag] || line >= tfirst[tag] + tcount[tag])
        code = 2;
      else if (arrived[line][beat])
        code = 3;
      if (trace) $display("%0d fill tag %0d line %0d beat %0d code %0d", taken, tag, line, beat, code);
      if (code != 0) begin
        drop_t d;
        int other = 0;
        // the tag closes when its last beat is written, a few cycles after
        // that beat was taken
        if (code == 1 && tag < num_tags && tstate[tag] == T_FREE && tclosed[tag] + SETTLE >= taken)
          other = (line < tfirst[tag] || line >= tfirst[tag] + tcount[tag]) ? 2 : 3;
        d.t = taken;
        d.maybe = 0;
        d.entry = {1'b1, 1'b0, 2'(code), 2'b0, tag, 1'b0, line, 8'b0, beat};
        d.other = (other == 0) ? d.entry : {1'b1, 1'b0, 2'(other), 2'b0, tag, 1'b0, line, 8'b0, beat};
        log_events.push_back(d);
        count_events.push_back(d);
        return code;
      end
      if (!snap_ok[line]) begin
        for (int i = 0; i < 8; i++) begin
          snap[line][i] = mem[8 * line + i];
          snap_known[line][i] = known[8 * line + i];
        end
        snap_ok[line] = 1;
      end
      arrived[line][beat] = 1;
      toutstanding[tag]--;
      tevent[tag] = taken;
      line_event_time = taken;
      mem[w] = data[63:0];
      mem[w + 1] = data[127:64];
      known[w] = 8'hFF;
      known[w + 1] = 8'hFF;
      if (history.exists(w)) history.delete(w);
      if (history.exists(w + 1)) history.delete(w + 1);
      recent_beats.push_back(w);
      recent_beat_time.push_back(taken);
      while (recent_beats.size() > 64) begin
        void'(recent_beats.pop_front());
        void'(recent_beat_time.pop_front());
      end
      if (arrived[line] == 4'hF) begin
        lstate[line] = L_VALID;
        fill_time[line] = taken;
      end
      if (toutstanding[tag] == 0) begin
        tstate[tag] = T_FREE;
        tdone[tag] = 1;
        tdone_known[tag] = 1;
        tclosed[tag] = taken;
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Write-back port
    // ------------------------------------------------------------------------

    function bit wb_beat(bit [8:0] line, bit [1:0] beat, logic [127:0] data, bit last,
                         longint taken);
      wb_beat_t b;
      bit is_last;
      if (trace) $display("%0d write-back line %0d beat %0d last %b", taken, line, beat, last);
      if (rop != H_FLUSH || !rbusy || wb_next_line < 0)
        return fail($sformatf("write-back beat line %0d beat %0d with no FLUSH running", line, beat));
      if (line != wb_next_line || beat != wb_next_beat)
        return fail($sformatf("write-back beat line %0d beat %0d, expected line %0d beat %0d",
                              line, beat, wb_next_line, wb_next_beat));
      is_last = (line == rfirst + rcount - 1) && (beat == 3);
      if (last !== is_last)
        return fail($sformatf("write-back line %0d beat %0d has wb_last %0b, expected %0b",
                              line, beat, last, is_last));
      if (beat == 0) begin
        host_hi[line] = taken;
        line_event_time = taken;
      end
      b.line = line;
      b.beat = beat;
      b.data = data;
      b.taken = taken;
      if (!check_wb_beat(b)) return 0;
      if (beat == 3) begin
        wb_next_line++;
        wb_next_beat = 0;
      end else
        wb_next_beat++;
      if (is_last) begin
        rbusy = 0;
        rdone = 1;
        rdone_known = 1;
        rdone_time = taken;
        wb_next_line = -1;
      end
      return 1;
    endfunction

    // A beat must hold every store decided before its line's clear. Stores
    // still unanswered when the beat is taken may have been decided on either
    // side of the clear, so each prefix of them is accepted.
    function bit check_wb_beat(wb_beat_t b);
      int w = 8 * b.line + 2 * b.beat;
      for (int i = 0; i < 2; i++) begin
        logic [63:0] got = b.data[64*i +: 64];
        logic [63:0] value = mem[w + i];
        bit [7:0]    k = known[w + i];
        bit          ok = match_word(got, value, k);
        int          variants = 1;
        for (int p = 0; p < 4; p++)
          for (int j = 0; j < outstanding[p].size(); j++) begin
            access_t s = outstanding[p][j];
            if (!s.write || s.addr != w + i || s.taken > b.taken || s.mask == 0) continue;
            value = merge(value, s.wdata, s.mask);
            k |= s.mask;
            variants++;
            if (match_word(got, value, k)) ok = 1;
          end
        if (!ok)
          return fail($sformatf("write-back line %0d beat %0d word 0x%03x is 0x%016x, expected 0x%016x/%02x",
                                b.line, b.beat, w + i, got, mem[w + i], known[w + i]));
        if (variants == 1) learn_word(w + i, got);
      end
      return 1;
    endfunction

    function bit wb_idle();
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Host commands
    // ------------------------------------------------------------------------

    function bit overlaps_tag(int first, int count);
      for (int t = 0; t < num_tags; t++)
        if (tstate[t] == T_OPEN || tstate[t] == T_CANCELLING)
          if (first < tfirst[t] + tcount[t] && tfirst[t] < first + count) return 1;
      return 0;
    endfunction

    function bit bad_range(int first, int count);
      return count == 0 || first + count > LINES;
    endfunction

    // Result of a TAG_CMD write; effects on the lines start at 'start'
    function bit [3:0] tag_command(bit [31:0] data, longint start);
      int op = data[31:29];
      int tag = data[27:22];
      int first = data[20:12];
      int count = data[9:0];
      if (trace) $display("%0d TAG_CMD op %0d tag %0d lines %0d+%0d", start, op, tag, first, count);
      cmd_op = H_NONE;
      cmd_tag = tag;
      cmd_first = first;
      cmd_count = count;
      if (op < 1 || op > 4) cmd_code = R_UNKNOWN_OP;
      else if (op != 4 && tag >= num_tags) cmd_code = R_TAG_RANGE;
      else if (op == 1) begin
        if (tstate[tag] != T_FREE) cmd_code = R_TAG_BUSY;
        else if (bad_range(first, count)) cmd_code = R_BAD_RANGE;
        else if (overlaps_tag(first, count)) cmd_code = R_TAG_OVERLAP;
        else if (rbusy && first < rfirst + rcount && rfirst < first + count) cmd_code = R_RGN_OVERLAP;
        else cmd_code = R_OK;
      end else if (op == 2)
        cmd_code = (tstate[tag] == T_OPEN) ? R_OK : R_TAG_STATE;
      else if (op == 3)
        cmd_code = (tstate[tag] == T_FENCED) ? R_OK : R_TAG_STATE;
      else
        cmd_code = R_OK;
      if (cmd_code != R_OK) return cmd_code;

      case (op)
        1: begin
          cmd_op = H_OPEN;
          for (int l = first; l < first + count; l++) begin
            host_op[l] = H_OPEN;
            host_prev[l] = lstate[l];
            host_lo[l] = start;
            host_hi[l] = NEVER;
            lstate[l] = L_PENDING;
            arrived[l] = 0;
            snap_ok[l] = 0;
          end
          tstate[tag] = T_OPEN;
          tfirst[tag] = first;
          tcount[tag] = count;
          toutstanding[tag] = 4 * count;
          tevent[tag] = start;
        end
        2: begin
          cmd_op = H_CANCEL;
          tstate[tag] = T_CANCELLING;
          for (int l = tfirst[tag]; l < tfirst[tag] + tcount[tag]; l++)
            if (lstate[l] != L_VALID) begin
              host_op[l] = H_CANCEL;
              host_prev[l] = lstate[l];
              host_lo[l] = start;
              host_hi[l] = NEVER;
              lstate[l] = L_NONE;
              arrived[l] = 0;
            end
          tevent[tag] = start;
          line_event_time = start;
        end
        3: begin
          tstate[tag] = T_FREE;
          tevent[tag] = start;
        end
        4: begin
          for (int t = 0; t < num_tags; t++)
            if (tstate[t] == T_FENCED) begin
              tstate[t] = T_FREE;
              tevent[t] = start;
            end
        end
        default: ;
      endcase
      return cmd_code;
    endfunction

    // The AHB transfer of the last command completed at 'done'
    function void command_done(longint done);
      if (trace) $display("%0d command done, code %0d", done, cmd_code);
      cmd_status = cmd_code;
      case (cmd_op)
        H_OPEN:
          for (int l = cmd_first; l < cmd_first + cmd_count; l++)
            if (host_op[l] == H_OPEN && host_hi[l] == NEVER) host_hi[l] = done;
        H_CANCEL: begin
          tstate[cmd_tag] = T_FENCED;
          tevent[cmd_tag] = done;
          for (int l = tfirst[cmd_tag]; l < tfirst[cmd_tag] + tcount[cmd_tag]; l++)
            if (host_op[l] == H_CANCEL && host_hi[l] == NEVER) host_hi[l] = done;
          line_event_time = done;
        end
        H_VALIDATE:
          for (int l = rfirst; l < rfirst + rcount; l++)
            if (host_op[l] == H_VALIDATE) host_hi[l] = done + (l - rfirst) + VALIDATE_SLACK;
        default: ;
      endcase
      if (cmd_op == H_VALIDATE) rdone_time = done + rcount + VALIDATE_SLACK;
      cmd_op = H_NONE;
    endfunction

    function bit [3:0] region_command(bit [31:0] data, longint start);
      int op = data[31:29];
      int first = data[20:12];
      int count = data[9:0];
      if (trace) $display("%0d REGION_CMD op %0d lines %0d+%0d", start, op, first, count);
      cmd_op = H_NONE;
      if (op != 1 && op != 2) cmd_code = R_UNKNOWN_OP;
      else if (region_running(start)) cmd_code = R_RGN_BUSY;
      else if (bad_range(first, count)) cmd_code = R_BAD_RANGE;
      else if (overlaps_tag(first, count)) cmd_code = R_RGN_TAG;
      else cmd_code = R_OK;
      if (cmd_code != R_OK) return cmd_code;

      if (rdone) rdone_known = 0;
      rbusy = 1;
      rkind = (op == 2);
      rkind_known = 1;
      rfirst = first;
      rcount = count;
      rdone_time = NEVER;
      line_event_time = start;
      if (op == 1) begin
        rop = H_FLUSH;
        cmd_op = H_FLUSH;
        wb_next_line = first;
        wb_next_beat = 0;
        for (int l = first; l < first + count; l++) begin
          host_op[l] = H_FLUSH;
          host_prev[l] = lstate[l];
          host_lo[l] = start;
          host_hi[l] = NEVER;
          lstate[l] = L_NONE;
        end
      end else begin
        rop = H_VALIDATE;
        cmd_op = H_VALIDATE;
        for (int l = first; l < first + count; l++) begin
          host_op[l] = H_VALIDATE;
          host_prev[l] = lstate[l];
          host_lo[l] = start;
          host_hi[l] = NEVER;
          lstate[l] = L_VALID;
        end
      end
      return cmd_code;
    endfunction

    // A VALIDATE is taken as finished a few cycles after its last line
    function bit region_running(longint t);
      if (!rbusy) return 0;
      if (rop == H_VALIDATE && t > rdone_time) begin
        rbusy = 0;
        rdone = 1;
        rdone_known = 1;
        return 0;
      end
      return 1;
    endfunction

    function void region_seen_done(longint t);
      if (rbusy && rop == H_VALIDATE) begin
        rbusy = 0;
        rdone = 1;
        rdone_known = 1;
        rdone_time = t;
      end
    endfunction

    function bit flush_running();
      return rbusy && rop == H_FLUSH;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function void reg_write(bit [11:0] addr, bit [31:0] data, longint start, longint done);
      if (trace) $display("%0d register write 0x%03x = 0x%08x, done %0d", start, addr, data, done);
      case (addr)
        A_REGION_STATUS: if (data[1]) begin
          void'(region_running(start));
          if (rbusy && rop == H_VALIDATE) rdone_known = 0;
          rdone = 0;
          if (!rbusy) rdone_known = 1;
        end
        A_ERR_LOG: if (data[31]) begin
          keep_racing(log_events, start);
          log_clear_time = done;
        end
        A_ERR_COUNT: begin
          keep_racing(count_events, start);
          count_clear_time = done;
        end
        A_TAG_DONE0: for (int t = 0; t < 32; t++) if (data[t]) clear_done(t, start);
        A_TAG_DONE1: for (int t = 32; t < 48; t++) if (data[t - 32]) clear_done(t, start);
        default: ;
      endcase
    endfunction

    // A done bit set close to its clear may be either way afterwards
    function void clear_done(int t, longint start);
      if (tdone[t] && tclosed[t] + SETTLE >= start) tdone_known[t] = 0;
      tdone[t] = 0;
    endfunction

    // A clear is served somewhere in its transfer, so drops logged close to
    // it may survive it
    function void keep_racing(ref drop_t events [$], input longint start);
      drop_t keep [$];
      foreach (events[i])
        if (events[i].t + SETTLE >= start) begin
          drop_t d = events[i];
          d.maybe = 1;
          keep.push_back(d);
        end
      events = keep;
    endfunction

    // Expected read value and the bits that are decided, for a read served
    // somewhere in [start, done].
    function void reg_read(bit [11:0] addr, longint start, longint done,
                           output bit [31:0] value, output bit [31:0] care);
      value = 0;
      care = 32'hFFFF_FFFF;
      void'(region_running(start));
      case (addr)
        A_ID:         value = {16'h5350, 8'h01, 8'(num_tags)};
        A_TAG_CMD, A_REGION_CMD: care = 0;
        A_CMD_STATUS: value = {28'b0, cmd_status};
        A_REGION_STATUS: begin
          value = {29'b0, rkind, rdone, rbusy};
          if (!rkind_known) care[2] = 0;
          if (!rdone_known) care[1] = 0;
          if (rbusy && rop == H_VALIDATE) care[1:0] = 0;
          if (rop == H_FLUSH && rdone_time != NEVER && rdone_time + SETTLE > start) care[1:0] = 0;
        end
        A_ERR_LOG, A_ERR_COUNT: err_regs(addr, start, done, value, care);
        A_PARK_STATUS: begin
          for (int p = 0; p < 4; p++) begin
            value[p] = parked_line(p) >= 0;
            if (!port_settled(p, start)) care[p] = 0;
          end
        end
        A_PARK_LINE0, A_PARK_LINE0 + 4, A_PARK_LINE0 + 8, A_PARK_LINE0 + 12: begin
          int p = (addr - A_PARK_LINE0) >> 2;
          int l = parked_line(p);
          if (l < 0 || !port_settled(p, start)) care = 0;
          else value = l;
        end
        A_TAG_DONE0, A_TAG_DONE1, A_TAG_OPEN0, A_TAG_OPEN1, A_TAG_FENCE0, A_TAG_FENCE1: begin
          int base = addr[2] ? 32 : 0;
          for (int i = 0; i < 32; i++) begin
            int t = base + i;
            if (t >= num_tags) continue;
            case (addr & 12'hFF8)
              A_TAG_DONE0:  begin
                value[i] = tdone[t];
                if (!tdone_known[t]) care[i] = 0;
              end
              A_TAG_OPEN0:  value[i] = tstate[t] == T_OPEN;
              A_TAG_FENCE0: value[i] = tstate[t] == T_FENCED;
              default: ;
            endcase
            if (tevent[t] + SETTLE > start) care[i] = 0;
          end
        end
        default:
          if (addr >= A_TAG_INFO && addr < A_TAG_INFO + 4 * num_tags && addr[1:0] == 0) begin
            int t = (addr - A_TAG_INFO) >> 2;
            value[31:30] = tstate[t];
            if (tstate[t] == T_OPEN) begin
              value[29:19] = (toutstanding[t] > 2047) ? 2047 : toutstanding[t];
              value[18:10] = tfirst[t];
              value[9:0] = tcount[t];
            end else
              care[29:0] = 0;
            if (tevent[t] + SETTLE > start) care = 0;
          end
      endcase
    endfunction

    function bit port_settled(int p, longint start);
      return port_event[p] + SETTLE <= start && line_event_time + SETTLE <= start;
    endfunction

    // Drops logged before 'start' less a margin are certain, later ones may
    // or may not be counted yet.
    function void err_regs(bit [11:0] addr, longint start, longint done,
                           ref bit [31:0] value, ref bit [31:0] care);
      int sure = 0;
      int maybe = 0;
      if (addr == A_ERR_LOG) begin
        foreach (log_events[i]) begin
          if (log_events[i].t + SETTLE <= start) sure++;
          if (log_events[i].t <= done) maybe++;
        end
        if (sure > 0) value = log_events[0].entry;
        else if (maybe > 0) care = 0;
        if (log_events.size() > 0 && log_events[0].maybe) care = 0;
        if (log_clear_time + SETTLE > start) care = 0;
      end else begin
        foreach (count_events[i]) begin
          if (count_events[i].t + SETTLE <= start && !count_events[i].maybe) sure++;
          if (count_events[i].t <= done) maybe++;
        end
        value = (sure > 65535) ? 65535 : sure;
        if (maybe != sure) care = 0;
        if (count_clear_time + SETTLE > start) care = 0;
      end
    endfunction

    // Reads that need a range rather than one value
    // the other way the first logged drop may read, when it raced a close
    function bit [31:0] err_log_other(longint start);
      foreach (log_events[i])
        if (log_events[i].t + SETTLE <= start) return log_events[i].other;
      return 0;
    endfunction

    function bit err_count_in_range(int got, longint start, longint done);
      int lo = 0;
      int hi = 0;
      foreach (count_events[i]) begin
        if (count_events[i].t + SETTLE <= start && !count_events[i].maybe) lo++;
        if (count_events[i].t <= done) hi++;
      end
      if (lo > 65535) lo = 65535;
      if (hi > 65535) hi = 65535;
      return got >= lo && got <= hi;
    endfunction

    // a tag closed in the last few cycles may still be open in the block
    function bit tag_closing(longint t);
      for (int i = 0; i < num_tags; i++)
        if (tstate[i] == T_FREE && tclosed[i] + SETTLE >= t) return 1;
      return 0;
    endfunction

    function bit tag_free(int t);
      return tstate[t] == T_FREE;
    endfunction

  endclass

endpackage
