// ============================================================================
// spm_fill_tracker.v
// Fill tags, beat intake and checks, write queue
// ============================================================================

module spm_fill_tracker #(
    parameter NUM_TAGS = 28
) (
    input                 clk,
    input                 reset,
    input                 clock_gate_test,

    // Fill port
    input                 fill_valid,
    output                fill_ready,
    input  [5:0]          fill_tag,
    input  [8:0]          fill_line,
    input  [1:0]          fill_beat,
    input  [127:0]        fill_data,

    // Line state
    output [8:0]          check_line,
    input  [3:0]          check_arrival,
    output                accept,
    output [8:0]          accept_line,
    output [1:0]          accept_beat,
    output                complete,
    output [8:0]          complete_line,
    output                tag_line_write,
    output [8:0]          tag_line,
    output                tag_line_open,

    // Bank pair writes
    output [7:0]          pair_request,
    output [7:0]          pair_row,
    output [127:0]        pair_wdata,
    output                pair_aged,
    input                 pair_grant,

    // Write-buffer drain for OPEN
    output                open_wait,
    output [8:0]          open_first,
    output [8:0]          open_last,
    input                 open_held,

    // Tag commands
    input                 cmd_start,
    input  [2:0]          cmd_op,
    input  [5:0]          cmd_tag,
    input  [8:0]          cmd_first,
    input  [9:0]          cmd_count,
    input  [8:0]          cmd_last,
    input                 cmd_range_ok,
    output                cmd_done,
    output [3:0]          cmd_code,
    output                range_overlap,
    input                 region_busy,
    input  [8:0]          region_first,
    input  [8:0]          region_last,

    // Status
    output [NUM_TAGS-1:0] tag_open,
    output [NUM_TAGS-1:0] tag_fenced,
    input  [5:0]          info_tag,
    output [31:0]         info_data,
    output                tag_close,
    output [5:0]          tag_close_id,

    // Dropped beats
    output                drop,
    output [1:0]          drop_code,
    output [5:0]          drop_tag,
    output [8:0]          drop_line,
    output [1:0]          drop_beat
);

    localparam TAG_FREE       = 2'd0;
    localparam TAG_OPEN       = 2'd1;
    localparam TAG_CANCELLING = 2'd2;
    localparam TAG_FENCED     = 2'd3;

    localparam OP_OPEN        = 3'd1;
    localparam OP_CANCEL      = 3'd2;
    localparam OP_RELEASE     = 3'd3;
    localparam OP_RELEASE_ALL = 3'd4;

    localparam SEQ_IDLE        = 3'd0;
    localparam SEQ_OPEN_WALK   = 3'd1;
    localparam SEQ_OPEN_DRAIN  = 3'd2;
    localparam SEQ_CANCEL_WAIT = 3'd3;
    localparam SEQ_CANCEL_WALK = 3'd4;

    localparam QUEUE_DEPTH = 4;

    genvar g;

    // ------------------------------------------------------------------------
    // Tag table
    // ------------------------------------------------------------------------

    wire [2*NUM_TAGS-1:0]  tag_state;
    wire [9*NUM_TAGS-1:0]  tag_first;
    wire [9*NUM_TAGS-1:0]  tag_last;
    wire [10*NUM_TAGS-1:0] tag_count;
    wire [12*NUM_TAGS-1:0] tag_outstanding;

    // ------------------------------------------------------------------------
    // Intake register
    // ------------------------------------------------------------------------

    reg         ready_out;
    reg         intake_valid;
    reg [5:0]   intake_tag;
    reg [8:0]   intake_line;
    reg [1:0]   intake_beat;
    reg [127:0] intake_data;

    wire handshake = fill_valid & ready_out;

    always @(posedge clk) begin
        if (reset) begin
            intake_valid <= 1'b0;
        end else begin
            intake_valid <= handshake;
        end
    end

    always @(posedge clk) begin
        if (handshake) begin
            intake_tag  <= fill_tag;
            intake_line <= fill_line;
            intake_beat <= fill_beat;
            intake_data <= fill_data;
        end
    end

    // ------------------------------------------------------------------------
    // Accept stage
    // ------------------------------------------------------------------------

    reg [1:0]  sel_state;
    reg [8:0]  sel_first;
    reg [8:0]  sel_last;
    reg [11:0] sel_outstanding;

    always @(*) begin : select_intake
        integer t;

        sel_state       = TAG_FREE;
        sel_first       = 9'd0;
        sel_last        = 9'd0;
        sel_outstanding = 12'd0;
        for (t = 0; t < NUM_TAGS; t = t + 1) begin
            if (intake_tag == t[5:0]) begin
                sel_state       = tag_state[t*2 +: 2];
                sel_first       = tag_first[t*9 +: 9];
                sel_last        = tag_last[t*9 +: 9];
                sel_outstanding = tag_outstanding[t*12 +: 12];
            end
        end
    end

    // The arrival bit and the tag count of an accepted beat are written one
    // edge later, to keep the fan-out of both tables off the check. Until
    // then the registered copy below stands in for them, so a repeat or the
    // tag's next beat on the following cycle is still judged correctly.
    reg       arrival_write;
    reg [5:0] arrival_tag;
    reg [8:0] arrival_line;
    reg [1:0] arrival_beat;

    wire [3:0] beat_bit     = 4'd1 << intake_beat;
    wire       same_line    = arrival_write & (arrival_line == intake_line);
    wire [3:0] arrived      = check_arrival | (same_line ? (4'd1 << arrival_beat) : 4'd0);
    wire       tag_ok       = (sel_state == TAG_OPEN);
    wire       line_ok      = (intake_line >= sel_first) & (intake_line <= sel_last);
    wire       repeat_beat  = |(arrived & beat_bit);
    wire       accepted     = intake_valid & tag_ok & line_ok & ~repeat_beat;
    wire       line_ends    = &(arrived | beat_bit);
    wire       same_tag     = arrival_write & (arrival_tag == intake_tag);
    wire       tag_ends     = same_tag ? (sel_outstanding == 12'd2) : (sel_outstanding == 12'd1);

    always @(posedge clk) begin
        if (reset) begin
            arrival_write <= 1'b0;
        end else begin
            arrival_write <= accepted;
        end
    end

    always @(posedge clk) begin
        if (accepted) begin
            arrival_tag  <= intake_tag;
            arrival_line <= intake_line;
            arrival_beat <= intake_beat;
        end
    end

    // Count of the tag written at the previous edge
    reg [11:0] counted_outstanding;

    always @(*) begin : select_counted
        integer t;

        counted_outstanding = 12'd0;
        for (t = 0; t < NUM_TAGS; t = t + 1) begin
            if (arrival_tag == t[5:0]) begin
                counted_outstanding = tag_outstanding[t*12 +: 12];
            end
        end
    end

    wire [11:0] outstanding_less = counted_outstanding - 12'd1;

    assign check_line  = intake_line;
    assign accept      = arrival_write;
    assign accept_line = arrival_line;
    assign accept_beat = arrival_beat;

    assign drop      = intake_valid & ~accepted;
    assign drop_code = ~tag_ok ? 2'd1 : (~line_ok ? 2'd2 : 2'd3);
    assign drop_tag  = intake_tag;
    assign drop_line = intake_line;
    assign drop_beat = intake_beat;

    // ------------------------------------------------------------------------
    // Write queue
    // ------------------------------------------------------------------------

    // One queue in acceptance order: a beat that completes its line or its
    // tag is then written after every earlier beat of that line or tag.
    reg [1:0]   queue_head;
    reg [1:0]   queue_tail;
    reg [2:0]   queue_count;
    wire [6*QUEUE_DEPTH-1:0]   queue_tag;
    wire [9*QUEUE_DEPTH-1:0]   queue_line;
    wire [2*QUEUE_DEPTH-1:0]   queue_beat;
    wire [128*QUEUE_DEPTH-1:0] queue_data;
    wire [QUEUE_DEPTH-1:0]     queue_line_ends;
    wire [QUEUE_DEPTH-1:0]     queue_tag_ends;
    reg [QUEUE_DEPTH-1:0] queue_valid;
    reg [2:0]   wait_count;

    wire       head_valid = (queue_count != 3'd0);
    wire [5:0] head_tag   = queue_tag[queue_head*6 +: 6];
    wire [8:0] head_line  = queue_line[queue_head*9 +: 9];
    wire       pop        = head_valid & pair_grant;

    always @(posedge clk) begin
        if (reset) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
            queue_valid <= {QUEUE_DEPTH{1'b0}};
        end else begin
            if (pop) begin
                queue_head              <= queue_head + 2'd1;
                queue_valid[queue_head] <= 1'b0;
            end
            if (accepted) begin
                queue_tail              <= queue_tail + 2'd1;
                queue_valid[queue_tail] <= 1'b1;
            end
            queue_count <= queue_count + {2'd0, accepted} - {2'd0, pop};
        end
    end

    generate
        for (g = 0; g < QUEUE_DEPTH; g = g + 1) begin : gen_queue
            wire entry_clock;

            spm_clock_gate u_gate (
                .clk         (clk),
                .enable      (accepted && queue_tail == g),
                .test_enable (clock_gate_test),
                .gated_clk   (entry_clock)
            );

            reg [5:0]   entry_tag;
            reg [8:0]   entry_line;
            reg [1:0]   entry_beat;
            reg [127:0] entry_data;
            reg         entry_line_ends;
            reg         entry_tag_ends;

            always @(posedge entry_clock) begin
                entry_tag       <= intake_tag;
                entry_line      <= intake_line;
                entry_beat      <= intake_beat;
                entry_data      <= intake_data;
                entry_line_ends <= line_ends;
                entry_tag_ends  <= tag_ends;
            end

            assign queue_tag[g*6 +: 6]       = entry_tag;
            assign queue_line[g*9 +: 9]      = entry_line;
            assign queue_beat[g*2 +: 2]      = entry_beat;
            assign queue_data[g*128 +: 128]  = entry_data;
            assign queue_line_ends[g]        = entry_line_ends;
            assign queue_tag_ends[g]         = entry_tag_ends;
        end
    endgenerate

    // Age of the head beat
    always @(posedge clk) begin
        if (reset || !head_valid || pair_grant) begin
            wait_count <= 3'd0;
        end else if (wait_count != 3'd7) begin
            wait_count <= wait_count + 3'd1;
        end
    end

    // The head's bank pair is kept one-hot in its own register, so the
    // pair request comes straight from a flop into arbitration.
    wire [1:0] next_index  = queue_head + 2'd1;
    wire       next_odd    = queue_line[next_index*9];
    wire [1:0] next_beat   = queue_beat[next_index*2 +: 2];
    wire [7:0] next_pair   = 8'd1 << {next_odd, next_beat};
    wire [7:0] intake_pair = accepted ? (8'd1 << {intake_line[0], intake_beat}) : 8'd0;

    reg [7:0] head_request;

    always @(posedge clk) begin
        if (reset) begin
            head_request <= 8'd0;
        end else if (pop) begin
            head_request <= (queue_count > 3'd1) ? next_pair : intake_pair;
        end else if (!head_valid) begin
            head_request <= intake_pair;
        end
    end

    assign pair_request = head_request;
    assign pair_row     = head_line[8:1];
    assign pair_wdata   = queue_data[queue_head*128 +: 128];
    assign pair_aged    = (wait_count == 3'd7);

    // Line and tag completion on the edge of the write
    reg head_state_open;

    always @(*) begin : select_head
        integer t;

        head_state_open = 1'b0;
        for (t = 0; t < NUM_TAGS; t = t + 1) begin
            if (head_tag == t[5:0]) begin
                head_state_open = (tag_state[t*2 +: 2] == TAG_OPEN);
            end
        end
    end

    wire head_ends = pop & queue_tag_ends[queue_head];
    wire closing   = head_ends & head_state_open;

    assign complete      = pop & queue_line_ends[queue_head];
    assign complete_line = head_line;
    assign tag_close     = closing;
    assign tag_close_id  = head_tag;

    // Intake credit: beats in the intake register and the queue stay within
    // the queue depth, counting one more beat taken at the next edge.
    wire [2:0] occupancy_next = queue_count + {2'd0, accepted} - {2'd0, pop} + {2'd0, handshake};

    always @(posedge clk) begin
        if (reset) begin
            ready_out <= 1'b0;
        end else begin
            ready_out <= (occupancy_next < QUEUE_DEPTH);
        end
    end

    assign fill_ready = ready_out;

    // ------------------------------------------------------------------------
    // Range overlap, registered
    // ------------------------------------------------------------------------

    reg tag_overlap;
    reg region_overlap;
    reg [NUM_TAGS-1:0] overlap_hits;

    always @(*) begin : overlap
        integer t;

        for (t = 0; t < NUM_TAGS; t = t + 1) begin
            overlap_hits[t] = ((tag_state[t*2 +: 2] == TAG_OPEN) | (tag_state[t*2 +: 2] == TAG_CANCELLING))
                            & (tag_first[t*9 +: 9] <= cmd_last)
                            & (cmd_first <= tag_last[t*9 +: 9]);
        end
    end

    always @(posedge clk) begin
        tag_overlap    <= |overlap_hits;
        region_overlap <= region_busy & (region_first <= cmd_last) & (cmd_first <= region_last);
    end

    assign range_overlap = tag_overlap;

    // ------------------------------------------------------------------------
    // Tag command sequencer
    // ------------------------------------------------------------------------

    reg [2:0] seq_state;
    reg [8:0] walk_line;
    reg [8:0] walk_last;
    reg       done_out;
    reg [3:0] code_out;

    reg [1:0] cmd_state;
    reg [8:0] cmd_tag_first;
    reg [8:0] cmd_tag_last;

    always @(*) begin : select_command
        integer t;

        cmd_state     = TAG_FREE;
        cmd_tag_first = 9'd0;
        cmd_tag_last  = 9'd0;
        for (t = 0; t < NUM_TAGS; t = t + 1) begin
            if (cmd_tag == t[5:0]) begin
                cmd_state     = tag_state[t*2 +: 2];
                cmd_tag_first = tag_first[t*9 +: 9];
                cmd_tag_last  = tag_last[t*9 +: 9];
            end
        end
    end

    wire tag_valid    = (cmd_tag < NUM_TAGS);
    wire tag_closing  = closing & (head_tag == cmd_tag);
    wire queue_holds_tag;

    reg [QUEUE_DEPTH-1:0] queue_tag_hits;

    always @(*) begin : queue_match
        integer t;

        for (t = 0; t < QUEUE_DEPTH; t = t + 1) begin
            queue_tag_hits[t] = queue_valid[t] & (queue_tag[t*6 +: 6] == cmd_tag);
        end
    end

    assign queue_holds_tag = |queue_tag_hits;

    // Result code, checks in priority order
    reg [3:0] start_code;

    always @(*) begin
        start_code = 4'd0;
        case (cmd_op)
            OP_OPEN: begin
                if (!tag_valid) start_code = 4'd1;
                else if (cmd_state != TAG_FREE) start_code = 4'd2;
                else if (!cmd_range_ok) start_code = 4'd3;
                else if (tag_overlap) start_code = 4'd4;
                else if (region_overlap) start_code = 4'd5;
            end
            OP_CANCEL: begin
                if (!tag_valid) start_code = 4'd1;
                else if (cmd_state != TAG_OPEN || tag_closing) start_code = 4'd6;
            end
            OP_RELEASE: begin
                if (!tag_valid) start_code = 4'd1;
                else if (cmd_state != TAG_FENCED) start_code = 4'd6;
            end
            OP_RELEASE_ALL: begin
                start_code = 4'd0;
            end
            default: begin
                start_code = 4'd9;
            end
        endcase
    end

    wire start_ok     = cmd_start & (start_code == 4'd0);
    wire open_start   = start_ok & (cmd_op == OP_OPEN);
    wire cancel_start = start_ok & (cmd_op == OP_CANCEL);
    wire release_one  = start_ok & (cmd_op == OP_RELEASE);
    wire release_all  = start_ok & (cmd_op == OP_RELEASE_ALL);
    wire walk_end     = (walk_line == walk_last);
    // The banks' range flags lag the buffers by one cycle, so the drain is
    // judged from its second cycle on.
    reg  drain_armed;
    wire open_finish;

    always @(posedge clk) begin
        if (reset) begin
            drain_armed <= 1'b0;
        end else begin
            drain_armed <= (seq_state == SEQ_OPEN_DRAIN) & ~open_finish;
        end
    end

    assign open_finish = (seq_state == SEQ_OPEN_DRAIN) & drain_armed & ~open_held;
    wire cancel_walk  = (seq_state == SEQ_CANCEL_WAIT) & ~queue_holds_tag;
    wire cancel_end   = (seq_state == SEQ_CANCEL_WALK) & walk_end;

    always @(posedge clk) begin
        if (reset) begin
            seq_state <= SEQ_IDLE;
        end else begin
            case (seq_state)
                SEQ_IDLE: begin
                    if (open_start) begin
                        seq_state <= SEQ_OPEN_WALK;
                    end else if (cancel_start) begin
                        seq_state <= SEQ_CANCEL_WAIT;
                    end
                end

                SEQ_OPEN_WALK: begin
                    if (walk_end) begin
                        seq_state <= SEQ_OPEN_DRAIN;
                    end
                end

                SEQ_OPEN_DRAIN: begin
                    if (open_finish) begin
                        seq_state <= SEQ_IDLE;
                    end
                end

                SEQ_CANCEL_WAIT: begin
                    if (!queue_holds_tag) begin
                        seq_state <= SEQ_CANCEL_WALK;
                    end
                end

                SEQ_CANCEL_WALK: begin
                    if (walk_end) begin
                        seq_state <= SEQ_IDLE;
                    end
                end

                default: begin
                    seq_state <= SEQ_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (open_start) begin
            walk_line <= cmd_first;
            walk_last <= cmd_last;
        end else if (cancel_walk) begin
            walk_line <= cmd_tag_first;
            walk_last <= cmd_tag_last;
        end else if (seq_state == SEQ_OPEN_WALK || seq_state == SEQ_CANCEL_WALK) begin
            walk_line <= walk_line + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            done_out <= 1'b0;
            code_out <= 4'd0;
        end else begin
            done_out <= (cmd_start & ~open_start & ~cancel_start) | open_finish | cancel_end;
            if (cmd_start) begin
                code_out <= start_code;
            end
        end
    end

    assign cmd_done = done_out;
    assign cmd_code = code_out;

    assign tag_line_write = (seq_state == SEQ_OPEN_WALK) | (seq_state == SEQ_CANCEL_WALK);
    assign tag_line       = walk_line;
    assign tag_line_open  = (seq_state == SEQ_OPEN_WALK);

    assign open_wait  = (seq_state == SEQ_OPEN_DRAIN);
    assign open_first = cmd_first;
    assign open_last  = cmd_last;

    // ------------------------------------------------------------------------
    // Tag entries
    // ------------------------------------------------------------------------

    wire cmd_open_set = open_finish;

    generate
        for (g = 0; g < NUM_TAGS; g = g + 1) begin : gen_tag
            wire open_set  = cmd_open_set & (cmd_tag == g);
            wire decrement = arrival_write & (arrival_tag == g);
            wire entry_clock;

            reg [8:0]  first;
            reg [8:0]  last;
            reg [9:0]  count;
            reg [11:0] outstanding;
            reg [1:0]  state;

            spm_clock_gate u_gate (
                .clk         (clk),
                .enable      (reset | open_set | decrement),
                .test_enable (clock_gate_test),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                if (reset) begin
                    first       <= 9'd0;
                    last        <= 9'd0;
                    count       <= 10'd0;
                    outstanding <= 12'd0;
                end else if (open_set) begin
                    first       <= cmd_first;
                    last        <= cmd_last;
                    count       <= cmd_count;
                    outstanding <= {cmd_count, 2'b00};
                end else begin
                    outstanding <= outstanding_less;
                end
            end

            assign tag_first[g*9 +: 9]         = first;
            assign tag_last[g*9 +: 9]          = last;
            assign tag_count[g*10 +: 10]       = count;
            assign tag_outstanding[g*12 +: 12] = outstanding;

            // State
            always @(posedge clk) begin
                if (reset) begin
                    state <= TAG_FENCED;
                end else if (open_set) begin
                    state <= TAG_OPEN;
                end else if (cancel_start && cmd_tag == g) begin
                    state <= TAG_CANCELLING;
                end else if (cancel_end && cmd_tag == g) begin
                    state <= TAG_FENCED;
                end else if (release_one && cmd_tag == g) begin
                    state <= TAG_FREE;
                end else if (release_all && state == TAG_FENCED) begin
                    state <= TAG_FREE;
                end else if (head_ends && head_tag == g && state == TAG_OPEN) begin
                    state <= TAG_FREE;
                end
            end

            assign tag_state[g*2 +: 2] = state;
            assign tag_open[g]         = (state == TAG_OPEN);
            assign tag_fenced[g]       = (state == TAG_FENCED);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tag information read
    // ------------------------------------------------------------------------

    // A full 512-line range has 2,048 beats outstanding, one more than the
    // field holds, so the field saturates.
    function [10:0] outstanding_field;
        input [11:0] beats;
        begin
            outstanding_field = beats[11] ? 11'h7ff : beats[10:0];
        end
    endfunction

    reg [31:0] info_value;

    always @(*) begin : select_info
        integer t;

        info_value = 32'd0;
        for (t = 0; t < NUM_TAGS; t = t + 1) begin
            if (info_tag == t[5:0]) begin
                info_value = {tag_state[t*2 +: 2], outstanding_field(tag_outstanding[t*12 +: 12]),
                              tag_first[t*9 +: 9], tag_count[t*10 +: 10]};
            end
        end
    end

    assign info_data = info_value;

endmodule
