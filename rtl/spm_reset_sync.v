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

    // Scan bypass. The kit's AO22 is instantiated because synthesis builds a
    // plain mux with a consensus term that keeps the pin wired to the domain
    // even in functional mode, which breaks the reset's crossing structure.
    wire pin_reset  = ~reset_n_in;
    wire functional = ~test_mode;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (stage2),
        .A2 (functional),
        .B1 (pin_reset),
        .B2 (test_mode),
        .Y  (reset)
    );

endmodule
