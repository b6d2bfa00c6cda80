// ============================================================================
// clock_enable.v
// Clock gate as an enable, for copies from enabled.py
// ============================================================================

module spm_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    assign gated_clk = enable | test_enable;

endmodule
