// ============================================================================
// naknek_spm_eq.v
// Read-address constraint for the revision 3 proof
// ============================================================================

module naknek_spm_eq (
    // Clocks, resets and test
    input          clk,
    input          rst_n,
    input          hclk,
    input          hresetn,
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,

    // Core port 0
    input          core0_req_valid,
    output         core0_req_ready,
    input          core0_req_write,
    input  [11:0]  core0_req_addr,
    input  [7:0]   core0_req_mask,
    input  [63:0]  core0_req_wdata,
    output         core0_rsp_valid,
    input          core0_rsp_ready,
    output [63:0]  core0_rsp_rdata,
    output         core0_rsp_error,

    // Core port 1
    input          core1_req_valid,
    output         core1_req_ready,
    input          core1_req_write,
    input  [11:0]  core1_req_addr,
    input  [7:0]   core1_req_mask,
    input  [63:0]  core1_req_wdata,
    output         core1_rsp_valid,
    input          core1_rsp_ready,
    output [63:0]  core1_rsp_rdata,
    output         core1_rsp_error,

    // Core port 2
    input          core2_req_valid,
    output         core2_req_ready,
    input          core2_req_write,
    input  [11:0]  core2_req_addr,
    input  [7:0]   core2_req_mask,
    input  [63:0]  core2_req_wdata,
    output         core2_rsp_valid,
    input          core2_rsp_ready,
    output [63:0]  core2_rsp_rdata,
    output         core2_rsp_error,

    // Core port 3
    input          core3_req_valid,
    output         core3_req_ready,
    input          core3_req_write,
    input  [11:0]  core3_req_addr,
    input  [7:0]   core3_req_mask,
    input  [63:0]  core3_req_wdata,
    output         core3_rsp_valid,
    input          core3_rsp_ready,
    output [63:0]  core3_rsp_rdata,
    output         core3_rsp_error,

    // Fill port
    input          fill_valid,
    output         fill_ready,
    input  [5:0]   fill_tag,
    input  [8:0]   fill_line,
    input  [1:0]   fill_beat,
    input  [127:0] fill_data,

    // Write-back port
    output         wb_valid,
    input          wb_ready,
    output [8:0]   wb_line,
    output [1:0]   wb_beat,
    output [127:0] wb_data,
    output         wb_last,

    // AHB-Lite slave
    input          hsel,
    input  [11:0]  haddr,
    input  [1:0]   htrans,
    input          hwrite,
    input  [2:0]   hsize,
    input  [31:0]  hwdata,
    input          hready,
    output         hreadyout,
    output         hresp,
    output [31:0]  hrdata
);

    // Reads of ID (0x000) and LINE_COUNT (0x03C) are the two intended changes
    // of revision 3, so they are left out of the proof. Their address phase
    // is moved to 0x050, which is unmapped in both revisions, and every
    // other transfer passes unchanged.
    localparam [11:0] UNMAPPED = 12'h050;

    wire read_start = hsel & hready & htrans[1] & ~hwrite;
    wire id_read    = read_start & (haddr[11:2] == 10'h000);
    wire count_read = read_start & (haddr[11:2] == 10'h00f);

    wire [11:0] haddr_seen = (id_read | count_read) ? UNMAPPED : haddr;

    naknek_spm u_spm (
        .clk             (clk),
        .rst_n           (rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .core0_req_valid (core0_req_valid),
        .core0_req_ready (core0_req_ready),
        .core0_req_write (core0_req_write),
        .core0_req_addr  (core0_req_addr),
        .core0_req_mask  (core0_req_mask),
        .core0_req_wdata (core0_req_wdata),
        .core0_rsp_valid (core0_rsp_valid),
        .core0_rsp_ready (core0_rsp_ready),
        .core0_rsp_rdata (core0_rsp_rdata),
        .core0_rsp_error (core0_rsp_error),
        .core1_req_valid (core1_req_valid),
        .core1_req_ready (core1_req_ready),
        .core1_req_write (core1_req_write),
        .core1_req_addr  (core1_req_addr),
        .core1_req_mask  (core1_req_mask),
        .core1_req_wdata (core1_req_wdata),
        .core1_rsp_valid (core1_rsp_valid),
        .core1_rsp_ready (core1_rsp_ready),
        .core1_rsp_rdata (core1_rsp_rdata),
        .core1_rsp_error (core1_rsp_error),
        .core2_req_valid (core2_req_valid),
        .core2_req_ready (core2_req_ready),
        .core2_req_write (core2_req_write),
        .core2_req_addr  (core2_req_addr),
        .core2_req_mask  (core2_req_mask),
        .core2_req_wdata (core2_req_wdata),
        .core2_rsp_valid (core2_rsp_valid),
        .core2_rsp_ready (core2_rsp_ready),
        .core2_rsp_rdata (core2_rsp_rdata),
        .core2_rsp_error (core2_rsp_error),
        .core3_req_valid (core3_req_valid),
        .core3_req_ready (core3_req_ready),
        .core3_req_write (core3_req_write),
        .core3_req_addr  (core3_req_addr),
        .core3_req_mask  (core3_req_mask),
        .core3_req_wdata (core3_req_wdata),
        .core3_rsp_valid (core3_rsp_valid),
        .core3_rsp_ready (core3_rsp_ready),
        .core3_rsp_rdata (core3_rsp_rdata),
        .core3_rsp_error (core3_rsp_error),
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
        .hsel            (hsel),
        .haddr           (haddr_seen),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata)
    );

endmodule
