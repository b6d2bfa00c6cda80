// ============================================================================
// scan_shift_tb.sv
// Scan shift of all eight chains on the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int SHOW_LIMIT  = 8;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic              clk;
  logic              hclk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  naknek_spm dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hclk            (hclk),
    .hresetn         (1'b1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core0_req_valid (1'b0),
    .core0_req_write (1'b0),
    .core0_req_addr  ('0),
    .core0_req_mask  ('0),
    .core0_req_wdata ('0),
    .core0_rsp_ready (1'b0),
    .core1_req_valid (1'b0),
    .core1_req_write (1'b0),
    .core1_req_addr  ('0),
    .core1_req_mask  ('0),
    .core1_req_wdata ('0),
    .core1_rsp_ready (1'b0),
    .core2_req_valid (1'b0),
    .core2_req_write (1'b0),
    .core2_req_addr  ('0),
    .core2_req_mask  ('0),
    .core2_req_wdata ('0),
    .core2_rsp_ready (1'b0),
    .core3_req_valid (1'b0),
    .core3_req_write (1'b0),
    .core3_req_addr  ('0),
    .core3_req_mask  ('0),
    .core3_req_wdata ('0),
    .core3_rsp_ready (1'b0),
    .fill_valid      (1'b0),
    .fill_tag        ('0),
    .fill_line       ('0),
    .fill_beat       ('0),
    .fill_data       ('0),
    .wb_ready        (1'b0),
    .hsel            (1'b0),
    .haddr           ('0),
    .htrans          ('0),
    .hwrite          (1'b0),
    .hsize           ('0),
    .hwdata          ('0),
    .hready          (1'b1)
  );

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // Both clocks have a 10 ns period with the rising edge at 5 ns into each
  // cycle. +hclk_lead_ns moves hclk earlier than clk, which the lockup
  // latch must absorb.
  real period_ns    = 10.0;
  real hclk_lead_ns = 0.0;

  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    if (!$value$plusargs("hclk_lead_ns=%f", hclk_lead_ns)) hclk_lead_ns = 0.0;
    if (hclk_lead_ns < 0.0 || hclk_lead_ns > 3.0) $fatal(1, "hclk_lead_ns must lie in 0..3");
    #(period_ns / 2 - hclk_lead_ns);
    forever begin
      hclk = 1'b1;
      #(period_ns / 2) hclk = 1'b0;
      #(period_ns / 2);
    end
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int flops      [CHAINS];
  int lockups    [CHAINS];
  int inversions [CHAINS];

  task automatic read_chains(string path);
    int    handle;
    int    chain;
    int    count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d", chain) != 1 || chain < 0 || chain >= CHAINS)
        $fatal(1, "%s: bad line %s", path, line);
      void'($sscanf(line, "%d %d %d %d", chain, flops[chain], lockups[chain], inversions[chain]));
      count++;
    end
    $fclose(handle);
    if (count != CHAINS) $fatal(1, "%s: %0d chains, expected %0d", path, count, CHAINS);
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  longint compared   [CHAINS];
  longint mismatches [CHAINS];
  longint unknowns   [CHAINS];

  initial begin
    string             vector_path;
    string             chain_path;
    int                handle;
    int                cycle;
    logic [CHAINS-1:0] next_in;
    logic [CHAINS-1:0] expect_out;
    logic [CHAINS-1:0] care;
    logic [CHAINS-1:0] observed;
    int                failed;

    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "no +vectors=FILE");
    if (!$value$plusargs("chains=%s", chain_path)) $fatal(1, "no +chains=FILE");
    read_chains(chain_path);
    handle = $fopen(vector_path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", vector_path);

    // Shift mode: resets held off at the pins, test_mode opens every clock gate
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
    end

    // scan_in changes 1 ns into the cycle, ahead of both rising edges, and
    // scan_out is sampled 9 ns in, after the edge and before the next change.
    cycle = 0;
    while ($fscanf(handle, "%h %h %h", next_in, expect_out, care) == 3) begin
      #1 scan_in = next_in;
      #8 observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!care[chain]) continue;
        compared[chain]++;
        if (observed[chain] !== expect_out[chain]) begin
          if ($isunknown(observed[chain])) unknowns[chain]++;
          if (mismatches[chain] < SHOW_LIMIT)
            $display("MISMATCH chain %0d cycle %0d: expected %b, observed %b",
                     chain, cycle, expect_out[chain], observed[chain]);
          mismatches[chain]++;
        end
      end
      #1 cycle++;
    end
    $fclose(handle);
    if (cycle == 0) $fatal(1, "%s holds no vectors", vector_path);

    // Results
    failed = 0;
    $display("");
    $display("chain  flops  lockups  inversions  compared  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = (mismatches[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL";
      if (verdict == "FAIL") failed++;
      $display("%5d  %5d  %7d  %10d  %8d  %10d  %7d  %s", chain, flops[chain], lockups[chain],
               inversions[chain], compared[chain], mismatches[chain], unknowns[chain], verdict);
    end
    $display("");
    $display("scan chains: %0d passed, %0d failed", CHAINS - failed, failed);
    $display("%0d shift cycles, hclk leading clk by %0.1f ns", cycle, hclk_lead_ns);
    if (failed != 0) begin
      $error("SCAN FAIL");
      $finish;
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
