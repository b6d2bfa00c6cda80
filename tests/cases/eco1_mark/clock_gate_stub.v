// ============================================================================
// clock_gate_stub.v
// Ungated clock in place of the kit's clock gate
// ============================================================================

module spm_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    assign gated_clk = clk;

endmodule
