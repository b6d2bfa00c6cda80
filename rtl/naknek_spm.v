// ============================================================================
// naknek_spm.v
// Naknek-SPM scratchpad top level
// ============================================================================

module naknek_spm #(
    parameter NUM_TAGS = 28
) (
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

    genvar g;

    // ------------------------------------------------------------------------
    // Resets and test
    // ------------------------------------------------------------------------

    wire reset;
    wire hreset;
    wire clock_gate_test = scan_en | test_mode;

    spm_reset_sync u_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (reset)
    );

    spm_reset_sync u_hreset_sync (
        .clk        (hclk),
        .reset_n_in (hresetn),
        .test_mode  (test_mode),
        .reset      (hreset)
    );

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Port bundles
    // ------------------------------------------------------------------------

    wire [3:0]      req_valid = {core3_req_valid, core2_req_valid, core1_req_valid, core0_req_valid};
    wire [3:0]      req_write = {core3_req_write, core2_req_write, core1_req_write, core0_req_write};
    wire [4*12-1:0] req_addr  = {core3_req_addr, core2_req_addr, core1_req_addr, core0_req_addr};
    wire [4*8-1:0]  req_mask  = {core3_req_mask, core2_req_mask, core1_req_mask, core0_req_mask};
    wire [4*64-1:0] req_wdata = {core3_req_wdata, core2_req_wdata, core1_req_wdata, core0_req_wdata};
    wire [3:0]      rsp_ready = {core3_rsp_ready, core2_rsp_ready, core1_rsp_ready, core0_rsp_ready};

    wire [3:0]      req_ready;
    wire [3:0]      rsp_valid;
    wire [4*64-1:0] rsp_rdata;
    wire [3:0]      rsp_error;

    assign core0_req_ready = req_ready[0];
    assign core1_req_ready = req_ready[1];
    assign core2_req_ready = req_ready[2];
    assign core3_req_ready = req_ready[3];
    assign core0_rsp_valid = rsp_valid[0];
    assign core1_rsp_valid = rsp_valid[1];
    assign core2_rsp_valid = rsp_valid[2];
    assign core3_rsp_valid = rsp_valid[3];
    assign core0_rsp_rdata = rsp_rdata[0*64 +: 64];
    assign core1_rsp_rdata = rsp_rdata[1*64 +: 64];
    assign core2_rsp_rdata = rsp_rdata[2*64 +: 64];
    assign core3_rsp_rdata = rsp_rdata[3*64 +: 64];
    assign core0_rsp_error = rsp_error[0];
    assign core1_rsp_error = rsp_error[1];
    assign core2_rsp_error = rsp_error[2];
    assign core3_rsp_error = rsp_error[3];

    // ------------------------------------------------------------------------
    // Core ports
    // ------------------------------------------------------------------------

    wire [3:0]       port_request;
    wire [4*16-1:0]  port_select;
    wire [4*8-1:0]   port_row;
    wire [3:0]       port_write;
    wire [4*8-1:0]   port_mask;
    wire [4*64-1:0]  port_wdata;
    wire [3:0]       port_aged;
    wire [3:0]       port_grant;
    wire [4*9-1:0]   port_line;
    wire [3:0]       port_line_valid;
    wire [3:0]       port_line_pending;
    wire [3:0]       port_return_load;
    wire [4*4-1:0]   port_return_bank;
    wire [4*64-1:0]  port_return_data;
    wire [3:0]       port_parked;
    wire [16*4-1:0]  bank_grant;

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_port
            wire [15:0] grants;
            genvar b;
            for (b = 0; b < 16; b = b + 1) begin : gen_grant
                assign grants[b] = bank_grant[b*4 + g];
            end
            assign port_grant[g] = |grants;

            spm_core_port u_port (
                .clk             (clk),
                .reset           (reset),
                .clock_gate_test (clock_gate_test),
                .req_valid       (req_valid[g]),
                .req_ready       (req_ready[g]),
                .req_write       (req_write[g]),
                .req_addr        (req_addr[g*12 +: 12]),
                .req_mask        (req_mask[g*8 +: 8]),
                .req_wdata       (req_wdata[g*64 +: 64]),
                .rsp_valid       (rsp_valid[g]),
                .rsp_ready       (rsp_ready[g]),
                .rsp_rdata       (rsp_rdata[g*64 +: 64]),
                .rsp_error       (rsp_error[g]),
                .bank_request    (port_request[g]),
                .bank_select     (port_select[g*16 +: 16]),
                .row             (port_row[g*8 +: 8]),
                .write           (port_write[g]),
                .mask            (port_mask[g*8 +: 8]),
                .wdata           (port_wdata[g*64 +: 64]),
                .aged            (port_aged[g]),
                .grant           (port_grant[g]),
                .line            (port_line[g*9 +: 9]),
                .line_valid      (port_line_valid[g]),
                .line_pending    (port_line_pending[g]),
                .return_load     (port_return_load[g]),
                .return_bank     (port_return_bank[g*4 +: 4]),
                .return_data     (port_return_data[g*64 +: 64]),
                .parked          (port_parked[g])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Line state
    // ------------------------------------------------------------------------

    wire [8:0] check_line;
    wire [3:0] check_arrival;
    wire       accept;
    wire [8:0] accept_line;
    wire [1:0] accept_beat;
    wire       complete;
    wire [8:0] complete_line;
    wire       tag_line_write;
    wire [8:0] tag_line;
    wire       tag_line_open;
    wire       region_line_write;
    wire [8:0] region_line;
    wire       region_line_validate;

    spm_line_state u_line_state (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .port_line       (port_line),
        .port_valid      (port_line_valid),
        .port_pending    (port_line_pending),
        .check_line      (check_line),
        .check_arrival   (check_arrival),
        .accept          (accept),
        .accept_line     (accept_line),
        .accept_beat     (accept_beat),
        .complete        (complete),
        .complete_line   (complete_line),
        .tag_write       (tag_line_write),
        .tag_line        (tag_line),
        .tag_open        (tag_line_open),
        .region_write    (region_line_write),
        .region_line     (region_line),
        .region_validate (region_line_validate)
    );

    // ------------------------------------------------------------------------
    // Fill tracker
    // ------------------------------------------------------------------------

    wire [7:0]   fill_pair_request;
    wire [7:0]   fill_row;
    wire [127:0] fill_wdata;
    wire         fill_aged;
    wire [7:0]   fill_pair_grant;
    wire         open_wait;
    wire [8:0]   open_first;
    wire [8:0]   open_last;
    wire [15:0]  bank_holds_open;

    wire [2:0]   cmd_op;
    wire [5:0]   cmd_tag;
    wire [8:0]   cmd_first;
    wire [9:0]   cmd_count;
    wire [8:0]   cmd_last;
    wire         cmd_range_ok;
    wire         tag_start;
    wire         tag_done;
    wire [3:0]   tag_code;
    wire         range_overlap;

    wire [NUM_TAGS-1:0] tag_open;
    wire [NUM_TAGS-1:0] tag_fenced;
    wire [5:0]   info_tag;
    wire [31:0]  info_data;
    wire         tag_close;
    wire [5:0]   tag_close_id;
    wire         drop;
    wire [1:0]   drop_code;
    wire [5:0]   drop_tag;
    wire [8:0]   drop_line;
    wire [1:0]   drop_beat;

    wire         region_busy;
    wire [8:0]   region_first;
    wire [8:0]   region_last;

    spm_fill_tracker #(
        .NUM_TAGS (NUM_TAGS)
    ) u_fill_tracker (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_tag        (fill_tag),
        .fill_line       (fill_line),
        .fill_beat       (fill_beat),
        .fill_data       (fill_data),
        .check_line      (check_line),
        .check_arrival   (check_arrival),
        .accept          (accept),
        .accept_line     (accept_line),
        .accept_beat     (accept_beat),
        .complete        (complete),
        .complete_line   (complete_line),
        .tag_line_write  (tag_line_write),
        .tag_line        (tag_line),
        .tag_line_open   (tag_line_open),
        .pair_request    (fill_pair_request),
        .pair_row        (fill_row),
        .pair_wdata      (fill_wdata),
        .pair_aged       (fill_aged),
        .pair_grant      (|fill_pair_grant),
        .open_wait       (open_wait),
        .open_first      (open_first),
        .open_last       (open_last),
        .open_held       (|bank_holds_open),
        .cmd_start       (tag_start),
        .cmd_op          (cmd_op),
        .cmd_tag         (cmd_tag),
        .cmd_first       (cmd_first),
        .cmd_count       (cmd_count),
        .cmd_last        (cmd_last),
        .cmd_range_ok    (cmd_range_ok),
        .cmd_done        (tag_done),
        .cmd_code        (tag_code),
        .range_overlap   (range_overlap),
        .region_busy     (region_busy),
        .region_first    (region_first),
        .region_last     (region_last),
        .tag_open        (tag_open),
        .tag_fenced      (tag_fenced),
        .info_tag        (info_tag),
        .info_data       (info_data),
        .tag_close       (tag_close),
        .tag_close_id    (tag_close_id),
        .drop            (drop),
        .drop_code       (drop_code),
        .drop_tag        (drop_tag),
        .drop_line       (drop_line),
        .drop_beat       (drop_beat)
    );

    // ------------------------------------------------------------------------
    // Region engine
    // ------------------------------------------------------------------------

    wire         region_start;
    wire         region_validate;
    wire         region_done;
    wire         flush_wait;
    wire [8:0]   flush_line;
    wire [15:0]  bank_holds_flush;
    wire [7:0]   flush_pair_request;
    wire [7:0]   flush_row;
    wire         flush_aged;
    wire [7:0]   flush_pair_grant;
    wire         flush_load;
    wire [2:0]   flush_pair;
    wire [127:0] flush_rdata;

    spm_region_engine u_region_engine (
        .clk            (clk),
        .reset          (reset),
        .start          (region_start),
        .start_validate (region_validate),
        .start_first    (cmd_first),
        .start_last     (cmd_last),
        .busy           (region_busy),
        .done           (region_done),
        .region_first   (region_first),
        .region_last    (region_last),
        .line_write     (region_line_write),
        .line_index     (region_line),
        .line_validate  (region_line_validate),
        .drain_wait     (flush_wait),
        .drain_line     (flush_line),
        .drain_held     (|bank_holds_flush),
        .pair_request   (flush_pair_request),
        .pair_row       (flush_row),
        .pair_aged      (flush_aged),
        .pair_grant     (|flush_pair_grant),
        .return_load    (flush_load),
        .return_pair    (flush_pair),
        .return_data    (flush_rdata),
        .wb_valid       (wb_valid),
        .wb_ready       (wb_ready),
        .wb_line        (wb_line),
        .wb_beat        (wb_beat),
        .wb_data        (wb_data),
        .wb_last        (wb_last)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [15:0]      pair_forced;
    wire [15:0]      pair_core_aged;
    wire [15:0]      pair_core_any;
    wire [15:0]      bank_fill_grant;
    wire [15:0]      bank_flush_grant;
    wire [16*64-1:0] bank_rdata;

    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_bank
            wire [3:0]  core_select = {port_select[3*16 + g], port_select[2*16 + g],
                                       port_select[1*16 + g], port_select[0*16 + g]};
            wire        sram_enable;
            wire        sram_write;
            wire [7:0]  sram_addr;
            wire [63:0] sram_wdata;
            wire [63:0] sram_rdata;

            spm_bank_arbiter #(
                .BANK (g)
            ) u_arbiter (
                .clk             (clk),
                .reset           (reset),
                .clock_gate_test (clock_gate_test),
                .core_request    (port_request),
                .core_select     (core_select),
                .core_row        (port_row),
                .core_write      (port_write),
                .core_mask       (port_mask),
                .core_wdata      (port_wdata),
                .core_line_valid (port_line_valid),
                .core_aged       (port_aged),
                .core_grant      (bank_grant[g*4 +: 4]),
                .fill_request    (fill_pair_request[g/2]),
                .fill_row        (fill_row),
                .fill_wdata      (fill_wdata[(g%2)*64 +: 64]),
                .fill_aged       (fill_aged),
                .fill_grant      (bank_fill_grant[g]),
                .flush_request   (flush_pair_request[g/2]),
                .flush_row       (flush_row),
                .flush_aged      (flush_aged),
                .flush_grant     (bank_flush_grant[g]),
                .pair_forced     (pair_forced[g]),
                .pair_core_aged  (pair_core_aged[g]),
                .pair_core_any   (pair_core_any[g]),
                .peer_forced     (pair_forced[g ^ 1]),
                .peer_core_aged  (pair_core_aged[g ^ 1]),
                .peer_core_any   (pair_core_any[g ^ 1]),
                .open_wait       (open_wait),
                .open_first      (open_first),
                .open_last       (open_last),
                .holds_open      (bank_holds_open[g]),
                .flush_wait      (flush_wait),
                .flush_line      (flush_line),
                .holds_flush     (bank_holds_flush[g]),
                .rdata           (bank_rdata[g*64 +: 64]),
                .sram_enable     (sram_enable),
                .sram_write      (sram_write),
                .sram_addr       (sram_addr),
                .sram_wdata      (sram_wdata),
                .sram_rdata      (sram_rdata)
            );

            spm_sram u_sram (
                .clk    (clk),
                .enable (sram_enable),
                .write  (sram_write),
                .addr   (sram_addr),
                .wdata  (sram_wdata),
                .rdata  (sram_rdata)
            );
        end

        for (g = 0; g < 8; g = g + 1) begin : gen_pair
            assign fill_pair_grant[g]  = bank_fill_grant[2*g];
            assign flush_pair_grant[g] = bank_flush_grant[2*g];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Return path
    // ------------------------------------------------------------------------

    spm_return_path u_return_path (
        .clk         (clk),
        .bank_rdata  (bank_rdata),
        .port_load   (port_return_load),
        .port_bank   (port_return_bank),
        .port_rdata  (port_return_data),
        .flush_load  (flush_load),
        .flush_pair  (flush_pair),
        .flush_rdata (flush_rdata)
    );

    // ------------------------------------------------------------------------
    // Registers and AHB crossing
    // ------------------------------------------------------------------------

    wire        reg_valid;
    wire [9:0]  reg_addr;
    wire        reg_write;
    wire [31:0] reg_wdata;
    wire        reg_done;
    wire [31:0] reg_rdata;

    spm_regs #(
        .NUM_TAGS (NUM_TAGS)
    ) u_regs (
        .clk             (clk),
        .reset           (reset),
        .reg_valid       (reg_valid),
        .reg_addr        (reg_addr),
        .reg_write       (reg_write),
        .reg_wdata       (reg_wdata),
        .reg_done        (reg_done),
        .reg_rdata       (reg_rdata),
        .cmd_op          (cmd_op),
        .cmd_tag         (cmd_tag),
        .cmd_first       (cmd_first),
        .cmd_count       (cmd_count),
        .cmd_last        (cmd_last),
        .cmd_range_ok    (cmd_range_ok),
        .tag_start       (tag_start),
        .tag_done        (tag_done),
        .tag_code        (tag_code),
        .range_overlap   (range_overlap),
        .tag_open        (tag_open),
        .tag_fenced      (tag_fenced),
        .info_tag        (info_tag),
        .info_data       (info_data),
        .tag_close       (tag_close),
        .tag_close_id    (tag_close_id),
        .drop            (drop),
        .drop_code       (drop_code),
        .drop_tag        (drop_tag),
        .drop_line       (drop_line),
        .drop_beat       (drop_beat),
        .region_start    (region_start),
        .region_validate (region_validate),
        .region_busy     (region_busy),
        .region_done     (region_done),
        .park_valid      (port_parked),
        .park_line       (port_line)
    );

    wire        mb_req;
    wire [9:0]  mb_addr;
    wire        mb_write;
    wire [31:0] mb_wdata;
    wire        mb_done;
    wire [31:0] mb_rdata;
    wire        mb_abort;

    spm_ahb_bridge u_ahb_bridge (
        .hclk           (hclk),
        .hreset         (hreset),
        .core_reset_raw (reset),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .hrdata         (hrdata),
        .mb_req         (mb_req),
        .mb_addr        (mb_addr),
        .mb_write       (mb_write),
        .mb_wdata       (mb_wdata),
        .mb_done        (mb_done),
        .mb_rdata       (mb_rdata),
        .mb_abort       (mb_abort)
    );

    spm_mailbox u_mailbox (
        .hclk      (hclk),
        .hreset    (hreset),
        .clk       (clk),
        .reset     (reset),
        .mb_req    (mb_req),
        .mb_addr   (mb_addr),
        .mb_write  (mb_write),
        .mb_wdata  (mb_wdata),
        .mb_done   (mb_done),
        .mb_rdata  (mb_rdata),
        .reg_valid (reg_valid),
        .reg_addr  (reg_addr),
        .reg_write (reg_write),
        .reg_wdata (reg_wdata),
        .reg_done  (reg_done),
        .reg_rdata (reg_rdata),
        .mb_abort  (mb_abort)
    );

endmodule
