// ============================================================================
// spm_bank_arbiter.v
// Bank select, write buffer and SRAM drive
// ============================================================================

module spm_bank_arbiter #(
    parameter BANK = 0
) (
    input              clk,
    input              reset,
    input              clock_gate_test,

    // Core ports
    input  [3:0]       core_request,
    input  [3:0]       core_select,
    input  [4*8-1:0]   core_row,
    input  [3:0]       core_write,
    input  [4*8-1:0]   core_mask,
    input  [4*64-1:0]  core_wdata,
    input  [3:0]       core_line_valid,
    input  [3:0]       core_aged,
    output [3:0]       core_grant,

    // Fill and flush, requested per bank pair
    input              fill_request,
    input  [7:0]       fill_row,
    input  [63:0]      fill_wdata,
    input              fill_aged,
    output             fill_grant,
    input              flush_request,
    input  [7:0]       flush_row,
    input              flush_aged,
    output             flush_grant,

    // Pair partner: both banks reach the same fill and flush decision
    output             pair_forced,
    output             pair_core_aged,
    output             pair_core_any,
    input              peer_forced,
    input              peer_core_aged,
    input              peer_core_any,

    // Buffer drain for OPEN and FLUSH
    input              open_wait,
    input  [8:0]       open_first,
    input  [8:0]       open_last,
    output             holds_open,
    input              flush_wait,
    input  [8:0]       flush_line,
    output             holds_flush,

    // Read data with forwarded bytes
    output [63:0]      rdata,

    // SRAM pins
    output             sram_enable,
    output             sram_write,
    output [7:0]       sram_addr,
    output [63:0]      sram_wdata,
    input  [63:0]      sram_rdata
);

    localparam [3:0] BANK_INDEX = BANK;

    // ------------------------------------------------------------------------
    // Write buffer state
    // ------------------------------------------------------------------------

    reg        buffer_valid;
    reg [7:0]  buffer_row;
    reg [7:0]  buffer_mask;
    reg [63:0] buffer_data;

    // High in the cycle after a write-back read: the SRAM output holds the
    // old word, and the bytes not in the buffer are taken from it.
    reg        merge_phase;

    wire [8:0] buffer_line = {buffer_row, BANK_INDEX[3]};
    wire [7:0] merged_mask = merge_phase ? 8'hff : buffer_mask;
    wire       merged_full = &merged_mask;

    reg [63:0] merged_data;

    always @(*) begin : merge_bytes
        integer n;

        for (n = 0; n < 8; n = n + 1) begin
            merged_data[n*8 +: 8] = (merge_phase && !buffer_mask[n]) ? sram_rdata[n*8 +: 8]
                                                                     : buffer_data[n*8 +: 8];
        end
    end

    // The OPEN range compare is registered to keep it off the arbitration
    // path, so it describes the buffer one cycle late. The OPEN sequencer
    // allows for that, and a late flag at most forces one spare write-back.
    reg in_open_range;

    always @(posedge clk) begin
        in_open_range <= (buffer_line >= open_first) & (buffer_line <= open_last);
    end

    assign holds_open  = buffer_valid & in_open_range;
    assign holds_flush = buffer_valid & (buffer_line == flush_line);

    wire forced = (open_wait & holds_open) | (flush_wait & holds_flush);

    // ------------------------------------------------------------------------
    // Core requests
    // ------------------------------------------------------------------------

    // Each port's outcome is formed before the select, which then only
    // picks one. A store fits when it needs no buffer, merges, or replaces
    // a full entry that is written in the same cycle.
    reg [3:0] request;
    reg [3:0] row_hit;
    reg [3:0] no_data;
    reg [3:0] fits;
    reg [3:0] evicts;

    always @(*) begin : port_match
        integer n;

        for (n = 0; n < 4; n = n + 1) begin
            request[n] = core_request[n] & core_select[n];
            row_hit[n] = buffer_valid & (core_row[n*8 +: 8] == buffer_row);
            no_data[n] = (core_mask[n*8 +: 8] == 8'd0);
            fits[n]    = ~core_write[n] | ~buffer_valid | row_hit[n] | merged_full | no_data[n];
            evicts[n]  = core_write[n] & buffer_valid & ~row_hit[n] & ~no_data[n];
        end
    end

    wire [3:0] aged_request = request & core_aged;
    wire       any_aged     = |aged_request;
    wire [3:0] candidates   = any_aged ? aged_request : request;

    // Fill and flush see aged cores one cycle late, which keeps the core
    // select off their grant and the line-state writes behind it. Ports age
    // a cycle early to make up for it.
    reg core_aged_seen;

    always @(posedge clk) begin
        if (reset) begin
            core_aged_seen <= 1'b0;
        end else begin
            core_aged_seen <= any_aged;
        end
    end

    assign pair_forced    = forced;
    assign pair_core_aged = core_aged_seen;
    assign pair_core_any  = |request;

    // ------------------------------------------------------------------------
    // Pair decisions
    // ------------------------------------------------------------------------

    // Order: forced write-back, aged flush, aged fill, aged cores, fill,
    // cores, flush. Both banks of a pair evaluate the same terms.
    wire either_forced = forced | peer_forced;
    wire either_aged   = core_aged_seen | peer_core_aged;
    wire either_core   = (|request) | peer_core_any;

    wire fill_go  = fill_request & ~either_forced & ~(flush_request & flush_aged)
                  & (fill_aged | ~either_aged);
    wire flush_go = flush_request & ~either_forced
                  & (flush_aged | (~fill_request & ~either_core));

    assign fill_grant  = fill_go;
    assign flush_grant = flush_go;

    wire core_slot = ~forced & ~fill_go & ~flush_go;

    // ------------------------------------------------------------------------
    // Round-robin select
    // ------------------------------------------------------------------------

    reg [1:0] pointer;
    reg [3:0] winner;

    always @(*) begin
        winner = 4'd0;
        case (pointer)
            2'd0: begin
                if (candidates[0]) winner = 4'b0001;
                else if (candidates[1]) winner = 4'b0010;
                else if (candidates[2]) winner = 4'b0100;
                else if (candidates[3]) winner = 4'b1000;
            end
            2'd1: begin
                if (candidates[1]) winner = 4'b0010;
                else if (candidates[2]) winner = 4'b0100;
                else if (candidates[3]) winner = 4'b1000;
                else if (candidates[0]) winner = 4'b0001;
            end
            2'd2: begin
                if (candidates[2]) winner = 4'b0100;
                else if (candidates[3]) winner = 4'b1000;
                else if (candidates[0]) winner = 4'b0001;
                else if (candidates[1]) winner = 4'b0010;
            end
            default: begin
                if (candidates[3]) winner = 4'b1000;
                else if (candidates[0]) winner = 4'b0001;
                else if (candidates[1]) winner = 4'b0010;
                else if (candidates[2]) winner = 4'b0100;
            end
        endcase
    end

    // Winner fields
    reg [7:0]  win_row;
    reg [7:0]  win_mask;
    reg [63:0] win_wdata;
    reg        win_hit;
    reg        win_line_valid;

    always @(*) begin : winner_fields
        integer n;

        win_row        = 8'd0;
        win_mask       = 8'd0;
        win_wdata      = 64'd0;
        win_hit        = 1'b0;
        win_line_valid = 1'b0;
        for (n = 0; n < 4; n = n + 1) begin
            if (winner[n]) begin
                win_row        = win_row | core_row[n*8 +: 8];
                win_mask       = win_mask | core_mask[n*8 +: 8];
                win_wdata      = win_wdata | core_wdata[n*64 +: 64];
                win_hit        = win_hit | row_hit[n];
                win_line_valid = win_line_valid | core_line_valid[n];
            end
        end
    end

    wire [3:0] slot_winner = core_slot ? winner : 4'd0;
    wire [3:0] grant       = slot_winner & fits;

    wire core_win  = |slot_winner;
    wire win_load  = |(slot_winner & ~core_write);
    wire taken     = |grant;

    assign core_grant = grant;

    always @(posedge clk) begin
        if (reset) begin
            pointer <= 2'd0;
        end else if (taken) begin
            pointer <= {winner[3] | winner[2], winner[3] | winner[1]} + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM drive
    // ------------------------------------------------------------------------

    // The buffer goes back to the SRAM when forced, when a store needs its
    // place, or when the bank is otherwise idle.
    wire store_evicts = |(slot_winner & evicts);
    wire idle         = ~fill_go & ~flush_go & ~core_win & ~forced;
    wire buffer_out   = buffer_valid & (forced | store_evicts | idle);
    wire buffer_write = buffer_out & merged_full;
    wire buffer_read  = buffer_out & ~merged_full;

    assign sram_enable = fill_go | flush_go | win_load | buffer_out;
    assign sram_write  = fill_go | buffer_write;
    assign sram_addr   = fill_go  ? fill_row
                       : flush_go ? flush_row
                       : win_load ? win_row
                       : buffer_row;
    assign sram_wdata  = fill_go ? fill_wdata : merged_data;

    // ------------------------------------------------------------------------
    // Write buffer update
    // ------------------------------------------------------------------------

    // The line-state result gates only the capture. A store to a line that is
    // not valid may still have pushed the old entry out, which is harmless.
    wire capture   = |(grant & core_write & ~no_data) & win_line_valid;
    wire merge     = capture & buffer_valid & win_hit;
    wire replace   = capture & ~merge;
    wire update    = capture | merge_phase;

    always @(posedge clk) begin
        if (reset) begin
            buffer_valid <= 1'b0;
            merge_phase  <= 1'b0;
        end else begin
            if (capture) begin
                buffer_valid <= 1'b1;
            end else if (buffer_write) begin
                buffer_valid <= 1'b0;
            end
            merge_phase <= buffer_read;
        end
    end

    wire buffer_clock;

    spm_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (clock_gate_test),
        .gated_clk   (buffer_clock)
    );

    always @(posedge buffer_clock) begin : buffer_bytes
        integer n;

        if (replace) begin
            buffer_row  <= win_row;
            buffer_mask <= win_mask;
            buffer_data <= win_wdata;
        end else begin
            buffer_mask <= merge ? (merged_mask | win_mask) : merged_mask;
            for (n = 0; n < 8; n = n + 1) begin
                buffer_data[n*8 +: 8] <= (merge && win_mask[n]) ? win_wdata[n*8 +: 8]
                                                                 : merged_data[n*8 +: 8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Load forwarding
    // ------------------------------------------------------------------------

    // The buffer does not change on the edge that samples a load's address
    // other than by taking the merge-phase bytes, so the bytes forwarded in
    // the following cycle are those the load met.
    reg forward;

    always @(posedge clk) begin
        if (reset) begin
            forward <= 1'b0;
        end else begin
            forward <= win_load & win_hit;
        end
    end

    reg [63:0] read_data;

    always @(*) begin : forward_bytes
        integer n;

        for (n = 0; n < 8; n = n + 1) begin
            read_data[n*8 +: 8] = (forward && buffer_mask[n]) ? buffer_data[n*8 +: 8]
                                                              : sram_rdata[n*8 +: 8];
        end
    end

    assign rdata = read_data;

endmodule
