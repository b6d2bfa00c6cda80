// ============================================================================
// spm_return_path.v
// Bank read data to port and flush return registers
// ============================================================================

module spm_return_path (
    input              clk,

    // Bank read data, forwarding already applied
    input  [16*64-1:0] bank_rdata,

    // Core ports: load granted at the previous edge
    input  [3:0]       port_load,
    input  [4*4-1:0]   port_bank,
    output [4*64-1:0]  port_rdata,

    // Flush engine: beat read granted at the previous edge
    input              flush_load,
    input  [2:0]       flush_pair,
    output [127:0]     flush_rdata
);

    // ------------------------------------------------------------------------
    // Port return registers
    // ------------------------------------------------------------------------

    reg [63:0] return_data [0:3];

    always @(posedge clk) begin : return_registers
        integer port;

        for (port = 0; port < 4; port = port + 1) begin
            if (port_load[port]) begin
                return_data[port] <= bank_rdata[port_bank[port*4 +: 4]*64 +: 64];
            end
        end
    end

    assign port_rdata = {return_data[3], return_data[2], return_data[1], return_data[0]};

    // ------------------------------------------------------------------------
    // Flush return register
    // ------------------------------------------------------------------------

    reg [127:0] flush_data;

    always @(posedge clk) begin
        if (flush_load) begin
            flush_data <= bank_rdata[flush_pair*128 +: 128];
        end
    end

    assign flush_rdata = flush_data;

endmodule
