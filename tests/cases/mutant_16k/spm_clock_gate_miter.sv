// ============================================================================
// spm_clock_gate_miter.sv
// Kit clock gate against an enabled register
// ============================================================================

module spm_clock_gate_miter (
    input        clk,
    input        enable,
    input        test_enable,
    input  [1:0] data
);

    wire gated_clk;

    spm_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    reg [1:0] gated_q;
    reg [1:0] enabled_q;

    always @(posedge gated_clk) gated_q <= data;

`ifdef IGNORE_TEST
    wire load = enable;
`else
    wire load = enable | test_enable;
`endif

    always @(posedge clk) begin
        if (load) begin
            enabled_q <= data;
        end
    end

    // Start state and loads
    reg       first_cycle = 1'b1;
    reg [1:0] last_q;
    reg       test_only;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
        last_q      <= gated_q;
        test_only   <= test_enable && !enable;
    end

    always @* begin
        if (first_cycle)
            assume (gated_q == enabled_q);
    end

    always @* begin
        same_q: assert (gated_q == enabled_q);
    end

    always @* if (!first_cycle && gated_q != last_q) begin
        reach_enable: cover (!test_only);
        reach_test:   cover (test_only);
    end

endmodule
