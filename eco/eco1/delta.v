// ============================================================================
// delta.v
// ECO 1 logic added to the routed block
// ============================================================================

// Inputs are existing nets of the routed block. Register outputs come from
// their flops' QN pins, so they enter inverted. read_next is the present
// next-state of read data bits 0 to 15; read_next_eco replaces it on the
// flops' D pins.
module spm_eco1_delta (
    input         clk,
    input         reset,

    input  [3:0]  park_valid_n,
    input  [3:0]  park_advanced_n,

    input         reg_valid_n,
    input         reg_write_n,
    input  [9:0]  reg_addr_n,
    input  [15:0] reg_wdata_n,
    input  [2:0]  state_n,

    input  [15:0] read_next,
    output [15:0] read_next_eco
);

    wire [3:0]  park_valid    = ~park_valid_n;
    wire [3:0]  park_advanced = ~park_advanced_n;
    wire        reg_valid     = ~reg_valid_n;
    wire        reg_write     = ~reg_write_n;
    wire [9:0]  reg_addr      = ~reg_addr_n;
    wire [15:0] reg_wdata     = ~reg_wdata_n;
    wire [2:0]  state         = ~state_n;

    // Register accesses that the idle register block serves
    wire serve      = (state == 3'd0) & reg_valid;
    wire count_hit  = (reg_addr == 10'd14);
    wire id_hit     = (reg_addr == 10'd0);
    wire count_read = serve & ~reg_write & count_hit;
    wire id_read    = serve & ~reg_write & id_hit;
    wire count_load = serve & reg_write & count_hit;

    // Park marks and count
    reg [3:0]  park_counted;
    reg [15:0] park_count;

    wire [3:0] park_new = park_valid & ~park_counted;
    wire [2:0] park_add = {2'b00, park_new[0]} + {2'b00, park_new[1]}
                        + {2'b00, park_new[2]} + {2'b00, park_new[3]};

    always @(posedge clk) begin
        if (reset) begin
            park_counted <= 4'd0;
        end else begin
            park_counted <= (park_counted | park_valid) & ~park_advanced;
        end
    end

    // Both sums are formed at once, so the late write decode only selects
    wire [16:0] kept_sum    = {1'b0, park_count} + {14'd0, park_add};
    wire [16:0] written_sum = {1'b0, reg_wdata} + {14'd0, park_add};
    wire [15:0] kept_next    = kept_sum[16] ? 16'hffff : kept_sum[15:0];
    wire [15:0] written_next = written_sum[16] ? 16'hffff : written_sum[15:0];

    always @(posedge clk) begin
        if (reset) begin
            park_count <= 16'd0;
        end else if (count_load) begin
            park_count <= written_next;
        end else begin
            park_count <= kept_next;
        end
    end

    // Read data: word 14 reads the count, and the ID version goes from 1
    // to 2 (bit 8 falls, bit 9 rises). Both words read zero before ECO 1.
    wire [15:0] count_term = {16{count_read}} & park_count;
    wire [15:0] id_set     = {6'd0, id_read, 9'd0};
    wire [15:0] id_clear   = {7'd0, id_read, 8'd0};

    assign read_next_eco = ((read_next & ~id_clear) | id_set) | count_term;

endmodule
