// ============================================================================
// spm_core_port_clocked.v
// Miter driven by a free-running core clock
// ============================================================================

module spm_core_port_clocked (
    input         reset,
    input         clock_gate_test,
    input         req_valid,
    input         req_write,
    input  [11:0] req_addr,
    input  [7:0]  req_mask,
    input  [63:0] req_wdata,
    input         rsp_ready,
    input         grant,
    input         line_valid,
    input         line_pending,
    input  [63:0] return_data
);

    // The clock changes at every solver step, so a cycle is two steps and
    // the inputs may also change between the edges.
    reg clk = 1'b0;

    always @($global_clock) clk <= !clk;

    spm_core_port_miter u_miter (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .req_valid       (req_valid),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_mask        (req_mask),
        .req_wdata       (req_wdata),
        .rsp_ready       (rsp_ready),
        .grant           (grant),
        .line_valid      (line_valid),
        .line_pending    (line_pending),
        .return_data     (return_data)
    );

endmodule
