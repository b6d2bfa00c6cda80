// ============================================================================
// spm_ahb_bridge.v
// AHB-Lite register slave feeding the mailbox
// ============================================================================

module spm_ahb_bridge (
    input         hclk,
    input         hreset,
    input         core_reset_raw,

    // AHB-Lite slave
    input         hsel,
    input  [11:0] haddr,
    input  [1:0]  htrans,
    input         hwrite,
    input  [2:0]  hsize,
    input  [31:0] hwdata,
    input         hready,
    output        hreadyout,
    output        hresp,
    output [31:0] hrdata,

    // Mailbox
    output        mb_req,
    output [9:0]  mb_addr,
    output        mb_write,
    output [31:0] mb_wdata,
    input         mb_done,
    input  [31:0] mb_rdata,
    output        mb_abort
);

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_WDATA = 2'd1;
    localparam STATE_WAIT  = 2'd2;
    localparam STATE_ERROR = 2'd3;

    localparam SIZE_WORD = 3'b010;

    // ------------------------------------------------------------------------
    // Core reset crossing
    // ------------------------------------------------------------------------

    // Left running through hreset, so the first transfer after a fabric reset
    // already sees the core domain's real state.
    wire core_in_reset;

    spm_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk   (hclk),
        .reset (1'b0),
        .d     (core_reset_raw),
        .q     (core_in_reset)
    );

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    reg [1:0]  state;
    reg        ready_out;
    reg        resp_out;
    reg [31:0] read_data;
    reg        request_pulse;
    reg [9:0]  access_addr;
    reg        access_write;
    reg [31:0] access_wdata;

    wire accept   = (state == STATE_IDLE) & hsel & hready & htrans[1];
    wire bad_size = (hsize != SIZE_WORD);
    wire refuse   = bad_size | core_in_reset;
    wire waiting  = (state == STATE_WAIT);

    always @(posedge hclk) begin
        if (hreset) begin
            state         <= STATE_IDLE;
            ready_out     <= 1'b1;
            resp_out      <= 1'b0;
            read_data     <= 32'd0;
            request_pulse <= 1'b0;
        end else begin
            request_pulse <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    ready_out <= 1'b1;
                    resp_out  <= 1'b0;
                    if (accept) begin
                        ready_out <= 1'b0;
                        if (refuse) begin
                            resp_out <= 1'b1;
                            state    <= STATE_ERROR;
                        end else if (hwrite) begin
                            state <= STATE_WDATA;
                        end else begin
                            request_pulse <= 1'b1;
                            state         <= STATE_WAIT;
                        end
                    end
                end

                STATE_WDATA: begin
                    request_pulse <= 1'b1;
                    state         <= STATE_WAIT;
                end

                STATE_WAIT: begin
                    if (mb_done) begin
                        ready_out <= 1'b1;
                        if (!access_write) begin
                            read_data <= mb_rdata;
                        end
                        state <= STATE_IDLE;
                    end else if (core_in_reset) begin
                        resp_out <= 1'b1;
                        state    <= STATE_ERROR;
                    end
                end

                default: begin
                    ready_out <= 1'b1;
                    state     <= STATE_IDLE;
                end
            endcase
        end
    end

    // Access payload, no reset
    always @(posedge hclk) begin
        if (accept) begin
            access_addr  <= haddr[11:2];
            access_write <= hwrite;
        end
        if (state == STATE_WDATA) begin
            access_wdata <= hwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign hreadyout = ready_out;
    assign hresp     = resp_out;
    assign hrdata    = read_data;

    // The payload stays unchanged until the access completes or is aborted,
    // so the mailbox may take it later than the request pulse.
    assign mb_req   = request_pulse;
    assign mb_addr  = access_addr;
    assign mb_write = access_write;
    assign mb_wdata = access_wdata;
    assign mb_abort = waiting & core_in_reset;

endmodule
