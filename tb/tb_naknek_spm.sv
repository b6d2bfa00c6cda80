// ============================================================================
// tb_naknek_spm.sv
// Naknek-SPM self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tb_naknek_spm;

  import spm_model_pkg::*;
  import spm_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  real    period_ns;
  real    hperiod_ns;
  logic   clk;
  logic   hclk;
  logic   rst_n;
  logic   hresetn;
  longint cyc;
  longint hcyc;
  bit     started;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  logic         req_valid [4];
  wire          req_ready [4];
  logic         req_write [4];
  logic [11:0]  req_addr  [4];
  logic [7:0]   req_mask  [4];
  logic [63:0]  req_wdata [4];
  wire          rsp_valid [4];
  logic         rsp_ready [4];
  wire  [63:0]  rsp_rdata [4];
  wire          rsp_error [4];

  logic         fill_valid;
  wire          fill_ready;
  logic [5:0]   fill_tag;
  logic [8:0]   fill_line;
  logic [1:0]   fill_beat;
  logic [127:0] fill_data;

  wire          wb_valid;
  logic         wb_ready;
  wire  [8:0]   wb_line;
  wire  [1:0]   wb_beat;
  wire  [127:0] wb_data;
  wire          wb_last;

  spm_ahb_if    bus (.hclk(hclk), .hresetn(hresetn));

  // a single slave on the bus, which another slave can stretch
  wire          hreadyout;
  wire          hready = hreadyout & bus.hready_other;

  assign bus.hreadyout = hreadyout;

  naknek_spm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core0_req_valid (req_valid[0]),
    .core0_req_ready (req_ready[0]),
    .core0_req_write (req_write[0]),
    .core0_req_addr  (req_addr[0]),
    .core0_req_mask  (req_mask[0]),
    .core0_req_wdata (req_wdata[0]),
    .core0_rsp_valid (rsp_valid[0]),
    .core0_rsp_ready (rsp_ready[0]),
    .core0_rsp_rdata (rsp_rdata[0]),
    .core0_rsp_error (rsp_error[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_ready (req_ready[1]),
    .core1_req_write (req_write[1]),
    .core1_req_addr  (req_addr[1]),
    .core1_req_mask  (req_mask[1]),
    .core1_req_wdata (req_wdata[1]),
    .core1_rsp_valid (rsp_valid[1]),
    .core1_rsp_ready (rsp_ready[1]),
    .core1_rsp_rdata (rsp_rdata[1]),
    .core1_rsp_error (rsp_error[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_ready (req_ready[2]),
    .core2_req_write (req_write[2]),
    .core2_req_addr  (req_addr[2]),
    .core2_req_mask  (req_mask[2]),
    .core2_req_wdata (req_wdata[2]),
    .core2_rsp_valid (rsp_valid[2]),
    .core2_rsp_ready (rsp_ready[2]),
    .core2_rsp_rdata (rsp_rdata[2]),
    .core2_rsp_error (rsp_error[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_ready (req_ready[3]),
    .core3_req_write (req_write[3]),
    .core3_req_addr  (req_addr[3]),
    .core3_req_mask  (req_mask[3]),
    .core3_req_wdata (req_wdata[3]),
    .core3_rsp_valid (rsp_valid[3]),
    .core3_rsp_ready (rsp_ready[3]),
    .core3_rsp_rdata (rsp_rdata[3]),
    .core3_rsp_error (rsp_error[3]),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_tag        (fill_tag),
    .fill_line       (fill_line),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_line         (wb_line),
    .wb_beat         (wb_beat),
    .wb_data         (wb_data),
    .wb_last         (wb_last),
    .hsel            (bus.hsel),
    .haddr           (bus.haddr),
    .htrans          (bus.htrans),
    .hwrite          (bus.hwrite),
    .hsize           (bus.hsize),
    .hwdata          (bus.hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (bus.hresp),
    .hrdata          (bus.hrdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  spm_model  model;
  ahb_host   host;
  core_agent core [4];
  fill_agent fill;
  wb_agent   wb;

  string  test;
  int     seed;
  int     num_tags;
  int     max_errors;
  int     random_cycles;
  real    watchdog_ns;

  // core reset as seen at the pin, in clk edges
  bit     rst_active;
  bit     rst_entered;
  longint rst_fall_cyc;
  longint rst_rise_cyc;
  real    rst_fall_t;
  real    rst_rise_t;

  // fabric reset, in hclk edges
  bit     hrst_active;
  longint hrst_fall_hcyc;
  longint hrst_rise_hcyc;
  real    hrst_rise_t;

  bit     xcheck_on;
  bit     armed;
  bit     inject_error;

  // traffic generators driven from the cycle loop
  typedef enum int {GEN_NONE, GEN_WORKLOAD, GEN_RANDOM, GEN_BANK} gen_t;
  gen_t   gen;
  int     gen_pct;
  int     gen_bank;
  int     gen_line_base;
  int     gen_line_count;
  int     pair_word [4];
  int     last_store [4];
  longint win_start;
  longint win_end;
  longint load_stream_left [4];

  // ==========================================================================
  // Ending a run
  // ==========================================================================

  // BENCH FAIL goes first, because some simulators stop on $error
  task automatic finish_fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic finish_pass();
    if (errors > 0) finish_fail(first_error);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    period_ns = 1.176;
    hperiod_ns = 2.5;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    clk = 0;
    #(period_ns / 2.0);
    forever begin
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  // hclk starts at an offset so that no edge meets one of clk
  initial begin
    hclk = 0;
    #0.37;
    forever begin
      hclk = 1;
      #(hperiod_ns / 2.0);
      hclk = 0;
      #(hperiod_ns / 2.0);
    end
  end

  initial begin
    cyc = 0;
    bus.cyc = 0;
  end
  always @(posedge clk) begin
    cyc <= cyc + 1;
    bus.cyc <= cyc + 1;
  end

  initial begin
    hcyc = 0;
    bus.hcyc = 0;
  end
  always @(posedge hclk) begin
    hcyc <= hcyc + 1;
    bus.hcyc <= hcyc + 1;
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // The core domain enters reset on the third or fourth edge after the pin
  // falls and leaves it on the third or fourth after it rises. With
  // test_mode high the synchronizers are bypassed, and both domains follow
  // their pins at the first edge.
  function automatic int reset_lag_first();
    return test_mode === 1'b1 ? 1 : 3;
  endfunction

  function automatic int reset_lag_last();
    return test_mode === 1'b1 ? 1 : 4;
  endfunction

  function automatic bit core_reset_maybe();
    return rst_active && cyc >= rst_fall_cyc + reset_lag_first();
  endfunction

  function automatic bit core_reset_sure();
    return rst_active && cyc >= rst_fall_cyc + reset_lag_last() &&
           (rst_n === 1'b0 || cyc < rst_rise_cyc + reset_lag_first());
  endfunction

  function automatic bit fabric_reset_maybe();
    return hrst_active && hcyc >= hrst_fall_hcyc + 1;
  endfunction

  function automatic bit fabric_reset_sure();
    return hrst_active && hcyc >= hrst_fall_hcyc + reset_lag_last() &&
           (hresetn === 1'b0 || hcyc < hrst_rise_hcyc + reset_lag_first());
  endfunction

  task automatic set_rst_n(bit level);
    if (!level) begin
      rst_n = 0;
      rst_active = 1;
      rst_entered = 0;
      rst_fall_cyc = cyc;
      rst_fall_t = $realtime;
      rst_rise_cyc = 64'h3fff_ffff_ffff_ffff;
    end else begin
      rst_n = 1;
      rst_rise_cyc = cyc;
      rst_rise_t = $realtime;
    end
  endtask

  task automatic set_hresetn(bit level);
    if (!level) begin
      hresetn = 0;
      hrst_active = 1;
      hrst_fall_hcyc = hcyc;
      hrst_rise_hcyc = 64'h3fff_ffff_ffff_ffff;
    end else begin
      hresetn = 1;
      hrst_rise_hcyc = hcyc;
      hrst_rise_t = $realtime;
      host.hrst_rise_t = hrst_rise_t;
    end
  endtask

  // ==========================================================================
  // Cycle loop: every agent drives after the falling edge and samples just
  // after, so that each handshake is known before the rising edge takes it
  // ==========================================================================

  initial begin : cycle_loop
    wait (started);
    forever begin
      @(negedge clk);
      model.tick(cyc);

      if (rst_active && !rst_entered && cyc >= rst_fall_cyc + reset_lag_last()) begin
        rst_entered = 1;
        if (!model.core_reset()) report(model.last_error);
        for (int p = 0; p < 4; p++) core[p].reset_entry();
        fill.reset_entry();
        wb.reset_entry();
      end
      if (rst_active && rst_n === 1'b1 && cyc > rst_rise_cyc + 5) rst_active = 0;

      fill.drive(cyc);
      feed();
      for (int p = 0; p < 4; p++) begin
        core[p].drive(cyc);
        req_valid[p] = core[p].req_valid;
        req_write[p] = core[p].req_write;
        req_addr[p]  = core[p].req_addr;
        req_mask[p]  = core[p].req_mask;
        req_wdata[p] = core[p].req_wdata;
        rsp_ready[p] = core[p].rsp_ready;
      end
      fill_valid = fill.valid;
      fill_tag   = fill.tag;
      fill_line  = fill.line;
      fill_beat  = fill.beat;
      fill_data  = fill.data;
      wb.drive(cyc);
      wb_ready = wb.ready;

      if (cyc == win_start)
        begin
          for (int p = 0; p < 4; p++) core[p].measure = 1;
          fill.measure = 1;
        end
      if (cyc == win_end)
        begin
          for (int p = 0; p < 4; p++) core[p].measure = 0;
          fill.measure = 0;
        end

      #0.1;
      if (!armed) begin
        if (rst_entered) armed = 1;
        continue;
      end
      if (xcheck_on) begin
        for (int p = 0; p < 4; p++) begin
          x_flag($sformatf("core%0d_req_ready", p), req_ready[p]);
          x_flag($sformatf("core%0d_rsp_valid", p), rsp_valid[p]);
          x_flag($sformatf("core%0d_rsp_error", p), rsp_error[p]);
        end
        x_flag("fill_ready", fill_ready);
        x_flag("wb_valid", wb_valid);
        x_flag("wb_last", wb_last);
        for (int i = 0; i < 8; i++) x_flag($sformatf("scan_out[%0d]", i), scan_out[i]);
      end
      for (int p = 0; p < 4; p++)
        core[p].sample(cyc, req_ready[p], rsp_valid[p], rsp_rdata[p], rsp_error[p],
                       core_reset_maybe(), core_reset_sure());
      fill.sample(cyc, fill_ready, core_reset_sure());
      wb.sample(cyc, wb_valid, wb_line, wb_beat, wb_data, wb_last,
                core_reset_maybe(), core_reset_sure());

      if (errors >= max_errors) finish_fail(first_error);
    end
  end

  // each control output that goes X or Z is reported once, with its time
  bit x_seen [string];

  function automatic void x_flag(string name, logic value);
    if ($isunknown(value) && !x_seen.exists(name)) begin
      x_seen[name] = 1;
      report($sformatf("%s is %b at %0.3f ns, after reset has acted", name, value, $realtime));
    end
  endfunction

  // fabric side: idle AHB answers and fabric reset
  initial begin : fabric_loop
    wait (started);
    forever begin
      @(negedge hclk);
      #0.2;
      if (hcyc < 5) continue;
      if (xcheck_on) begin
        x_flag("hreadyout", bus.hreadyout);
        x_flag("hresp", bus.hresp);
      end
      if (fabric_reset_sure()) begin
        if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
          report($sformatf("hreadyout low or hresp ERROR in fabric reset at hclk %0d", hcyc));
      end else if (!host.data_phase && !fabric_reset_maybe() && hresetn === 1'b1) begin
        if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
          report($sformatf("AHB not idle-ready with no transfer at hclk %0d", hcyc));
      end
      if (hrst_active && hresetn === 1'b1 && hcyc > hrst_rise_hcyc + 5) hrst_active = 0;
    end
  end

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  function automatic void feed();
    case (gen)
      GEN_WORKLOAD: for (int p = 0; p < 4; p++) if (core[p].queue.size() == 0) feed_workload(p);
      GEN_RANDOM:   for (int p = 0; p < 4; p++) if (core[p].queue.size() < 2 && chance(gen_pct)) feed_random(p);
      GEN_BANK:     for (int p = 0; p < 4; p++)
                      if (core[p].queue.size() == 0 && load_stream_left[p] > 0) begin
                        int line = gen_line_base + 2 * rand_range(0, gen_line_count - 1) + (gen_bank >> 3);
                        void'(core[p].push(0, 12'(8 * line + (gen_bank & 7)), 0, 0));
                        load_stream_left[p]--;
                      end
      default: ;
    endcase
  endfunction

  // Each port keeps to one bank of a bank pair that lies well clear of the
  // fill beat on the pins, and moves with it every two pairs. Port p only
  // ever uses banks p, p+4, p+8 and p+12, so no two ports share a word.
  function automatic void feed_workload(int p);
    int base = fill.current_pair & 6;
    int pair = (base + 4 + (p >> 1)) % 8;
    int bank = 2 * pair + (p & 1);
    int line = 2 * rand_range(0, 15) + (bank >> 3);
    int w = 8 * line + (bank & 7);
    if (pair_word[p] >= 0) begin
      void'(core[p].push(1, 12'(pair_word[p]), 8'hF0, rand64()));
      last_store[p] = pair_word[p];
      pair_word[p] = -1;
    end else if (chance(60)) begin
      if (last_store[p] >= 0 && (last_store[p] & 15) == bank && chance(25)) w = last_store[p];
      void'(core[p].push(0, 12'(w), 8'h00, 0));
    end else begin
      void'(core[p].push(1, 12'(w), 8'h0F, rand64()));
      pair_word[p] = w;
    end
  endfunction

  // Random traffic stores only to words of its own row group, so that each
  // word has one writer; loads go anywhere.
  function automatic void feed_random(int p);
    int pick = rand_range(0, 99);
    int line;
    int w;
    bit write;
    bit [7:0] mask;
    if (pick < 70) line = rand_range(0, 63);
    else if (pick < 95) line = rand_range(64, 127);
    else line = rand_range(128, 511);
    w = 8 * line + rand_range(0, 7);
    write = chance(45);
    if (write) begin
      int row = w >> 4;
      w = 16 * ((row & ~3) | p) + (w & 15);
      case (rand_range(0, 9))
        0, 1, 2: mask = 8'hFF;
        3, 4:    mask = 8'h0F;
        5, 6:    mask = 8'hF0;
        7:       mask = 8'h00;
        default: mask = 8'($urandom);
      endcase
    end else
      mask = 8'($urandom);
    void'(core[p].push(write, 12'(w), mask, rand64(), chance(20) ? rand_range(1, 4) : 0));
  endfunction

  localparam int OPEN = 1, CANCEL = 2, RELEASE = 3, RELEASE_ALL = 4;
  localparam int FLUSH = 1, VALIDATE = 2;

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_fill_idle(int limit = 20000);
    int n = 0;
    while (!fill.idle()) begin
      @(negedge clk);
      if (++n > limit) finish_fail("fill port stalled");
    end
  endtask

  task automatic wait_cores_idle(int limit = 20000);
    int n = 0;
    for (int p = 0; p < 4; p++)
      while (!core[p].idle()) begin
        @(negedge clk);
        if (++n > limit) finish_fail($sformatf("core%0d never finished its requests", p));
      end
  endtask

  task automatic quiesce();
    int n = 0;
    wait_fill_idle();
    wait_cores_idle();
    while (!model.wb_idle() || wb.shown) begin
      @(negedge clk);
      if (++n > 20000) finish_fail("write-back beats left unchecked");
    end
    cycles(4);
  endtask

  task automatic core_wait(int p, int id, int limit = 20000);
    int n = 0;
    while (!core[p].done(id)) begin
      @(negedge clk);
      if (++n > limit) finish_fail($sformatf("core%0d request %0d never answered", p, id));
    end
  endtask

  function automatic logic [127:0] rand128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // all beats of a tag's range, in the order asked for
  typedef struct { int line; int beat; } beat_ref_t;

  function automatic void shuffle_beats(ref beat_ref_t list [$]);
    for (int i = list.size() - 1; i > 0; i--) begin
      int j = rand_range(0, i);
      beat_ref_t t = list[i];
      list[i] = list[j];
      list[j] = t;
    end
  endfunction

  function automatic void push_range(int tag, int first, int count, bit scramble, int gap_pct = 0);
    beat_ref_t list [$];
    for (int l = first; l < first + count; l++)
      for (int b = 0; b < 4; b++) list.push_back('{l, b});
    if (scramble) shuffle_beats(list);
    foreach (list[i])
      void'(fill.push(6'(tag), 9'(list[i].line), 2'(list[i].beat), rand128(),
                      chance(gap_pct) ? rand_range(1, 3) : 0));
  endfunction

  // Open a tag and fill its range, then wait until it has closed
  task automatic fill_range(int tag, int first, int count, bit scramble = 1);
    host.tag_cmd(OPEN, tag, first, count, 0);
    push_range(tag, first, count, scramble);
    wait_fill_idle();
    host.wait_tag_done(tag);
    host.reg_write(A_TAG_DONE0 + (tag >= 32 ? 4 : 0), 32'(1) << (tag % 32));
  endtask

  function automatic int issue(int p, bit write, int addr, bit [7:0] mask = 8'hFF,
                               logic [63:0] wdata = 0, longint not_before = 0);
    if (write && wdata === 64'h0) wdata = rand64();
    return core[p].push(write, 12'(addr), mask, wdata, 0, not_before);
  endfunction

  task automatic access(int p, bit write, int addr, bit [7:0] mask, output core_result_t res);
    int id = issue(p, write, addr, mask);
    core_wait(p, id);
    res = core[p].results[id];
  endtask

  task automatic expect_error(int p, bit write, int addr, bit want, string what);
    core_result_t res;
    access(p, write, addr, 8'hFF, res);
    if (res.error !== want)
      report($sformatf("%s: core%0d %s of word 0x%03x gave rsp_error %b, expected %b",
                       what, p, write ? "store" : "load", addr, res.error, want));
  endtask

  // Loads of every word of a line range through all ports, checked by the model
  task automatic read_lines(int first, int count);
    for (int l = first; l < first + count; l++)
      for (int i = 0; i < 8; i++)
        void'(issue((l + i) % 4, 0, 8 * l + i, 8'h00));
    wait_cores_idle();
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  ahb_result_t ahb_start_read;

  task automatic bench_start();
    bit [31:0] id;
    // Both resets from time zero, longer than either minimum
    #40;
    set_rst_n(1);
    #3;
    set_hresetn(1);
    #(6 * hperiod_ns);
    host.ahb_xfer(0, A_ID, 0, 3'b010, 0, NONSEQ, ahb_start_read);
    id = ahb_start_read.rdata;
    if (ahb_start_read.err || id[31:16] !== 16'h5350 || id[15:8] !== 8'h01 ||
        id[7:0] < 16 || id[7:0] > 48)
      finish_fail($sformatf("ID register reads 0x%08x", id));
    num_tags = id[7:0];
    host.num_tags = num_tags;
    model.set_num_tags(num_tags);
    host.check_all_registers();
  endtask

  initial begin : main
    // every variable is set here, so that a random start of the bench's own
    // state changes nothing
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rst_active = 1;
    rst_entered = 0;
    rst_fall_cyc = 0;
    rst_rise_cyc = 64'h3fff_ffff_ffff_ffff;
    rst_fall_t = 0;
    rst_rise_t = 0;
    hrst_active = 1;
    hrst_fall_hcyc = 0;
    hrst_rise_hcyc = 64'h3fff_ffff_ffff_ffff;
    hrst_rise_t = 0;
    xcheck_on = 0;
    armed = 0;
    gen = GEN_NONE;
    gen_pct = 0;
    gen_bank = 0;
    gen_line_base = 0;
    gen_line_count = 16;
    win_start = -1;
    win_end = -1;
    num_tags = 32;
    for (int p = 0; p < 4; p++) begin
      pair_word[p] = -1;
      last_store[p] = -1;
      load_stream_left[p] = 0;
      req_valid[p] = 0;
      req_write[p] = 0;
      req_addr[p] = 0;
      req_mask[p] = 0;
      req_wdata[p] = 0;
      rsp_ready[p] = 1;
    end
    fill_valid = 0;
    fill_tag = 0;
    fill_line = 0;
    fill_beat = 0;
    fill_data = 0;
    wb_ready = 1;
    bus.hwdata = 0;
    bus.haddr = 0;
    bus.hsel = 0;
    bus.htrans = 0;
    bus.hwrite = 0;
    bus.hsize = 3'b010;
    bus.hready_other = 1;

    test = "random";
    seed = 1;
    max_errors = 1;
    random_cycles = 16000;
    watchdog_ns = 100000;
    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    if ($value$plusargs("cycles=%d", random_cycles)) ;
    inject_error = $test$plusargs("inject_error");
    if (test == "testmode") test_mode = 1;

    // over 65,000 dropped beats at one a cycle
    if (test == "saturate" || test == "err_saturate") watchdog_ns = 250000;

    void'($urandom(seed));

    model = new(32);
    if ($test$plusargs("trace")) model.trace = 1;
    for (int p = 0; p < 4; p++) core[p] = new(p, model);
    fill = new(model);
    wb = new(model);
    host = new(bus, model);
    host.hperiod_ns = hperiod_ns;
    started = 1;

    fork
      begin
        #(watchdog_ns);
        finish_fail($sformatf("watchdog: test %s still running at %0t", test, $realtime));
      end
    join_none

    // In the X check, control outputs are judged in every cycle once both
    // resets have acted; the other runs judge them only where they are used.
    if (test == "xcheck" || $test$plusargs("xcheck"))
      fork
        begin
          wait (cyc >= 5);
          xcheck_on = 1;
        end
      join_none

    bench_start();
    case (test)
      "workload":     test_workload();
      "random":       test_random();
      "fill":         test_fill();
      "flush":        test_flush();
      "errors":       test_errors();
      "partial":      test_partial();
      "resets":       test_resets();
      "reset_random": test_reset_random();
      "sweep":        test_sweep();
      "testmode":     test_testmode();
      "saturate":     begin
                        test_err_saturate();
                        test_open512();
                      end
      "err_saturate": test_err_saturate();
      "open512":      test_open512();
      "xcheck":       test_xcheck();
      default:        finish_fail({"unknown test ", test});
    endcase
    quiesce();
    host.check_all_registers();
    finish_pass();
  end

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Beats of a range in pair order: beat 0 of every even line, then beat 1,
  // and so on, then the odd lines, so that the fill port stays on one bank
  // pair for a run of beats
  function automatic void push_pair_order(int tag, int first, int count);
    for (int parity = 0; parity < 2; parity++)
      for (int b = 0; b < 4; b++)
        for (int l = first; l < first + count; l++)
          if ((l & 1) == parity)
            void'(fill.push(6'(tag), 9'(l), 2'(b), rand128()));
  endfunction

  task automatic test_workload();
    localparam int WINDOW = 2000;
    longint core_accepts = 0;
    int latency = 0;
    real core_rate;
    real fill_rate;

    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    fill_range(num_tags - 1, 0, 32);

    for (int i = 0; i < 15; i++) host.tag_cmd(OPEN, i, 32 + 32 * i, 32, R_OK);
    for (int i = 0; i < 15; i++) push_pair_order(i, 32 + 32 * i, 32);
    win_start = cyc + 80;
    win_end = win_start + WINDOW;
    gen = GEN_WORKLOAD;

    // the first two ranges are opened again once their tags close
    for (int i = 0; i < 2; i++) begin
      host.wait_tag_done(i);
      host.reg_write(A_TAG_DONE0, 32'(1) << i);
      host.tag_cmd(OPEN, i, 32 + 32 * i, 32, R_OK);
      push_pair_order(i, 32 + 32 * i, 32);
    end

    wait (cyc > win_end + 2);
    gen = GEN_NONE;
    for (int p = 0; p < 4; p++) begin
      core_accepts += core[p].accepts;
      if (core[p].max_load_latency > latency) latency = core[p].max_load_latency;
    end
    core_rate = real'(core_accepts) / WINDOW;
    fill_rate = real'(fill.accepts) / WINDOW;
    $display("FIGURE core_accepts_per_cycle %0.3f", core_rate);
    $display("FIGURE fill_beats_per_cycle %0.3f", fill_rate);
    $display("FIGURE load_latency_cycles %0d", latency);
    if (core_accepts < 4 * WINDOW)
      report($sformatf("core ports took %0d requests in %0d cycles on banks that do not collide",
                       core_accepts, WINDOW));
    if (fill.accepts < WINDOW)
      report($sformatf("fill port took %0d beats in %0d cycles on free bank pairs", fill.accepts, WINDOW));
    if (latency != 4)
      report($sformatf("load latency without conflict is %0d cycles, not 4", latency));

    for (int p = 0; p < 4; p++)
      if (pair_word[p] >= 0) begin
        void'(core[p].push(1, 12'(pair_word[p]), 8'hF0, rand64()));
        pair_word[p] = -1;
      end
    quiesce();
    for (int t = 0; t < 15; t++) host.wait_tag_done(t);
    read_lines(0, 32);
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  // Commands are issued only where their result can not race a tag's close:
  // tags that overlap a region have no beat left to send, and no tag has
  // just taken its last beat.
  task automatic settle_tags();
    while (model.tag_closing(cyc)) @(negedge clk);
  endtask

  task automatic settle_region(int first, int count);
    if (model.overlaps_tag(first, count)) wait_fill_idle();
    settle_tags();
  endtask

  task automatic test_random();
    int cancel_list [$];
    int release_list [$];
    longint stop;

    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    fill_range(0, 0, 32);
    fill_range(1, 32, 32);
    for (int p = 0; p < 4; p++) core[p].rsp_ready_pct = 70;
    wb.ready_pct = 60;
    gen_pct = 50;
    gen = GEN_RANDOM;
    stop = cyc + random_cycles;

    while (cyc < stop) begin
      int action = rand_range(0, 99);
      if (action < 25) begin
        // open a tag and send its beats, some with faults, some left short
        int tag = -1;
        int first = rand_range(64, 127);
        int count = rand_range(1, 6);
        int start = rand_range(0, num_tags - 1);
        if (first + count > 128) count = 128 - first;
        for (int i = 0; i < num_tags; i++)
          if (tag < 0 && model.tag_free((start + i) % num_tags)) tag = (start + i) % num_tags;
        settle_tags();
        if (tag >= 0 && !model.overlaps_tag(first, count) &&
            !(model.rbusy && first < model.rfirst + model.rcount && model.rfirst < first + count)) begin
          beat_ref_t list [$];
          bit short_tag = chance(20);
          host.tag_cmd(OPEN, tag, first, count, R_OK);
          for (int l = first; l < first + count; l++)
            for (int b = 0; b < 4; b++) list.push_back('{l, b});
          shuffle_beats(list);
          if (short_tag) begin
            int keep = rand_range(0, list.size() - 1);
            while (list.size() > keep) void'(list.pop_back());
            cancel_list.push_back(tag);
          end
          foreach (list[i]) begin
            void'(fill.push(6'(tag), 9'(list[i].line), 2'(list[i].beat), rand128(),
                            chance(30) ? rand_range(1, 4) : 0));
            if (chance(8))
              void'(fill.push(6'(tag), 9'(list[i].line), 2'(list[i].beat), rand128()));
          end
          if (chance(15) && first + count < 512)
            void'(fill.push(6'(tag), 9'(first + count), 2'($urandom), rand128()));
          if (chance(10))
            void'(fill.push(6'(50), 9'(first), 2'($urandom), rand128()));
        end else if (tag >= 0 && model.overlaps_tag(first, count) && !model.rbusy && fill.idle() &&
                     chance(30))
          // only tags left short stay open with no beat on its way
          host.tag_cmd(OPEN, tag, first, count, R_TAG_OVERLAP);
      end else if (action < 35) begin
        if (cancel_list.size() > 0 && !fill.has_tag(cancel_list[0])) begin
          int tag = cancel_list.pop_front();
          host.tag_cmd(CANCEL, tag, 0, 0, R_OK);
          release_list.push_back(tag);
        end else if (release_list.size() > 0) begin
          host.tag_cmd(RELEASE, release_list.pop_front(), 0, 0, R_OK);
        end
      end else if (action < 45) begin
        int first = rand_range(0, 127);
        int count = rand_range(1, 8);
        if (model.rbusy) host.wait_region_done(2000);
        if (first + count > 128) count = 128 - first;
        settle_region(first, count);
        host.region_cmd(FLUSH, first, count);
        if (chance(30)) host.reg_check(A_REGION_STATUS);
      end else if (action < 55) begin
        int first = rand_range(0, 127);
        int count = rand_range(1, 16);
        if (model.rbusy) host.wait_region_done(2000);
        if (first + count > 128) count = 128 - first;
        settle_region(first, count);
        host.region_cmd(VALIDATE, first, count);
        if (model.rbusy) host.wait_region_done();
      end else if (action < 90) begin
        bit [11:0] addrs [] = '{A_ID, A_CMD_STATUS, A_REGION_STATUS, A_ERR_LOG, A_ERR_COUNT,
                                A_PARK_STATUS, A_TAG_DONE0, A_TAG_DONE1, A_TAG_OPEN0, A_TAG_OPEN1,
                                A_TAG_FENCE0, A_TAG_FENCE1, A_PARK_LINE0, 12'h044, 12'h048,
                                12'h04C, 12'h038, 12'h3F0};
        if (chance(30)) host.reg_check(12'(A_TAG_INFO + 4 * rand_range(0, num_tags - 1)));
        else host.reg_check(addrs[rand_range(0, addrs.size() - 1)]);
      end else begin
        case (rand_range(0, 4))
          0: host.reg_write(A_TAG_DONE0, $urandom);
          1: host.reg_write(A_ERR_LOG, 32'h8000_0000);
          2: host.reg_write(A_ERR_COUNT, 0);
          3: if (!model.rbusy) host.reg_write(A_REGION_STATUS, 32'h2);
          default: begin
            for (int p = 0; p < 4; p++) core[p].rsp_ready_pct = rand_range(30, 100);
            wb.ready_pct = rand_range(20, 100);
          end
        endcase
      end
      cycles(rand_range(0, 20));
    end

    // close everything, then write the whole image back
    gen = GEN_NONE;
    wait_fill_idle();
    while (cancel_list.size() > 0) begin
      int tag = cancel_list.pop_front();
      host.tag_cmd(CANCEL, tag, 0, 0, R_OK);
      release_list.push_back(tag);
    end
    wait_cores_idle();
    for (int p = 0; p < 4; p++) core[p].rsp_ready_pct = 100;
    wb.ready_pct = 100;
    if (model.rbusy) host.wait_region_done(2000);
    cycles(40);
    host.check_all_registers();
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    host.reg_write(A_REGION_STATUS, 32'h2);
    host.region_cmd(FLUSH, 0, 128, R_OK);
    host.wait_region_done(2000);
    host.region_cmd(VALIDATE, 0, 64, R_OK);
    host.wait_region_done();
    read_lines(0, 64);
  endtask

  // ==========================================================================
  // Test: fill
  // ==========================================================================

  task automatic test_fill();
    int ids [$];
    int ports [$];

    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    fill_range(0, 0, 16);

    // accesses of every port parked on one tag, lines completing under them
    host.tag_cmd(OPEN, 3, 40, 8, R_OK);
    ids.push_back(issue(0, 0, 8 * 40 + 3, 8'h00));
    ids.push_back(issue(1, 1, 8 * 41 + 5, 8'h3C));
    ids.push_back(issue(2, 0, 8 * 42 + 0, 8'h00));
    ids.push_back(issue(3, 1, 8 * 43 + 7, 8'hFF));
    ids.push_back(issue(3, 0, 8 * 43 + 7, 8'h00));
    ids.push_back(issue(0, 0, 8 * 8 + 1, 8'h00));
    ids.push_back(issue(2, 1, 8 * 42 + 6, 8'h81));
    ports = '{0, 1, 2, 3, 3, 0, 2};
    cycles(40);
    host.reg_expect(A_PARK_STATUS, 32'hF);
    for (int p = 0; p < 4; p++) host.reg_expect(12'(A_PARK_LINE0 + 4 * p), 40 + p);
    host.reg_check(12'(A_TAG_INFO + 4 * 3));
    host.reg_check(A_TAG_OPEN0);
    void'(fill.push(3, 43, 3, rand128()));
    void'(fill.push(3, 43, 1, rand128()));
    void'(fill.push(3, 43, 0, rand128()));
    for (int l = 40; l < 43; l++)
      for (int b = 3; b >= 0; b--) void'(fill.push(3, 9'(l), 2'(b), rand128(), l == 41 ? 2 : 0));
    wait_fill_idle();
    cycles(30);
    host.reg_check(12'(A_TAG_INFO + 4 * 3));
    host.reg_expect(A_PARK_STATUS, 32'h8);
    host.reg_expect(A_PARK_LINE0 + 12, 43);
    push_range(3, 44, 4, 1);
    void'(fill.push(3, 43, 2, rand128()));
    foreach (ids[i]) core_wait(ports[i], ids[i]);
    host.wait_tag_done(3);
    host.reg_check(12'(A_TAG_INFO + 4 * 3));
    host.check_all_registers();
    host.reg_write(A_TAG_DONE0, 32'h8);
    host.reg_check(A_TAG_DONE0);
    read_lines(40, 8);

    // A tag's last beat arrives while bank 6 finishes a partial write-back,
    // and loads of the line are taken around that beat
    for (int k = 0; k < 8; k++) begin
      int line = 200 + 2 * k;
      int tag = 4 + k;
      longint c;
      int load_ids [$];
      host.tag_cmd(OPEN, tag, line, 1, R_OK);
      for (int b = 0; b < 3; b++) void'(fill.push(6'(tag), 9'(line), 2'(b), rand128()));
      wait_fill_idle();
      cycles(6);
      c = cyc + 4;
      void'(issue(0, 1, 8 * (2 * k) + 6, 8'h0F, rand64(), c));
      void'(issue(0, 1, 8 * (2 * k + 2) + 6, 8'h0F, rand64(), c + 1));
      void'(fill.push(6'(tag), 9'(line), 3, rand128(), 0, c + 1 + k / 2));
      load_ids.push_back(issue(1, 0, 8 * line + 6, 8'h00, 0, c + 1 + (k % 4)));
      load_ids.push_back(issue(2, 0, 8 * line + 7, 8'h00, 0, c + 2 + (k % 3)));
      load_ids.push_back(issue(3, 0, 8 * line + 1, 8'h00, 0, c + 1 + k / 2));
      for (int i = 0; i < 3; i++) begin
        core_wait(i + 1, load_ids[i]);
        if (core[i + 1].results[load_ids[i]].error !== 1'b0)
          report($sformatf("load of line %0d around its last beat failed", line));
      end
      host.wait_tag_done(tag);
    end
    host.reg_write(A_TAG_DONE0, 32'hFFFF_FFFF);

    // three tags filled together in random order under parked traffic
    host.tag_cmd(OPEN, 12, 100, 4, R_OK);
    host.tag_cmd(OPEN, 13, 104, 4, R_OK);
    host.tag_cmd(OPEN, 14, 109, 3, R_OK);
    for (int i = 0; i < 40; i++) begin
      int p = i % 4;
      int line = 100 + rand_range(0, 11);
      int w = 8 * line + rand_range(0, 7);
      bit write = chance(40) && line != 108;
      if (write) w = 16 * (((w >> 4) & ~3) | p) + (w & 15);
      if (write && ((w >> 3) < 100 || (w >> 3) > 111 || (w >> 3) == 108)) write = 0;
      void'(issue(p, write, w, 8'($urandom), rand64()));
    end
    begin
      beat_ref_t list [$];
      int tags [$];
      for (int l = 100; l < 112; l++)
        if (l != 108)
          for (int b = 0; b < 4; b++) list.push_back('{l, b});
      shuffle_beats(list);
      foreach (list[i])
        void'(fill.push(list[i].line < 104 ? 12 : list[i].line < 108 ? 13 : 14,
                        9'(list[i].line), 2'(list[i].beat), rand128(), chance(20) ? 1 : 0));
    end
    quiesce();
    read_lines(100, 12);
    for (int t = 12; t < 15; t++) host.wait_tag_done(t);

    // fill at full rate against all four ports on the same bank pairs
    for (int p = 0; p < 4; p++) core[p].max_wait = 0;
    host.tag_cmd(OPEN, 15, 120, 8, R_OK);
    for (int i = 0; i < 48; i++)
      for (int p = 0; p < 4; p++)
        void'(issue(p, chance(30), 8 * (2 * rand_range(0, 7)) + rand_range(0, 7) + 0, 8'hFF, rand64()));
    push_pair_order(15, 120, 8);
    quiesce();
    for (int p = 0; p < 4; p++)
      if (core[p].max_wait > 16)
        report($sformatf("core%0d waited %0d cycles for a bank", p, core[p].max_wait));
    host.wait_tag_done(15);
    read_lines(120, 8);

    // A repeat that trails a closed transfer is taken by the next transfer
    // on the same tag if the host opens it again too early. The block can not
    // tell the beats apart, so the stale data lands, the transfer closes on
    // the new beat 2 and the new beat 3 is dropped.
    begin
      int stale, fresh;
      host.reg_write(A_TAG_DONE0, 32'hFFFF_FFFF);
      host.tag_cmd(OPEN, 2, 130, 1, R_OK);
      push_range(2, 130, 1, 0);
      wait_fill_idle();
      host.wait_tag_done(2);
      host.reg_write(A_TAG_DONE0, 32'h4);
      host.tag_cmd(OPEN, 2, 130, 1, R_OK);
      stale = fill.push(2, 130, 3, rand128());
      for (int b = 0; b < 3; b++) void'(fill.push(2, 130, 2'(b), rand128()));
      fresh = fill.push(2, 130, 3, rand128());
      wait_fill_idle();
      host.wait_tag_done(2);
      if (fill.codes[stale] != 0 || fill.codes[fresh] == 0)
        report("bench: stale repeat after a reopened tag not taken as the model expects");
      read_lines(130, 1);
      host.reg_write(A_TAG_DONE0, 32'h4);
      host.tag_cmd(OPEN, 2, 130, 1, R_OK);
      push_range(2, 130, 1, 1);
      wait_fill_idle();
      host.wait_tag_done(2);
      read_lines(130, 1);
    end

    // Beat 0 held behind bank 0's partial write-backs, beats 1 to 3 written
    // first, and the line loaded every cycle: the loads park until beat 0
    for (int v = 0; v < 4; v++) begin
      int line = 150 + 2 * v;
      longint c;
      int ids [4][$];
      host.reg_write(A_TAG_DONE0, 32'hFFFF_FFFF);
      host.tag_cmd(OPEN, 5, line, 1, R_OK);
      c = cyc + 4;
      for (int j = 0; j < 6; j++)
        ids[0].push_back(issue(0, 1, 8 * (2 * j) + 0, 8'h0F << (4 * (j % 2)), rand64(), c + j));
      void'(fill.push(5, 9'(line), 0, rand128(), 0, c + 1 + v));
      for (int b = 1; b < 4; b++) void'(fill.push(5, 9'(line), 2'(b), rand128()));
      for (int i = 0; i < 12; i++)
        for (int p = 1; p < 4; p++)
          ids[p].push_back(issue(p, 0, 8 * line + (3 * i + p) % 8, 8'h00, 0, c + i));
      for (int p = 0; p < 4; p++)
        foreach (ids[p][i]) begin
          core_wait(p, ids[p][i]);
          if (core[p].results[ids[p][i]].error !== 1'b0)
            report($sformatf("core%0d access around a held beat 0 of line %0d failed", p, line));
        end
      host.wait_tag_done(5);
    end
    host.check_all_registers();
  endtask

  // ==========================================================================
  // Test: flush and validate
  // ==========================================================================

  task automatic test_flush();
    longint c;
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    fill_range(0, 64, 32);

    // FLUSH under back-pressure with stores and loads racing the line clears
    wb.ready_pct = 30;
    for (int i = 0; i < 24; i++)
      for (int p = 0; p < 4; p++) begin
        int line = 64 + (i * 16) / 24;
        int w = 8 * line + rand_range(0, 7);
        bit write = chance(60);
        if (write) w = 16 * (((w >> 4) & ~3) | p) + (w & 15);
        void'(core[p].push(write, 12'(w), chance(50) ? 8'hFF : 8'($urandom), rand64(),
                           rand_range(0, 3), 0));
      end
    void'(issue(0, 1, 8 * 80 + 2, 8'h0F, rand64()));
    host.tag_cmd(OPEN, 5, 96, 4, R_OK);
    host.region_cmd(FLUSH, 64, 16, R_OK);
    push_range(5, 96, 4, 1);
    host.reg_check(A_REGION_STATUS);
    host.wait_region_done(2000);
    quiesce();
    host.wait_tag_done(5);
    host.reg_check(A_REGION_STATUS);
    host.reg_write(A_REGION_STATUS, 32'h0);
    host.reg_check(A_REGION_STATUS);
    host.reg_write(A_REGION_STATUS, 32'h2);
    host.reg_check(A_REGION_STATUS);

    // the flushed lines are neither valid nor pending
    for (int l = 64; l < 80; l += 3) begin
      expect_error(l % 4, 0, 8 * l + (l % 8), 1, "load after FLUSH");
      expect_error((l + 1) % 4, 1, 8 * l + 1, 1, "store after FLUSH");
    end
    host.reg_expect(A_PARK_STATUS, 0);

    // VALIDATE brings the data back, and leaves valid lines valid
    host.region_cmd(VALIDATE, 64, 16, R_OK);
    host.wait_region_done();
    read_lines(64, 16);
    host.region_cmd(VALIDATE, 60, 8, R_OK);
    host.wait_region_done();
    read_lines(64, 4);

    // two ports store to a line on every cycle while its FLUSH is written;
    // once a port's store fails, none of its later ones may succeed
    begin
      int ids [2][$];
      longint c = cyc + 2;
      for (int i = 0; i < 40; i++) begin
        ids[0].push_back(issue(0, 1, 8 * 70 + i % 4, 8'h0F, rand64(), c + i));
        ids[1].push_back(issue(1, 1, 8 * 70 + 4 + i % 4, 8'hFF, rand64(), c + i));
      end
      host.region_cmd(FLUSH, 70, 1, R_OK);
      host.wait_region_done();
      host.reg_write(A_REGION_STATUS, 32'h2);
      for (int p = 0; p < 2; p++) begin
        bit failed = 0;
        foreach (ids[p][i]) begin
          core_wait(p, ids[p][i]);
          if (core[p].results[ids[p][i]].error === 1'b1) failed = 1;
          else if (failed) report($sformatf("core%0d store to line 70 succeeded after one failed", p));
        end
        if (!failed) report("no store failed after the FLUSH of line 70");
      end
    end

    // a FLUSH held by the write-back port
    wb.ready_pct = 0;
    host.region_cmd(FLUSH, 80, 4, R_OK);
    cycles(120);
    host.reg_check(A_REGION_STATUS);
    if (!wb.shown) report("FLUSH sent no beat while wb_ready was low");
    wb.ready_pct = 100;
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);

    // a partial store still in its write buffer when the FLUSH of its line starts
    for (int i = 0; i < 4; i++) begin
      core_result_t res;
      access(i, 1, 8 * (84 + i) + 2 * i + 1, 8'h0F << i, res);
      host.region_cmd(FLUSH, 84 + i, 1, R_OK);
      host.wait_region_done();
      host.reg_write(A_REGION_STATUS, 32'h2);
    end

    // a line opened again as soon as the FLUSH that cleared it has sent its
    // last beat, and filled while another region command runs
    for (int v = 0; v < 4; v++) begin
      int first = 160 + 8 * v;
      int n = 0;
      fill_range(8 + v, first, 4);
      host.region_cmd(FLUSH, first, 4, R_OK);
      while (model.flush_running()) begin
        @(negedge clk);
        if (++n > 2000) finish_fail("FLUSH never sent its last beat");
      end
      cycles(v);
      host.tag_cmd(OPEN, 12 + v, first + 2, 1, R_OK);
      cycles(10 * v);
      push_range(12 + v, first + 2, 1, 1);
      host.region_cmd(VALIDATE, 53, 3, R_OK);
      host.wait_region_done();
      host.reg_write(A_REGION_STATUS, 32'h2);
      host.wait_tag_done(12 + v);
      read_lines(first + 2, 1);
      host.region_cmd(FLUSH, first + 2, 1, R_OK);
      host.wait_region_done();
      host.reg_write(A_REGION_STATUS, 32'h2);
    end

    // lines never written go out as they are
    host.region_cmd(FLUSH, 300, 2, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);

    // FLUSH against a fill on the same bank pairs, write-back always ready
    host.tag_cmd(OPEN, 6, 140, 16, R_OK);
    host.region_cmd(VALIDATE, 88, 8, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    push_pair_order(6, 140, 16);
    cycles(2);
    c = cyc;
    host.region_cmd(FLUSH, 88, 8, R_OK);
    host.wait_region_done();
    if (wb.last_taken - c > 32 * 12 + 100)
      report($sformatf("FLUSH of 8 lines took %0d cycles against fill beats", wb.last_taken - c));
    quiesce();
    host.wait_tag_done(6);
    host.reg_check(A_REGION_STATUS);
    host.check_all_registers();
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================



  task automatic test_errors();
    core_result_t res;
    ahb_result_t r0, r1;
    longint c;
    int ids [$];
    bit [11:0] unmapped [7] = '{12'h038, 12'h03C, 12'h050, 12'h0FC, 12'h1FC, 12'h800, 12'hFFC};

    // tag commands
    host.tag_cmd(OPEN, 2, 10, 1, R_TAG_BUSY);
    host.tag_cmd(RELEASE, 2, 0, 0, R_OK);
    host.tag_cmd(RELEASE, 2, 0, 0, R_TAG_STATE);
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    host.reg_check(A_TAG_FENCE0);
    host.tag_cmd(OPEN, 7, 510, 4, R_BAD_RANGE);
    host.tag_cmd(OPEN, 7, 20, 0, R_BAD_RANGE);
    host.tag_cmd(OPEN, 50, 20, 1, R_TAG_RANGE);
    host.tag_cmd(OPEN, num_tags, 20, 1, R_TAG_RANGE);
    host.tag_cmd(CANCEL, 50, 0, 0, R_TAG_RANGE);
    host.tag_cmd(RELEASE, num_tags, 0, 0, R_TAG_RANGE);
    host.tag_cmd(CANCEL, 7, 0, 0, R_TAG_STATE);
    host.tag_cmd(0, 3, 20, 1, R_UNKNOWN_OP);
    host.tag_cmd(5, 3, 20, 1, R_UNKNOWN_OP);
    host.tag_cmd(6, 3, 20, 1, R_UNKNOWN_OP);
    host.tag_cmd(7, 3, 20, 1, R_UNKNOWN_OP);
    host.tag_cmd(OPEN, 7, 508, 4, R_OK);
    host.tag_cmd(OPEN, 7, 0, 1, R_TAG_BUSY);
    host.tag_cmd(OPEN, 8, 511, 1, R_TAG_OVERLAP);
    host.tag_cmd(OPEN, 8, 500, 9, R_TAG_OVERLAP);
    host.tag_cmd(RELEASE, 7, 0, 0, R_TAG_STATE);
    host.tag_cmd(OPEN, 8, 507, 1, R_OK);
    host.reg_check(12'(A_TAG_INFO + 4 * 7));
    host.reg_check(12'(A_TAG_INFO + 4 * 8));
    host.reg_check(A_TAG_OPEN0);

    // region commands over open tags, bad ranges and unknown operations
    host.region_cmd(FLUSH, 500, 8, R_RGN_TAG);
    host.region_cmd(VALIDATE, 511, 1, R_RGN_TAG);
    host.region_cmd(FLUSH, 0, 0, R_BAD_RANGE);
    host.region_cmd(VALIDATE, 500, 13, R_BAD_RANGE);
    host.region_cmd(0, 0, 1, R_UNKNOWN_OP);
    host.region_cmd(3, 0, 1, R_UNKNOWN_OP);
    host.region_cmd(7, 0, 1, R_UNKNOWN_OP);
    host.reg_check(A_REGION_STATUS);

    // dropped beats
    void'(fill.push(7, 508, 0, rand128()));
    void'(fill.push(9, 508, 1, rand128()));
    void'(fill.push(50, 508, 1, rand128()));
    void'(fill.push(6'(num_tags), 508, 1, rand128()));
    void'(fill.push(7, 20, 1, rand128()));
    void'(fill.push(7, 507, 1, rand128()));
    void'(fill.push(7, 508, 0, rand128()));
    void'(fill.push(7, 509, 2, rand128(), 1));
    void'(fill.push(7, 509, 2, rand128()));
    wait_fill_idle();
    cycles(30);
    host.reg_check(A_ERR_LOG);
    host.reg_expect(A_ERR_COUNT, 7);
    host.reg_check(12'(A_TAG_INFO + 4 * 7));
    host.reg_write(A_ERR_LOG, 32'h7FFF_FFFF);
    host.reg_check(A_ERR_LOG);
    host.reg_write(A_ERR_LOG, 32'h8000_0000);
    host.reg_expect(A_ERR_LOG, 0);
    host.reg_expect(A_ERR_COUNT, 7);
    void'(fill.push(7, 200, 3, rand128()));
    wait_fill_idle();
    cycles(30);
    host.reg_check(A_ERR_LOG);
    host.reg_write(A_ERR_COUNT, 32'h1234);
    host.reg_expect(A_ERR_COUNT, 0);
    host.reg_check(A_ERR_LOG);

    // a finished line's beat while its tag is still open, then a beat after the close
    for (int b = 1; b < 4; b++) void'(fill.push(7, 508, 2'(b), rand128()));
    void'(fill.push(7, 508, 1, rand128(), 2));
    for (int l = 509; l < 512; l++)
      for (int b = 0; b < 4; b++)
        if (!(l == 509 && b == 2)) void'(fill.push(7, 9'(l), 2'(b), rand128()));
    wait_fill_idle();
    host.wait_tag_done(7);
    void'(fill.push(7, 510, 0, rand128()));
    push_range(8, 507, 1, 1);
    wait_fill_idle();
    host.wait_tag_done(8);
    cycles(30);
    host.reg_check(A_ERR_LOG);
    host.reg_check(A_ERR_COUNT);
    read_lines(507, 5);
    host.reg_write(A_TAG_DONE0, 32'hFFFF_FFFF);

    // OPEN over a running FLUSH, and region commands while it runs
    fill_range(10, 0, 8);
    wb.ready_pct = 0;
    host.region_cmd(FLUSH, 0, 4, R_OK);
    cycles(20);
    host.tag_cmd(OPEN, 11, 3, 2, R_RGN_OVERLAP);
    host.tag_cmd(OPEN, 11, 4, 2, R_OK);
    host.region_cmd(VALIDATE, 100, 1, R_RGN_BUSY);
    host.region_cmd(FLUSH, 200, 1, R_RGN_BUSY);
    host.region_cmd(FLUSH, 0, 0, R_RGN_BUSY);
    host.region_cmd(5, 0, 1, R_UNKNOWN_OP);
    host.reg_check(A_REGION_STATUS);
    wb.ready_pct = 100;
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    push_range(11, 4, 2, 1);
    wait_fill_idle();
    host.wait_tag_done(11);

    // CANCEL with parked accesses: the partly filled lines fail, the full one proceeds
    host.tag_cmd(OPEN, 12, 30, 3, R_OK);
    for (int b = 0; b < 4; b++) void'(fill.push(12, 31, 2'(b), rand128()));
    void'(fill.push(12, 30, 0, rand128()));
    void'(fill.push(12, 30, 1, rand128()));
    wait_fill_idle();
    ids.push_back(issue(1, 0, 8 * 30 + 2, 8'h00));
    ids.push_back(issue(2, 1, 8 * 32 + 1, 8'hFF));
    ids.push_back(issue(1, 0, 8 * 31 + 4, 8'h00));
    cycles(30);
    host.reg_expect(A_PARK_STATUS, 32'h6);
    host.reg_expect(A_PARK_LINE0 + 4, 30);
    host.reg_expect(A_PARK_LINE0 + 8, 32);
    host.tag_cmd(CANCEL, 12, 0, 0, R_OK);
    core_wait(1, ids[0]);
    core_wait(2, ids[1]);
    core_wait(1, ids[2]);
    if (core[1].results[ids[0]].error !== 1'b1) report("load parked on a cancelled line did not fail");
    if (core[2].results[ids[1]].error !== 1'b1) report("store parked on a cancelled line did not fail");
    if (core[1].results[ids[2]].error !== 1'b0) report("load of a line completed before CANCEL failed");
    cycles(30);
    host.reg_expect(A_PARK_STATUS, 0);
    host.reg_check(A_TAG_FENCE0);
    host.reg_check(12'(A_TAG_INFO + 4 * 12));
    void'(fill.push(12, 30, 2, rand128()));
    wait_fill_idle();
    cycles(30);
    host.reg_check(A_ERR_COUNT);
    host.tag_cmd(OPEN, 12, 40, 1, R_TAG_BUSY);
    host.tag_cmd(CANCEL, 12, 0, 0, R_TAG_STATE);
    host.tag_cmd(RELEASE, 12, 0, 0, R_OK);
    host.tag_cmd(OPEN, 12, 30, 1, R_OK);
    push_range(12, 30, 1, 1);
    wait_fill_idle();
    host.wait_tag_done(12);
    read_lines(30, 2);
    expect_error(0, 0, 8 * 32, 1, "load of a line left by CANCEL");

    // OPEN racing a store into the write buffer: the fill data wins. The
    // store is moved one cycle at a time across the OPEN's core-side cycles.
    fill_range(13, 60, 12);
    for (int k = 0; k < 24; k++) begin
      int line = 60 + k % 12;
      int w = 8 * line + 3;
      int id;
      c = cyc;
      id = issue(0, 1, w, 8'h0F, rand64(), c + k);
      host.tag_cmd(OPEN, 14, line, 1, R_OK);
      cycles(10);
      push_range(14, line, 1, 1);
      core_wait(0, id);
      wait_fill_idle();
      host.wait_tag_done(14);
      host.reg_write(A_TAG_DONE0, 32'h4000);
      void'(issue(1, 0, w, 8'h00));
      void'(issue(2, 0, w - 1, 8'h00));
    end
    wait_cores_idle();

    // steady loads to one bank while an OPEN or FLUSH waits on its write buffer
    void'(issue(0, 1, 8 * 62 + 5, 8'h0F, rand64()));
    wait_cores_idle();
    gen_bank = 5;
    gen_line_base = 60;
    gen_line_count = 6;
    for (int p = 0; p < 4; p++) load_stream_left[p] = 600;
    gen = GEN_BANK;
    cycles(10);
    host.tag_cmd(OPEN, 15, 62, 1, R_OK);
    if (host.last.t_end - host.last.t_start > 60)
      report($sformatf("OPEN behind a busy bank took %0d cycles", host.last.t_end - host.last.t_start));
    push_range(15, 62, 1, 1);
    wait_fill_idle();
    host.wait_tag_done(15);
    void'(issue(0, 1, 8 * 66 + 5, 8'h30, rand64()));
    while (!core[0].idle()) @(negedge clk);
    c = cyc;
    host.region_cmd(FLUSH, 66, 1, R_OK);
    host.wait_region_done();
    if (wb.last_taken - c > 200) report($sformatf("FLUSH behind a busy bank took %0d cycles", wb.last_taken - c));
    host.reg_write(A_REGION_STATUS, 32'h2);
    for (int p = 0; p < 4; p++) load_stream_left[p] = 0;
    gen = GEN_NONE;
    wait_cores_idle();

    // CANCEL right behind a beat whose bank pair is held by write-backs: the
    // beat is written before the lines are cleared, and nothing after
    for (int v = 0; v < 3; v++) begin
      int line = 140 + 2 * v;
      int beat_id;
      host.tag_cmd(OPEN, 9, line, 2, R_OK);
      c = cyc + 4;
      for (int j = 0; j < 10; j++)
        for (int p = 0; p < 2; p++)
          void'(issue(p, 1, 8 * (60 + 2 * ((2 * j + p) % 6)) + 0, 8'h01 << j % 8, rand64(), c + j));
      beat_id = fill.push(9, 9'(line), 0, rand128(), 0, c + 2 + v);
      while (!fill.done(beat_id)) @(negedge clk);
      host.tag_cmd(CANCEL, 9, 0, 0, R_OK);
      wait_cores_idle();
      host.reg_check(A_PARK_STATUS);
      host.tag_cmd(RELEASE, 9, 0, 0, R_OK);
      host.region_cmd(VALIDATE, line, 2, R_OK);
      host.wait_region_done();
      host.reg_write(A_REGION_STATUS, 32'h2);
      read_lines(line, 2);
    end

    // AHB: sizes, unmapped and read-only addresses, unselected and stretched transfers
    host.expect_ahb_error(1, A_TAG_CMD, cmd_word(OPEN, 16, 300, 1), 3'b000);
    host.expect_ahb_error(0, A_ID, 0, 3'b001);
    host.expect_ahb_error(1, A_REGION_CMD, cmd_word(VALIDATE, 0, 300, 1), 3'b011);
    host.expect_ahb_error(1, A_ERR_COUNT, 0, 3'b100);
    host.reg_check(A_CMD_STATUS);
    host.reg_check(A_TAG_OPEN0);
    host.reg_check(12'(A_TAG_INFO + 4 * 16));
    host.reg_check(A_REGION_STATUS);
    host.reg_check(A_ERR_COUNT);
    foreach (unmapped[i]) host.reg_check(unmapped[i]);
    host.reg_check(12'(A_TAG_INFO + 4 * num_tags));
    host.reg_write(A_ID, 0);
    host.reg_write(A_CMD_STATUS, 32'hF);
    host.reg_write(A_TAG_OPEN0, 32'hFFFF_FFFF);
    host.reg_write(A_TAG_FENCE0, 32'hFFFF_FFFF);
    host.reg_write(A_PARK_STATUS, 32'hF);
    host.reg_write(A_TAG_INFO, 32'hFFFF_FFFF);
    host.reg_write(12'h050, 32'hFFFF_FFFF);
    host.reg_check(12'h050);
    host.check_all_registers();
    host.ahb_unselected(A_TAG_CMD, cmd_word(OPEN, 17, 300, 1));
    host.ahb_unselected(A_ERR_COUNT, 0);
    cycles(40);
    host.reg_check(A_TAG_OPEN0);
    host.reg_check(A_CMD_STATUS);

    void'(fill.push(60, 300, 0, rand128()));
    wait_fill_idle();
    host.ahb_pair(1, A_ERR_COUNT, 0, 0, A_ID, 0, r0, r1);
    if (r0.err || r1.err || r1.rdata !== {16'h5350, 8'h01, 8'(num_tags)})
      report($sformatf("back-to-back write and read gave %0b %0b 0x%08x", r0.err, r1.err, r1.rdata));
    model.reg_write(A_ERR_COUNT, 0, r0.t_start, r0.t_end);
    host.reg_check(A_ERR_COUNT);
    host.ahb_pair(0, A_TAG_FENCE0, 0, 0, A_ERR_LOG, 0, r0, r1);
    host.check_read(A_TAG_FENCE0, r0);
    host.check_read(A_ERR_LOG, r1);
    host.ahb_xfer(0, A_ID, 0, 3'b010, 3, NONSEQ, r0);
    host.check_read(A_ID, r0);
    host.ahb_xfer(0, A_CMD_STATUS, 0, 3'b010, 0, SEQ, r0);
    host.check_read(A_CMD_STATUS, r0);
    host.reg_write(A_TAG_DONE1, 32'hFFFF);
    host.reg_check(A_TAG_DONE1);
  endtask

  // ==========================================================================
  // Test: partial stores
  // ==========================================================================

  // cycles from the first to the last handshake of a list of requests
  function automatic longint span(int p, int ids [$]);
    return core[p].results[ids[ids.size() - 1]].taken - core[p].results[ids[0]].taken + 1;
  endfunction

  task automatic test_partial();
    int ids [4][$];
    longint c;
    core_result_t res;

    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    fill_range(0, 0, 32);

    // sw then lw of the same word within five cycles
    for (int d = 0; d <= 5; d++)
      for (int half = 0; half < 2; half++) begin
        int w = 8 * (4 * d + 2 * half) + d + half;
        int id;
        c = cyc + 3;
        void'(issue(0, 1, w, half ? 8'hF0 : 8'h0F, rand64(), c));
        id = issue(0, 0, w, 8'h00, 0, c + 1 + d);
        core_wait(0, id);
        if (core[0].last_load_latency != 4)
          report($sformatf("lw %0d cycles after sw of word 0x%03x took %0d cycles", d + 1, w,
                           core[0].last_load_latency));
      end

    // sustained partial stores that leave words incomplete: one every two cycles
    for (int i = 0; i < 64; i++)
      ids[0].push_back(issue(0, 1, 8 * (2 * (i % 16)) + 5, 8'h0F << (4 * (i / 16 % 2)), rand64()));
    // partial stores completing words, and full stores, at one per cycle
    for (int i = 0; i < 64; i++) begin
      ids[1].push_back(issue(1, 1, 8 * (2 * (i / 2 % 16) + 1) + 1, i % 2 ? 8'hF0 : 8'h0F, rand64()));
      ids[2].push_back(issue(2, 1, 8 * (2 * (i / 4 % 16)) + 2, 8'h03 << (2 * (i % 4)), rand64()));
      ids[3].push_back(issue(3, 1, 8 * (2 * (i % 16) + 1) + 6, 8'hFF, rand64()));
    end
    wait_cores_idle();
    if (span(0, ids[0]) > 2 * 64 + 2)
      report($sformatf("64 partial stores to one bank took %0d cycles", span(0, ids[0])));
    for (int p = 1; p < 4; p++)
      if (span(p, ids[p]) > 64)
        report($sformatf("core%0d: 64 word-completing stores took %0d cycles", p, span(p, ids[p])));
    read_lines(0, 32);

    // loads mixed into a partial store stream of the same bank
    for (int i = 0; i < 32; i++) begin
      void'(issue(0, 1, 8 * (2 * (i % 8)) + 4, 8'h01 << (i % 8), rand64()));
      void'(issue(0, 0, 8 * (2 * ((i + 3) % 8)) + 4, 8'h00));
      void'(issue(1, 0, 8 * (2 * (i % 8)) + 4, 8'h00, 0, cyc + 2 * i + 8));
    end
    wait_cores_idle();

    // a zero mask writes nothing
    access(2, 1, 8 * 3 + 3, 8'h00, res);
    if (res.error !== 1'b0) report("zero-mask store failed");
    access(2, 0, 8 * 3 + 3, 8'h00, res);

    // two ports on one word in the same cycle
    for (int i = 0; i < 8; i++) begin
      int w = 8 * (2 * i + 1) + i;
      logic [63:0] a = rand64();
      logic [63:0] b = rand64();
      int id0, id1;
      c = cyc + 3;
      id0 = issue(0, 1, w, 8'h0F, a, c);
      id1 = issue(1, 1, w, 8'hF0, b, c);
      core_wait(0, id0);
      core_wait(1, id1);
      access(2, 0, w, 8'h00, res);
      c = cyc + 3;
      id0 = issue(2, 1, w, 8'h3C, a, c);
      id1 = issue(3, 1, w, 8'hFF, b, c);
      core_wait(2, id0);
      core_wait(3, id1);
      access(0, 0, w, 8'h00, res);
      if (res.rdata !== b && res.rdata !== merge(b, a, 8'h3C))
        report($sformatf("word 0x%03x after two racing stores is 0x%016x, neither serial order", w, res.rdata));
    end

    // partial stores of two ports to different words of one bank in the same cycle
    for (int i = 0; i < 8; i++) begin
      int bank = 8 + i;
      int id0, id1;
      c = cyc + 3;
      id0 = issue(0, 1, 8 * 1 + (bank & 7), 8'h0F, rand64(), c);
      id1 = issue(2, 1, 8 * (5 + 2 * (i % 4)) + (bank & 7), 8'h01 << i, rand64(), c);
      core_wait(0, id0);
      core_wait(2, id1);
      if (core[0].results[id0].error !== 1'b0 || core[2].results[id1].error !== 1'b0)
        report($sformatf("two partial stores to bank %0d in one cycle: rsp_error %b %b", bank,
                         core[0].results[id0].error, core[2].results[id1].error));
      read_lines(1, 1);
      read_lines(5 + 2 * (i % 4), 1);
    end

    // all four ports on one bank: the round robin serves each within eight cycles
    for (int p = 0; p < 4; p++) core[p].max_wait = 0;
    for (int i = 0; i < 32; i++)
      for (int p = 0; p < 4; p++)
        void'(issue(p, i % 3 == 0 && p == (i / 3) % 4, 8 * (2 * ((i + p) % 16) + 1) + 3, 8'hFF, rand64()));
    wait_cores_idle();
    for (int p = 0; p < 4; p++)
      if (core[p].max_wait > 8)
        report($sformatf("core%0d waited %0d cycles on a shared bank", p, core[p].max_wait));

    // a word in another port's write buffer
    for (int i = 0; i < 8; i++) begin
      access(0, 1, 8 * (2 * i) + 7, 8'h18, res);
      access(3, 0, 8 * (2 * i) + 7, 8'h00, res);
    end
    read_lines(0, 32);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  function automatic real reset_min_ns();
    return (24 * period_ns > 12 * hperiod_ns) ? 24 * period_ns : 12 * hperiod_ns;
  endfunction

  // A register read while the core domain is in reset: ERROR when the bridge
  // has surely seen the reset, normal from six hclk cycles after it ends
  task automatic read_around_reset(bit [11:0] addr);
    ahb_result_t r;
    host.ahb_xfer(0, addr, 0, 3'b010, 0, NONSEQ, r);
    if (r.aborted) return;
    if (r.start_ns >= rst_fall_t + 4 * period_ns + 3 * hperiod_ns && rst_n === 1'b0 &&
        r.end_ns <= rst_fall_t + reset_min_ns()) begin
      if (!r.err) report($sformatf("read of 0x%03x during core reset was not answered ERROR", addr));
    end else if (rst_n === 1'b1 && r.start_ns >= rst_rise_t + 6 * hperiod_ns)
      host.check_read(addr, r);
    else if (!r.err && addr == A_ID)
      host.check_read(addr, r);
  endtask

  // The first AHB transfer allowed after the core reset, started in its first cycle
  task automatic first_access_after_reset();
    ahb_result_t r;
    real t = rst_rise_t + 5.5 * hperiod_ns;
    if ($realtime < t) #(t - $realtime);
    host.ahb_xfer(0, A_ID, 0, 3'b010, 0, NONSEQ, r);
    if (r.start_ns < rst_rise_t + 6 * hperiod_ns || r.start_ns > rst_rise_t + 7 * hperiod_ns)
      report("bench: first transfer after reset not placed in its first allowed cycle");
    if (r.aborted || r.err) report("first register read after the core reset was not served");
    else host.check_read(A_ID, r);
  endtask



  task automatic core_reset_pulse(real length);
    set_rst_n(0);
    #(length);
    set_rst_n(1);
  endtask

  // Both minimum lengths are met by 30 ns at the functional clocks
  task automatic rst_n_mid_traffic(bit with_hresetn);
    real length = reset_min_ns();
    int first_ids [4];
    int beat_id;
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    host.region_cmd(VALIDATE, 0, 64, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    host.tag_cmd(OPEN, 5, 80, 4, R_OK);
    push_range(5, 80, 3, 1, 30);
    for (int p = 0; p < 4; p++) core[p].rsp_ready_pct = 70;
    wb.ready_pct = 40;
    host.region_cmd(FLUSH, 8, 8, R_OK);
    gen_pct = 80;
    gen = GEN_RANDOM;
    cycles(60 + rand_range(0, 20));
    #(rand_range(0, 9) * period_ns / 10.0);
    gen = GEN_NONE;
    fork
      begin
        set_rst_n(0);
        if (with_hresetn) set_hresetn(0);
        #(length);
        set_rst_n(1);
        if (with_hresetn) set_hresetn(1);
      end
      begin
        // requests held through the reset are taken at the first ready edge
        wait (rst_entered);
        for (int p = 0; p < 4; p++) begin
          core[p].hold_valid_in_reset = 1;
          first_ids[p] = issue(p, p % 2, 8 * p + p, 8'hFF, rand64());
        end
        fill.hold_valid_in_reset = 1;
        beat_id = fill.push(5, 80, 3, rand128());
      end
      if (!with_hresetn) begin
        #(4 * period_ns + 3 * hperiod_ns);
        read_around_reset(A_ID);
        read_around_reset(A_TAG_FENCE0);
      end
    join
    first_access_after_reset();
    for (int p = 0; p < 4; p++) begin
      core_wait(p, first_ids[p]);
      if (core[p].results[first_ids[p]].error !== 1'b1)
        report($sformatf("core%0d: first access after reset did not fail on an invalid line", p));
      core[p].hold_valid_in_reset = 0;
      core[p].rsp_ready_pct = 100;
    end
    wait_fill_idle();
    fill.hold_valid_in_reset = 0;
    if (fill.codes[beat_id] != 1) report("first beat after reset was not dropped for a fenced tag");
    wb.ready_pct = 100;
    cycles(30);
    host.check_all_registers();
    host.tag_cmd(OPEN, 5, 90, 1, R_TAG_BUSY);
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    host.region_cmd(VALIDATE, 0, 64, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    read_lines(0, 64);
  endtask

  // hresetn while the core keeps working: core traffic is unaffected
  task automatic hresetn_mid_traffic();
    ahb_result_t r;
    gen_pct = 80;
    gen = GEN_RANDOM;
    cycles(30);
    fork
      host.ahb_xfer(1, A_ERR_COUNT, 0, 3'b010, 0, NONSEQ, r);
      begin
        #(rand_range(1, 8) * hperiod_ns);
        set_hresetn(0);
        #(12 * hperiod_ns);
        set_hresetn(1);
      end
    join
    cycles(100);
    gen = GEN_NONE;
    quiesce();
    cycles(5);
    host.reg_check(A_ID);
    host.reg_check(A_TAG_FENCE0);
  endtask

  // An OPEN of a spare tag interrupted by a reset: afterwards it has been
  // executed once or not at all
  task automatic settle_interrupted_open(int tag, int line, bit [3:0] status_before, bit core_was_reset);
    bit [31:0] open_bits;
    bit [31:0] status;
    ahb_result_t r;
    host.reg_raw(A_TAG_OPEN0, open_bits);
    host.reg_raw(A_CMD_STATUS, status);
    if (open_bits[tag] && !core_was_reset) begin
      void'(model.tag_command(cmd_word(OPEN, tag, line, 1), cyc));
      model.command_done(cyc);
      if (status[3:0] !== R_OK)
        report($sformatf("interrupted OPEN of tag %0d left CMD_STATUS %0d: executed twice?", tag, status[3:0]));
      host.tag_cmd(CANCEL, tag, 0, 0, R_OK);
      host.tag_cmd(RELEASE, tag, 0, 0, R_OK);
    end else if (!core_was_reset) begin
      if (status[3:0] !== status_before)
        report($sformatf("CMD_STATUS changed to %0d by an OPEN that did not happen", status[3:0]));
    end
    host.check_reset_registers();
  endtask

  task automatic test_resets();
    real length = reset_min_ns();

    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    fill_range(0, 0, 64);

    rst_n_mid_traffic(0);
    hresetn_mid_traffic();
    rst_n_mid_traffic(1);

    // hresetn swept over every hclk cycle of a tag command
    for (int k = 0; k < 14; k++) begin
      ahb_result_t r;
      int tag = 8 + (k % 4);
      bit [3:0] status_before = model.cmd_status;
      fork
        host.ahb_xfer(1, A_TAG_CMD, cmd_word(OPEN, tag, 300 + k, 1), 3'b010, 0, NONSEQ, r);
        begin
          host.wait_address_phase();
          repeat (k) @(posedge hclk);
          #0.3;
          set_hresetn(0);
          #(12 * hperiod_ns);
          set_hresetn(1);
        end
      join
      cycles(4);
      host.reg_check(A_ID);
      settle_interrupted_open(tag, 300 + k, status_before, 0);
    end

    // rst_n swept over every hclk cycle of a register access
    for (int k = 0; k < 14; k++) begin
      ahb_result_t r;
      fork
        host.ahb_xfer(k % 2, k % 2 ? A_TAG_CMD : A_ID, cmd_word(RELEASE_ALL, 0, 0, 0), 3'b010, 0, NONSEQ, r);
        begin
          host.wait_address_phase();
          repeat (k) @(posedge hclk);
          #0.3;
          core_reset_pulse(length);
        end
      join
      if (!r.aborted && !r.err && k % 2 == 0) host.check_read(A_ID, r);
      first_access_after_reset();
      cycles(8);
      host.check_reset_registers();
    end

    // both together, swept the same way
    for (int k = 0; k < 6; k++) begin
      ahb_result_t r;
      fork
        host.ahb_xfer(0, A_TAG_FENCE0, 0, 3'b010, 0, NONSEQ, r);
        begin
          host.wait_address_phase();
          repeat (2 * k) @(posedge hclk);
          #0.3;
          set_rst_n(0);
          set_hresetn(0);
          #(length);
          set_rst_n(1);
          set_hresetn(1);
        end
      join
      first_access_after_reset();
      cycles(8);
      host.check_reset_registers();
    end

    // a long reset, and data kept across it
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    host.region_cmd(VALIDATE, 0, 64, R_OK);
    host.wait_region_done();
    read_lines(0, 16);
    core_reset_pulse(200);
    first_access_after_reset();
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    host.region_cmd(VALIDATE, 0, 64, R_OK);
    host.wait_region_done();
    read_lines(0, 64);
  endtask

  task automatic test_reset_random();
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    fill_range(0, 0, 64);
    rst_n_mid_traffic(0);
    hresetn_mid_traffic();
    rst_n_mid_traffic(1);
    for (int p = 0; p < 4; p++) core[p].rsp_ready_pct = 100;
  endtask

  // ==========================================================================
  // Test: every line group, bank, port and tag bit
  // ==========================================================================

  // Latency of loads taken 0, 1 and 2 edges after the last beat of their
  // line, for each group of sixteen lines
  int race_latency [32][3];

  function automatic bit [11:0] done_reg(int tag);
    return tag >= 32 ? A_TAG_DONE1 : A_TAG_DONE0;
  endfunction

  task automatic expect_parked(int p, int id, string what);
    if (core[p].done(id))
      report($sformatf("core%0d: %s was answered while its line was pending", p, what));
  endtask

  // Loads of a list of lines, one word each, all expected to fail or all to
  // proceed
  task automatic expect_lines(int lines [$], bit want_error, string what);
    int ids [$];
    foreach (lines[i]) ids.push_back(issue(i % 4, 0, 8 * lines[i] + i % 8, 8'h00));
    foreach (lines[i]) begin
      core_wait(i % 4, ids[i]);
      if (core[i % 4].results[ids[i]].error !== want_error)
        report($sformatf("%s: load of line %0d gave rsp_error %b", what, lines[i],
                         core[i % 4].results[ids[i]].error));
    end
  endtask

  // Every line of a group is opened, found pending after another line of
  // the group has completed, filled, left alone while other lines of the
  // group are opened, and flushed. Tag X holds lines 0 to 7 of the group and
  // tag Y lines 8 to 15. Line T of Y is filled first, so it is opened once
  // more with its neighbour and completes after it.
  task automatic sweep_lines(int g);
    int base = 16 * g;
    int t = base + 8 + (5 * g) % 8;
    int nb = (t == base + 15) ? t - 1 : t + 1;
    int tx = (3 * g) % num_tags;
    int ty = (3 * g + 1) % num_tags;
    int tz = (3 * g + 2) % num_tags;
    int order [$];
    int others [$];
    int id;

    host.tag_cmd(OPEN, tx, base, 8, R_OK);
    for (int j = 8; j < 16; j++) others.push_back(base + j);
    expect_lines(others, 1, "idle line beside an OPEN");
    host.tag_cmd(OPEN, ty, base + 8, 8, R_OK);
    push_range(ty, t, 1, 1);
    wait_fill_idle();

    for (int j = 0; j < 16; j++) if (base + j != t) order.push_back(base + j);
    for (int k = 0; k < order.size(); k += 4) begin
      int ids [4];
      int n = (order.size() - k < 4) ? order.size() - k : 4;
      for (int i = 0; i < n; i++) ids[i] = issue(i, 0, 8 * order[k + i] + (k + i) % 8, 8'h00);
      cycles(8);
      for (int i = 0; i < n; i++) expect_parked(i, ids[i], "load of a pending line");
      for (int i = 0; i < n; i++) push_range(order[k + i] < base + 8 ? tx : ty, order[k + i], 1, 1);
      for (int i = 0; i < n; i++) begin
        core_wait(i, ids[i]);
        if (core[i].results[ids[i]].error !== 1'b0)
          report($sformatf("load parked on line %0d failed once the line was filled", order[k + i]));
      end
    end
    host.wait_tag_done(tx);
    host.wait_tag_done(ty);
    host.reg_write(done_reg(tx), 32'(1) << (tx % 32));
    host.reg_write(done_reg(ty), 32'(1) << (ty % 32));

    host.tag_cmd(OPEN, tz, t < nb ? t : nb, 2, R_OK);
    others.delete();
    for (int j = 0; j < 16; j++) if (base + j != t && base + j != nb) others.push_back(base + j);
    expect_lines(others, 0, "valid line beside an OPEN");
    id = issue(0, 0, 8 * t + 3, 8'h00);
    push_range(tz, nb, 1, 1);
    wait_fill_idle();
    cycles(8);
    expect_parked(0, id, "load of a pending line beside a completed one");
    push_range(tz, t, 1, 1);
    core_wait(0, id);
    if (core[0].results[id].error !== 1'b0)
      report($sformatf("load parked on line %0d failed once the line was filled", t));
    host.wait_tag_done(tz);
    host.reg_write(done_reg(tz), 32'(1) << (tz % 32));

    // FLUSH leaves no line of the group valid or pending
    host.region_cmd(FLUSH, base, 16, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    others.delete();
    for (int j = 0; j < 16; j++) others.push_back(base + j);
    expect_lines(others, 1, "flushed line");
  endtask

  // One group: line V validated, line N left idle, tag X on lines A and B,
  // tag Y on line C. Ports change roles from group to group.
  task automatic sweep_group(int g);
    int base = 16 * g;
    int a = base + g % 8;
    int b = a + 1;
    int c = base + 10;
    int v = base + 12;
    int n = base + 14 + g % 2;
    int tx = (2 * g) % num_tags;
    int ty = (2 * g + 1) % num_tags;
    int pt [4];
    int on_b, on_c;
    int race [3];
    longint f;

    for (int k = 0; k < 4; k++) pt[k] = (g + k) % 4;

    host.region_cmd(VALIDATE, v, 1, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    host.tag_cmd(OPEN, tx, a, 2, R_OK);
    host.tag_cmd(OPEN, ty, c, 1, R_OK);

    // OPEN changes no other line of the group
    on_b = issue(pt[0], 0, 8 * b + 1, 8'h00);
    on_c = issue(pt[1], 1, 8 * c + 3, 8'h3C);
    expect_error(pt[2], 0, 8 * v + 5, 0, "load of a valid line beside an OPEN");
    expect_error(pt[3], 0, 8 * n + 6, 1, "load of an idle line beside an OPEN");

    // line A completes while B and C stay pending
    push_range(tx, a, 1, 1);
    wait_fill_idle();
    cycles(12);
    expect_parked(pt[0], on_b, "load parked on a line beside a completed one");
    expect_parked(pt[1], on_c, "store parked on a line beside a completed one");
    expect_error(pt[2], 0, 8 * a + 4, 0, "load of a completed line");

    // CANCEL of Y fails the store parked on C and leaves B pending
    host.tag_cmd(CANCEL, ty, 0, 0, R_OK);
    core_wait(pt[1], on_c);
    if (core[pt[1]].results[on_c].error !== 1'b1)
      report($sformatf("store parked on cancelled line %0d did not fail", c));
    host.tag_cmd(RELEASE, ty, 0, 0, R_OK);
    expect_parked(pt[0], on_b, "load parked beside a cancelled line");

    // beats 0 to 2 of B and a repeat of a beat of A, then B's last beat with
    // loads of B taken on the same edge and the two after it
    for (int k = 0; k < 3; k++) void'(fill.push(6'(tx), 9'(b), 2'(k), rand128()));
    void'(fill.push(6'(tx), 9'(a), 2'(g), rand128()));
    wait_fill_idle();
    cycles(6);
    expect_parked(pt[0], on_b, "load parked on a line with three beats");
    f = cyc + 4;
    void'(fill.push(6'(tx), 9'(b), 3, rand128(), 0, f));
    for (int d = 0; d < 3; d++) race[d] = issue(pt[d + 1], 0, 8 * b + 2 * d, 8'h00, 0, f + d);
    for (int d = 0; d < 3; d++) begin
      core_result_t res;
      core_wait(pt[d + 1], race[d]);
      res = core[pt[d + 1]].results[race[d]];
      if (res.taken != f + d) report($sformatf("bench: race load of line %0d not taken on its edge", b));
      if (res.error !== 1'b0) report($sformatf("load of line %0d around its last beat failed", b));
      race_latency[g][d] = int'(res.answered - res.taken);
    end
    core_wait(pt[0], on_b);
    if (core[pt[0]].results[on_b].error !== 1'b0)
      report($sformatf("load parked on line %0d failed once the line was filled", b));
    host.wait_tag_done(tx);
    host.reg_write(done_reg(tx), 32'(1) << (tx % 32));

    // FLUSH of A changes no other line of the group
    host.region_cmd(FLUSH, a, 1, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    expect_error(pt[0], 0, 8 * a + 7, 1, "load of a flushed line");
    expect_error(pt[1], 0, 8 * b + 6, 0, "load of a filled line beside a FLUSH");
    expect_error(pt[2], 1, 8 * v + 2, 0, "store to a valid line beside a FLUSH");
    expect_error(pt[3], 0, 8 * n + 1, 1, "load of an idle line beside a FLUSH");
    expect_error(pt[0], 0, 8 * c + 4, 1, "load of a cancelled line");
  endtask

  // All four ports on one bank: served in round-robin order from the port
  // after the last one served, one grant a cycle
  task automatic sweep_bank_order(int bank);
    int par = bank >> 3;
    int col = bank & 7;
    int ids [4][$];
    longint t;
    longint last_answer [4];

    for (int s = 0; s < 4; s++) begin
      int alone = issue(s, 0, 8 * (2 * s + par) + col, 8'h00);
      core_wait(s, alone);
      cycles(2);
      t = cyc + 3;
      for (int p = 0; p < 4; p++) begin
        ids[p].delete();
        ids[p].push_back(issue(p, 0, 8 * (2 * (4 + p) + par) + col, 8'h00, 0, t));
      end
      for (int p = 0; p < 4; p++) begin
        core_result_t res;
        int turn = (p - s + 3) % 4;
        core_wait(p, ids[p][0]);
        res = core[p].results[ids[p][0]];
        if (res.taken != t || res.answered != t + 4 + turn)
          report($sformatf("bank %0d after core%0d: core%0d taken at +%0d answered at +%0d, expected +0 and +%0d",
                           bank, s, p, res.taken - t, res.answered - t, 4 + turn));
      end
    end

    // a long run of loads on the bank from all four ports
    t = cyc + 3;
    for (int p = 0; p < 4; p++) begin
      ids[p].delete();
      for (int i = 0; i < 24; i++)
        ids[p].push_back(issue(p, 0, 8 * (2 * ((4 * i + p) % 32) + par) + col, 8'h00, 0, t));
    end
    wait_cores_idle();
    for (int p = 0; p < 4; p++) begin
      foreach (ids[p][i])
        if (i > 0 && core[p].results[ids[p][i]].answered - core[p].results[ids[p][i - 1]].answered > 4)
          report($sformatf("bank %0d: core%0d waited %0d cycles between two loads among four ports",
                           bank, p, core[p].results[ids[p][i]].answered - core[p].results[ids[p][i - 1]].answered));
      last_answer[p] = core[p].results[ids[p][23]].answered;
    end
    for (int p = 1; p < 4; p++)
      if (last_answer[p] - last_answer[0] > 3 || last_answer[0] - last_answer[p] > 3)
        report($sformatf("bank %0d: 24 loads per port ended at +%0d +%0d +%0d +%0d, not in one round",
                         bank, last_answer[0] - t, last_answer[1] - t, last_answer[2] - t, last_answer[3] - t));
  endtask

  // A partial store left in the bank's write buffer by steady loads of
  // three ports, which an OPEN or FLUSH of its line then waits on
  task automatic sweep_bank_drain(int bank, bit open);
    int par = bank >> 3;
    int col = bank & 7;
    int line = 64 + 4 * col + par + (open ? 2 : 0);
    int tag = bank % num_tags;
    longint c;

    gen_bank = bank;
    gen_line_base = 0;
    gen_line_count = 32;
    load_stream_left[0] = 0;
    for (int p = 1; p < 4; p++) load_stream_left[p] = 2000;
    void'(issue(0, 1, 8 * line + col, 8'h0F << (4 * (bank % 2)), rand64()));
    gen = GEN_BANK;
    cycles(10);
    c = cyc;
    if (open) begin
      host.tag_cmd(OPEN, tag, line, 1, R_OK);
      if (host.last.t_end - host.last.t_start > 60)
        report($sformatf("OPEN behind bank %0d's buffer took %0d cycles under loads", bank,
                         host.last.t_end - host.last.t_start));
    end else begin
      host.region_cmd(FLUSH, line, 1, R_OK);
      host.wait_region_done();
      if (wb.last_taken - c > 200)
        report($sformatf("FLUSH behind bank %0d's buffer took %0d cycles under loads", bank, wb.last_taken - c));
      host.reg_write(A_REGION_STATUS, 32'h2);
    end
    for (int p = 0; p < 4; p++) load_stream_left[p] = 0;
    gen = GEN_NONE;
    wait_cores_idle();
    if (open) begin
      push_range(tag, line, 1, 1);
      wait_fill_idle();
      host.wait_tag_done(tag);
      host.reg_write(done_reg(tag), 32'(1) << (tag % 32));
    end
    for (int l = par; l < 64; l += 2) void'(issue(l / 2 % 4, 0, 8 * l + col, 8'h00));
    wait_cores_idle();
  endtask

  // CANCEL right behind a beat that completes its line, held in the write
  // queue behind beats whose bank pair is busy: the line becomes valid and
  // the load parked on it proceeds
  // CANCEL of a tag whose last beat for a line is still in the write queue,
  // behind beats that wait for bank pair 0, which all four ports keep busy
  // with partial stores: the line becomes valid and the load parked on it
  // proceeds. The beats are taken around the CANCEL's address phase, which
  // is before the command can reach the core domain, so the model takes the
  // command only once it has the last beat. How long the queue is held
  // depends on where the CANCEL falls among the stores, so two offsets are
  // used.
  task automatic cancel_behind_held_beat(int tag, int first, int phase);
    bit [31:0] word = cmd_word(CANCEL, tag, 0, 0);
    int on_first, last_beat;
    longint c, s;
    ahb_result_t r;

    host.tag_cmd(OPEN, tag, first, 8, R_OK);
    for (int k = 1; k < 4; k++) void'(fill.push(6'(tag), 9'(first), 2'(k), rand128()));
    void'(fill.push(6'(tag), 9'(first + 7), 0, rand128()));
    wait_fill_idle();

    c = cyc + 4;
    for (int j = 0; j < 12; j++)
      for (int p = 0; p < 4; p++)
        if (p > 0 || j < 3)
          void'(issue(p, 1, 8 * (8 * (j % 8) + 2 * p), 8'h01 << ((j + p) % 8), rand64(), c));
    on_first = issue(0, 0, 8 * first + 2, 8'h00);
    cycles(12 + phase);
    @(posedge hclk);
    #0.1;
    for (int i = 0; i < 2; i++)
      void'(fill.push(6'(tag), 9'(first + 2 + 2 * i), 0, rand128(), 0, cyc + 1 + i));
    fork
      host.ahb_xfer(1, A_TAG_CMD, word, 3'b010, 0, NONSEQ, r);
      begin
        host.wait_address_phase();
        s = cyc;
        last_beat = fill.push(6'(tag), 9'(first), 0, rand128());
        while (!fill.done(last_beat)) @(negedge clk);
        if (cyc > s + 3) report("bench: last beat before the CANCEL not taken in time");
        if (model.tag_command(word, cyc) != R_OK) report("bench: CANCEL not predicted to be accepted");
      end
    join
    if (r.aborted || r.err) report("CANCEL answered ERROR or aborted");
    model.command_done(r.t_end);
    host.reg_check(A_CMD_STATUS);

    core_wait(0, on_first);
    if (core[0].results[on_first].error !== 1'b0)
      report($sformatf("load parked on line %0d failed although its last beat came before the CANCEL", first));
    wait_cores_idle();
    read_lines(first, 1);
    expect_error(1, 0, 8 * (first + 1), 1, "load of a line left by CANCEL");
    host.tag_cmd(RELEASE, tag, 0, 0, R_OK);
  endtask

  task automatic test_sweep();
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);

    for (int g = 0; g < 32; g++) sweep_lines(g);
    for (int g = 0; g < 32; g++) sweep_group(g);
    for (int g = 1; g < 32; g++)
      for (int d = 0; d < 3; d++)
        if (race_latency[g][d] != race_latency[0][d])
          report($sformatf("group %0d: load taken %0d edges after the last beat took %0d cycles, group 0 %0d",
                           g, d, race_latency[g][d], race_latency[0][d]));
    if (race_latency[0][0] <= 4)
      report("load taken with the last beat of its line was not parked");
    cycles(30);
    host.check_all_registers();

    host.region_cmd(VALIDATE, 0, 128, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    for (int bank = 0; bank < 16; bank++) begin
      sweep_bank_order(bank);
      sweep_bank_drain(bank, 0);
      sweep_bank_drain(bank, 1);
    end

    // Tag 0 has every bit clear, the last two tags between them every bit
    // set. Each round takes 21 beats, so the last beat of a tag moves on by
    // one place in the write queue from round to round.
    for (int i = 0; i < 8; i++) begin
      cancel_behind_held_beat(0, 256 + 32 * (i % 4), 3 * (i / 4));
      cancel_behind_held_beat(num_tags - 1, 264 + 32 * (i % 4), 3 * (i / 4));
      cancel_behind_held_beat(num_tags - 5, 272 + 32 * (i % 4), 3 * (i / 4));
    end
  endtask

  // ==========================================================================
  // Test: test_mode high, scan_en low
  // ==========================================================================

  function automatic bit any_ready_high();
    for (int p = 0; p < 4; p++) if (req_ready[p] !== 1'b0) return 1;
    return fill_ready !== 1'b0;
  endfunction

  function automatic bit all_ready_high();
    for (int p = 0; p < 4; p++) if (req_ready[p] !== 1'b1) return 0;
    return fill_ready === 1'b1;
  endfunction

  // Loads and stores one at a time on every port, then read back
  task automatic testmode_traffic(int first, int count);
    core_result_t res;
    for (int l = first; l < first + count; l++)
      for (int i = 0; i < 8; i++)
        access((l + i) % 4, 1, 8 * l + i, 8'($urandom), res);
    for (int l = first; l < first + count; l++)
      for (int i = 0; i < 8; i++)
        access((l + i + 1) % 4, 0, 8 * l + i, 8'h00, res);
  endtask

  task automatic test_testmode();
    ahb_result_t r;
    real length = reset_min_ns();

    // the block works with both resets high
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    host.region_cmd(VALIDATE, 0, 16, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    testmode_traffic(0, 16);
    host.region_cmd(FLUSH, 4, 4, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    for (int l = 4; l < 8; l++) expect_error(l % 4, 0, 8 * l + l, 1, "load of a flushed line in test mode");
    host.check_all_registers();

    // rst_n reaches the core domain at the first clk edge, both ways
    cycles(4);
    #0.2;
    set_rst_n(0);
    @(negedge clk);
    #0.1;
    if (any_ready_high()) report("core domain not in reset one edge after rst_n fell in test mode");
    #(length);
    @(negedge clk);
    #0.2;
    set_rst_n(1);
    @(negedge clk);
    #0.1;
    if (!all_ready_high()) report("core domain still in reset one edge after rst_n rose in test mode");
    first_access_after_reset();
    cycles(8);
    host.check_reset_registers();
    expect_error(2, 0, 8 * 3 + 1, 1, "load after a core reset in test mode");

    // hresetn ends a waiting transfer at the first hclk edge, and the first
    // transfer after it is served from the second edge on
    host.rise_wait = 0.5;
    fork
      host.ahb_xfer(0, A_TAG_FENCE0, 0, 3'b010, 0, NONSEQ, r);
      begin
        wait (host.data_phase);
        @(negedge hclk);
        #0.3;
        if (bus.hreadyout !== 1'b0) report("bench: register read in test mode ended before the fabric reset");
        set_hresetn(0);
        @(negedge hclk);
        #0.2;
        if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
          report("fabric domain not in reset one hclk edge after hresetn fell in test mode");
        #(length);
        @(negedge hclk);
        #0.2;
        set_hresetn(1);
      end
    join
    host.ahb_xfer(0, A_ID, 0, 3'b010, 0, NONSEQ, r);
    if (r.aborted || r.err || r.start_ns > hrst_rise_t + 2 * hperiod_ns)
      report("first register read after hresetn in test mode was not served at once");
    else
      host.check_read(A_ID, r);
    host.rise_wait = 5.5;
    host.check_reset_registers();

    // both resets together, and the block again in use
    @(negedge hclk);
    #0.2;
    set_rst_n(0);
    set_hresetn(0);
    #(length);
    set_rst_n(1);
    set_hresetn(1);
    first_access_after_reset();
    host.check_all_registers();
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    host.region_cmd(VALIDATE, 0, 8, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    testmode_traffic(0, 8);
  endtask

  // ==========================================================================
  // Test: saturating counts
  // ==========================================================================

  localparam bit [31:0] INFO_STATE = 32'hC000_0000;
  localparam bit [31:0] INFO_BEATS = 32'h3FF8_0000;

  function automatic bit [31:0] tag_info(int state, int beats, int first, int count);
    return {2'(state), 11'(beats), 9'(first), 10'(count)};
  endfunction

  function automatic bit [31:0] log_entry(int code, int tag, int line, int beat);
    bit [31:0] entry = 0;
    entry[31] = 1;
    entry[29:28] = 2'(code);
    entry[25:20] = 6'(tag);
    entry[18:10] = 9'(line);
    entry[1:0] = 2'(beat);
    return entry;
  endfunction

  // A register field as the case expects it, read after the model has
  // judged the whole register. +inject_error flips the lowest bit of every
  // expected field, so that each of these checks can be seen to fail.
  task automatic expect_field(bit [11:0] addr, bit [31:0] mask, bit [31:0] want, string what);
    bit [31:0] data;
    if (inject_error) want ^= mask & -mask;
    host.reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      report($sformatf("%s: register 0x%03x reads 0x%08x, the case expects 0x%08x in bits 0x%08x",
                       what, addr, data, want & mask, mask));
  endtask

  typedef struct { int tag; int line; int beat; } drop_source_t;

  // Beats that are all dropped, sent back to back, the sources taken in turn
  task automatic drop_beats(drop_source_t sources [$], int count);
    for (int i = 0; i < count; i++) begin
      drop_source_t s = sources[i % sources.size()];
      void'(fill.push(6'(s.tag), 9'(s.line), 2'(s.beat), rand128()));
    end
    wait_fill_idle(count + 1000);
    cycles(30);
  endtask

  task automatic test_err_saturate();
    drop_source_t sources [$];
    bit [31:0] first_drop = log_entry(3, 0, 100, 0);

    // tag 0 open on lines 100 and 101 with one beat taken, tag 6 fenced, tag 5 free
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    host.tag_cmd(OPEN, 0, 100, 2, R_OK);
    host.tag_cmd(OPEN, 6, 200, 1, R_OK);
    host.tag_cmd(CANCEL, 6, 0, 0, R_OK);
    void'(fill.push(0, 100, 0, rand128()));
    wait_fill_idle();
    cycles(30);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 0, "ERR_COUNT before any drop");

    // a repeat, a line out of range, and a free, a fenced and an absent tag
    sources = '{'{0, 100, 0}, '{0, 300, 1}, '{5, 100, 2}, '{6, 200, 3}, '{63, 101, 0}};
    drop_beats(sources, 5);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 5, "ERR_COUNT after one drop of each cause");
    expect_field(A_ERR_LOG, 32'hFFFF_FFFF, first_drop, "ERR_LOG after the first drops");

    // up to bit 15, then to one below the limit
    drop_beats(sources, 32'h8000 - 5);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 32'h8000, "ERR_COUNT at 0x8000");
    drop_beats(sources, 32'hFFFE - 32'h8000);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 32'hFFFE, "ERR_COUNT at 0xFFFE");

    // across the limit one drop at a time, then a burst
    drop_beats(sources, 1);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 32'hFFFF, "ERR_COUNT at 0xFFFF");
    drop_beats(sources, 1);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 32'hFFFF, "ERR_COUNT one drop past 0xFFFF");
    drop_beats(sources, 1000);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 32'hFFFF, "ERR_COUNT 1,001 drops past 0xFFFF");
    expect_field(A_ERR_LOG, 32'hFFFF_FFFF, first_drop, "ERR_LOG after 65,537 drops");

    // clearing ERR_LOG leaves the count, and any write to ERR_COUNT clears it
    host.reg_write(A_ERR_LOG, 32'h8000_0000);
    cycles(30);
    expect_field(A_ERR_LOG, 32'hFFFF_FFFF, 0, "ERR_LOG after its clear");
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 32'hFFFF, "saturated ERR_COUNT after ERR_LOG was cleared");
    host.reg_write(A_ERR_COUNT, 32'hFFFF_FFFF);
    cycles(30);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 0, "saturated ERR_COUNT after a write of all ones");
    drop_beats(sources, 3);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 3, "ERR_COUNT after its clear and three drops");
    expect_field(A_ERR_LOG, 32'hFFFF_FFFF, first_drop, "ERR_LOG after its clear and three drops");
    host.reg_write(A_ERR_COUNT, 0);
    cycles(30);
    expect_field(A_ERR_COUNT, 32'hFFFF_FFFF, 0, "ERR_COUNT after a write of zero");

    // close tag 0 and free tag 6
    for (int l = 100; l < 102; l++)
      for (int b = 0; b < 4; b++)
        if (l != 100 || b != 0) void'(fill.push(0, 9'(l), 2'(b), rand128()));
    wait_fill_idle();
    host.wait_tag_done(0);
    host.reg_write(A_TAG_DONE0, 32'h1);
    host.tag_cmd(RELEASE, 6, 0, 0, R_OK);
    read_lines(100, 2);
  endtask

  // One tag over all 512 lines: 2,048 beats outstanding, which TAG_INFO
  // shows as 2,047 until the second beat is taken
  task automatic test_open512();
    int tag = num_tags - 1;
    bit [11:0] info = 12'(A_TAG_INFO + 4 * tag);
    bit [11:0] open_reg = tag >= 32 ? A_TAG_OPEN1 : A_TAG_OPEN0;
    bit [31:0] tag_bit = 32'(1) << (tag % 32);
    beat_ref_t list [$];
    beat_ref_t last;
    bit want_error = inject_error;
    int id;

    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);

    // every line valid, and a partial store waiting in each bank's write buffer
    host.region_cmd(VALIDATE, 0, 512, R_OK);
    host.wait_region_done();
    host.reg_write(A_REGION_STATUS, 32'h2);
    for (int bank = 0; bank < 16; bank++) void'(issue(bank % 4, 1, 16 * (7 * bank + 3) + bank, 8'h3C));
    wait_cores_idle();

    host.tag_cmd(OPEN, tag, 0, 512, R_OK);
    cycles(30);
    expect_field(info, INFO_BEATS, tag_info(0, 2047, 0, 0), "beats outstanding of a 512-line OPEN");
    expect_field(info, ~INFO_BEATS, tag_info(T_OPEN, 0, 0, 512), "state and range of a 512-line OPEN");

    for (int l = 0; l < 512; l++)
      for (int b = 0; b < 4; b++) list.push_back('{l, b});
    shuffle_beats(list);
    last = list.pop_back();

    // 2,047 left after the first beat and 2,046 after the second
    void'(fill.push(6'(tag), 9'(list[0].line), 2'(list[0].beat), rand128()));
    wait_fill_idle();
    cycles(30);
    expect_field(info, INFO_BEATS, tag_info(0, 2047, 0, 0), "beats outstanding after the first beat");
    void'(fill.push(6'(tag), 9'(list[1].line), 2'(list[1].beat), rand128()));
    wait_fill_idle();
    cycles(30);
    expect_field(info, INFO_BEATS, tag_info(0, 2046, 0, 0), "beats outstanding after the second beat");

    // all but the last beat, back to back
    for (int i = 2; i < list.size(); i++)
      void'(fill.push(6'(tag), 9'(list[i].line), 2'(list[i].beat), rand128()));
    wait_fill_idle(4000);
    cycles(30);
    expect_field(info, INFO_BEATS, tag_info(0, 1, 0, 0), "beats outstanding before the last beat");
    expect_field(info, INFO_STATE, tag_info(T_OPEN, 0, 0, 0), "tag state before the last beat");
    expect_field(open_reg, tag_bit, tag_bit, "open bit before the last beat");
    expect_field(done_reg(tag), tag_bit, 0, "done bit before the last beat");

    // a load of the last line parks until the last beat
    id = issue(0, 0, 8 * last.line + 2 * last.beat, 8'h00);
    cycles(30);
    expect_parked(0, id, "load of the line of the last beat");
    expect_field(A_PARK_STATUS, 32'hF, 32'h1, "PARK_STATUS before the last beat");
    expect_field(A_PARK_LINE0, 32'h1FF, 32'(last.line), "PARK_LINE0 before the last beat");
    void'(fill.push(6'(tag), 9'(last.line), 2'(last.beat), rand128()));
    core_wait(0, id);
    if (core[0].results[id].error !== want_error)
      report($sformatf("load parked on line %0d gave rsp_error %b after the last beat, the case expects %b",
                       last.line, core[0].results[id].error, want_error));

    host.wait_tag_done(tag);
    cycles(30);
    expect_field(info, INFO_STATE, tag_info(T_FREE, 0, 0, 0), "tag state after the last beat");
    expect_field(open_reg, tag_bit, 0, "open bit after the last beat");
    expect_field(done_reg(tag), tag_bit, tag_bit, "done bit after the last beat");
    host.reg_write(done_reg(tag), tag_bit);
    read_lines(0, 512);
  endtask

  // ==========================================================================
  // Test: short mixed run for the four-state check
  // ==========================================================================

  task automatic test_xcheck();
    host.tag_cmd(RELEASE_ALL, 0, 0, 0, R_OK);
    fill_range(0, 0, 8);
    gen_pct = 50;
    gen = GEN_RANDOM;
    host.tag_cmd(OPEN, 1, 70, 2, R_OK);
    push_range(1, 70, 2, 1, 20);
    cycles(100);
    gen = GEN_NONE;
    quiesce();
    host.region_cmd(FLUSH, 0, 2, R_OK);
    host.wait_region_done();
    host.region_cmd(VALIDATE, 0, 2, R_OK);
    host.wait_region_done();
    void'(fill.push(40, 3, 0, rand128()));
    read_lines(0, 8);
  endtask

endmodule
