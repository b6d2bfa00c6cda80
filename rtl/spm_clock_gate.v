// ============================================================================
// spm_clock_gate.v
// Integrated clock gate wrapper for the ASAP7 cell
// ============================================================================

module spm_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    // The kit cell is instantiated rather than modelled as a latch, because
    // simulators disagree on a latch that opens on the clock edge.
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
