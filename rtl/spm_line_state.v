// ============================================================================
// spm_line_state.v
// Valid, pending and arrival bits of every line
// ============================================================================

module spm_line_state (
    input            clk,
    input            reset,
    input            clock_gate_test,

    // Core read ports
    input  [4*9-1:0] port_line,
    output [3:0]     port_valid,
    output [3:0]     port_pending,

    // Fill check read port
    input  [8:0]     check_line,
    output [3:0]     check_arrival,

    // Fill accept: set one arrival bit
    input            accept,
    input  [8:0]     accept_line,
    input  [1:0]     accept_beat,

    // Fill write of a line's last beat
    input            complete,
    input  [8:0]     complete_line,

    // Tag sequencer: OPEN, or CANCEL of a line that is not valid
    input            tag_write,
    input  [8:0]     tag_line,
    input            tag_open,

    // Region sequencer: VALIDATE, or FLUSH clear
    input            region_write,
    input  [8:0]     region_line,
    input            region_validate
);

    localparam GROUPS     = 32;
    localparam GROUP_SIZE = 16;

    wire [511:0]  valid;
    wire [511:0]  pending;
    wire [2047:0] arrival;

    genvar g;

    // ------------------------------------------------------------------------
    // Writes, one clock gate for each group of sixteen lines
    // ------------------------------------------------------------------------

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
            wire accept_hit   = accept & (accept_line[8:4] == g);
            wire complete_hit = complete & (complete_line[8:4] == g);
            wire tag_hit      = tag_write & (tag_line[8:4] == g);
            wire region_hit   = region_write & (region_line[8:4] == g);
            wire enable       = reset | accept_hit | complete_hit | tag_hit | region_hit;
            wire group_clock;

            spm_clock_gate u_gate (
                .clk         (clk),
                .enable      (enable),
                .test_enable (clock_gate_test),
                .gated_clk   (group_clock)
            );

            reg [GROUP_SIZE-1:0]   group_valid;
            reg [GROUP_SIZE-1:0]   group_pending;
            reg [4*GROUP_SIZE-1:0] group_arrival;

            always @(posedge group_clock) begin : lines
                integer i;

                for (i = 0; i < GROUP_SIZE; i = i + 1) begin
                    if (reset) begin
                        group_valid[i]         <= 1'b0;
                        group_pending[i]       <= 1'b0;
                        group_arrival[i*4 +: 4] <= 4'd0;
                    end else begin
                        if (accept_hit && accept_line[3:0] == i[3:0]) begin
                            group_arrival[i*4 + {30'd0, accept_beat}] <= 1'b1;
                        end
                        if (complete_hit && complete_line[3:0] == i[3:0]) begin
                            group_valid[i]   <= 1'b1;
                            group_pending[i] <= 1'b0;
                        end
                        if (tag_hit && tag_line[3:0] == i[3:0]) begin
                            if (tag_open) begin
                                group_valid[i]          <= 1'b0;
                                group_pending[i]        <= 1'b1;
                                group_arrival[i*4 +: 4] <= 4'd0;
                            end else if (!group_valid[i]) begin
                                group_pending[i]        <= 1'b0;
                                group_arrival[i*4 +: 4] <= 4'd0;
                            end
                        end
                        if (region_hit && region_line[3:0] == i[3:0]) begin
                            group_valid[i] <= region_validate;
                            if (region_validate) begin
                                group_pending[i] <= 1'b0;
                            end
                        end
                    end
                end
            end

            assign valid[g*GROUP_SIZE +: GROUP_SIZE]       = group_valid;
            assign pending[g*GROUP_SIZE +: GROUP_SIZE]     = group_pending;
            assign arrival[g*4*GROUP_SIZE +: 4*GROUP_SIZE] = group_arrival;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    genvar p;

    generate
        for (p = 0; p < 4; p = p + 1) begin : gen_read
            assign port_valid[p]   = valid[port_line[p*9 +: 9]];
            assign port_pending[p] = pending[port_line[p*9 +: 9]];
        end
    endgenerate

    assign check_arrival = arrival[check_line*4 +: 4];

endmodule
