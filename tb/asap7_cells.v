// ============================================================================
// asap7_cells.v
// Behavioural kit cells that the RTL instantiates
// ============================================================================

// Sign-off supplies its own cell models, so this file is only in the
// project's own simulation lists.

// Integrated clock gate: the enable is latched while CLK is low
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK) enable = ENA | SE;

    assign GCLK = CLK & enable;

endmodule

// AND-OR 2-2
module AO22x1_ASAP7_75t_R (
    output Y,
    input  A1,
    input  A2,
    input  B1,
    input  B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
