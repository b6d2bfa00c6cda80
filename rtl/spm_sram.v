// ============================================================================
// spm_sram.v
// One 256x64 scratchpad bank macro
// ============================================================================

module spm_sram (
    input         clk,
    input         enable,
    input         write,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    // Every write is a whole word. The kit model ORs write data into the old
    // word, so callers never rely on a partial write mask here.
    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
