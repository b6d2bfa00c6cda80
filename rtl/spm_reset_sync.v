// ============================================================================
// spm_reset_sync.v
// Reset pin synchronizer with scan bypass
// ============================================================================

module spm_reset_sync (
    input  clk,
    input  reset_n_in,
    input  test_mode,
    output reset
);

    // The pin is sampled as data, so both flops can be scan flops. Reset
    // reaches the domain's registers on the third clock edge after the pin
    // falls, or the fourth if the first stage resolves late.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~reset_n_in;
        stage2 <= stage1;
    end

    // Scan bypass
    assign reset = test_mode ? ~reset_n_in : stage2;

endmodule
