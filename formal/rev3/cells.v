// ============================================================================
// cells.v
// Kit cells and SRAM macro seen by the proof
// ============================================================================

// The macro is cut out of both sides by the miter script, so only its pins
// are declared here
(* blackbox *)
module fakeram_256x64 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [7:0]  addr_in,
    input  [63:0] wd_in,
    output [63:0] rd_out
);
endmodule

// The clock gate becomes an enable on the flops that it drives
(* blackbox *)
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
endmodule

module AO22x1_ASAP7_75t_R (
    input  A1,
    input  A2,
    input  B1,
    input  B2,
    output Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
