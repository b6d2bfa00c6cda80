// ============================================================================
// spm_region_engine.v
// FLUSH and VALIDATE region sequencer
// ============================================================================

module spm_region_engine (
    input          clk,
    input          reset,

    // Command, accepted by the register file
    input          start,
    input          start_validate,
    input  [8:0]   start_first,
    input  [8:0]   start_last,
    output         busy,
    output         done,
    output [8:0]   region_first,
    output [8:0]   region_last,

    // Line-state write port
    output         line_write,
    output [8:0]   line_index,
    output         line_validate,

    // Write-buffer drain for the line being flushed
    output         drain_wait,
    output [8:0]   drain_line,
    input          drain_held,

    // Bank pair reads
    output [7:0]   pair_request,
    output [7:0]   pair_row,
    output         pair_aged,
    input          pair_grant,

    // Return path
    output         return_load,
    output [2:0]   return_pair,
    input  [127:0] return_data,

    // Write-back port
    output         wb_valid,
    input          wb_ready,
    output [8:0]   wb_line,
    output [1:0]   wb_beat,
    output [127:0] wb_data,
    output         wb_last
);

    localparam STATE_IDLE     = 3'd0;
    localparam STATE_VALIDATE = 3'd1;
    localparam STATE_CLEAR    = 3'd2;
    localparam STATE_WAIT     = 3'd3;
    localparam STATE_READ     = 3'd4;
    localparam STATE_DRAIN    = 3'd5;

    reg [2:0] state;
    reg [8:0] first_line;
    reg [8:0] last_line;
    reg [8:0] line;
    reg [1:0] beat;
    reg [2:0] wait_count;

    // Beats read and not yet taken on the port: at most one in the return
    // register and one in the output register.
    reg [1:0] outstanding;

    reg       read_valid;
    reg [8:0] read_line;
    reg [1:0] read_beat;
    reg       read_last;

    reg       hold_valid;
    reg [8:0] hold_line;
    reg [1:0] hold_beat;
    reg       hold_last;

    reg         out_valid;
    reg [8:0]   out_line;
    reg [1:0]   out_beat;
    reg [127:0] out_data;
    reg         out_last;

    wire at_last    = (line == last_line);
    wire requesting = (state == STATE_READ) & ~outstanding[1];
    wire issue      = requesting & pair_grant;
    wire out_taken  = out_valid & wb_ready;
    wire hold_move  = hold_valid & (~out_valid | wb_ready);
    wire flush_done = out_taken & out_last;
    wire valid_done = (state == STATE_VALIDATE) & at_last;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= start_validate ? STATE_VALIDATE : STATE_CLEAR;
                    end
                end

                STATE_VALIDATE: begin
                    if (at_last) begin
                        state <= STATE_IDLE;
                    end
                end

                STATE_CLEAR: begin
                    state <= STATE_WAIT;
                end

                STATE_WAIT: begin
                    if (!drain_held) begin
                        state <= STATE_READ;
                    end
                end

                STATE_READ: begin
                    if (issue && beat == 2'd3) begin
                        state <= at_last ? STATE_DRAIN : STATE_CLEAR;
                    end
                end

                STATE_DRAIN: begin
                    if (flush_done) begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == STATE_IDLE && start) begin
            first_line <= start_first;
            last_line  <= start_last;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            line <= start_first;
        end else if (state == STATE_VALIDATE || (issue && beat == 2'd3)) begin
            line <= line + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            beat <= 2'd0;
        end else if (issue) begin
            beat <= beat + 2'd1;
        end
    end

    // Age of a waiting beat read
    always @(posedge clk) begin
        if (reset || !requesting || pair_grant) begin
            wait_count <= 3'd0;
        end else if (wait_count != 3'd7) begin
            wait_count <= wait_count + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            outstanding <= 2'd0;
        end else if (issue && !out_taken) begin
            outstanding <= outstanding + 2'd1;
        end else if (out_taken && !issue) begin
            outstanding <= outstanding - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_line <= line;
            read_beat <= beat;
            read_last <= at_last & (beat == 2'd3);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            hold_valid <= 1'b0;
        end else if (read_valid) begin
            hold_valid <= 1'b1;
        end else if (hold_move) begin
            hold_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            hold_line <= read_line;
            hold_beat <= read_beat;
            hold_last <= read_last;
        end
    end

    // ------------------------------------------------------------------------
    // Write-back output register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (hold_move) begin
            out_valid <= 1'b1;
        end else if (out_taken) begin
            out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (hold_move) begin
            out_line <= hold_line;
            out_beat <= hold_beat;
            out_data <= return_data;
        end
    end

    // Last is a control output, so it is known from reset on
    always @(posedge clk) begin
        if (reset) begin
            out_last <= 1'b0;
        end else if (hold_move) begin
            out_last <= hold_last;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign busy         = (state != STATE_IDLE);
    assign done         = flush_done | valid_done;
    assign region_first = first_line;
    assign region_last  = last_line;

    assign line_write    = (state == STATE_VALIDATE) | (state == STATE_CLEAR);
    assign line_index    = line;
    assign line_validate = (state == STATE_VALIDATE);

    assign drain_wait = (state == STATE_WAIT);
    assign drain_line = line;

    assign pair_request = requesting ? (8'd1 << {line[0], beat}) : 8'd0;
    assign pair_row     = line[8:1];
    assign pair_aged    = (wait_count == 3'd7);

    assign return_load = read_valid;
    assign return_pair = {read_line[0], read_beat};

    assign wb_valid = out_valid;
    assign wb_line  = out_line;
    assign wb_beat  = out_beat;
    assign wb_data  = out_data;
    assign wb_last  = out_last;

endmodule
