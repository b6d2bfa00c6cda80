// ============================================================================
// spm_tag_commands_miter.sv
// Register block and fill tracker against the tag 27 mutant
// ============================================================================

`define SAME(name)    (u_design.name == u_mutant.name)
`define TRACKER(name) `SAME(gen_tracker.u_tracker.name)

// Register block and fill tracker as connected in the core
module spm_tag_commands #(
    parameter MUTANT = 0
) (
    input          clk,
    input          reset,
    input          clock_gate_test,
    input          reg_valid,
    input  [9:0]   reg_addr,
    input          reg_write,
    input  [31:0]  reg_wdata,
    input          region_busy,
    input          region_done,
    input  [7:0]   region_first,
    input  [7:0]   region_last,
    input  [3:0]   park_valid,
    input  [31:0]  park_line,
    input  [3:0]   park_advanced,
    input          fill_valid,
    input  [5:0]   fill_tag,
    input  [7:0]   fill_line,
    input  [1:0]   fill_beat,
    input  [127:0] fill_data,
    input  [3:0]   check_arrival,
    input          pair_grant,
    input          open_held,
    output         reg_done,
    output [31:0]  reg_rdata,
    output         region_start,
    output         region_validate,
    output [7:0]   cmd_first,
    output [7:0]   cmd_last,
    output         fill_ready,
    output [7:0]   check_line,
    output         accept,
    output [7:0]   accept_line,
    output [1:0]   accept_beat,
    output         complete,
    output [7:0]   complete_line,
    output         tag_line_write,
    output [7:0]   tag_line,
    output         tag_line_open,
    output [7:0]   pair_request,
    output [6:0]   pair_row,
    output [127:0] pair_wdata,
    output         pair_aged,
    output         open_wait,
    output [7:0]   open_first,
    output [7:0]   open_last
);

    wire        cmd_start;
    wire [2:0]  cmd_op;
    wire [5:0]  cmd_tag;
    wire [9:0]  cmd_count;
    wire        cmd_range_ok;
    wire        cmd_done;
    wire [3:0]  cmd_code;
    wire        range_overlap;
    wire [27:0] tag_open;
    wire [27:0] tag_fenced;
    wire [5:0]  info_tag;
    wire [31:0] info_data;
    wire        tag_close;
    wire [5:0]  tag_close_id;
    wire        drop;
    wire [1:0]  drop_code;
    wire [5:0]  drop_tag;
    wire [7:0]  drop_line;
    wire [1:0]  drop_beat;

    spm_regs #(
        .NUM_TAGS  (28),
        .LINE_BITS (8)
    ) u_regs (
        .clk             (clk),
        .reset           (reset),
        .reg_valid       (reg_valid),
        .reg_addr        (reg_addr),
        .reg_write       (reg_write),
        .reg_wdata       (reg_wdata),
        .reg_done        (reg_done),
        .reg_rdata       (reg_rdata),
        .cmd_op          (cmd_op),
        .cmd_tag         (cmd_tag),
        .cmd_first       (cmd_first),
        .cmd_count       (cmd_count),
        .cmd_last        (cmd_last),
        .cmd_range_ok    (cmd_range_ok),
        .tag_start       (cmd_start),
        .tag_done        (cmd_done),
        .tag_code        (cmd_code),
        .range_overlap   (range_overlap),
        .tag_open        (tag_open),
        .tag_fenced      (tag_fenced),
        .info_tag        (info_tag),
        .info_data       (info_data),
        .tag_close       (tag_close),
        .tag_close_id    (tag_close_id),
        .drop            (drop),
        .drop_code       (drop_code),
        .drop_tag        (drop_tag),
        .drop_line       (drop_line),
        .drop_beat       (drop_beat),
        .region_start    (region_start),
        .region_validate (region_validate),
        .region_busy     (region_busy),
        .region_done     (region_done),
        .park_valid      (park_valid),
        .park_line       (park_line),
        .park_advanced   (park_advanced)
    );

    generate
        if (MUTANT) begin : gen_tracker
            spm_fill_tracker_mutant #(
                .NUM_TAGS  (28),
                .LINE_BITS (8)
            ) u_tracker (.*);
        end else begin : gen_tracker
            spm_fill_tracker #(
                .NUM_TAGS  (28),
                .LINE_BITS (8)
            ) u_tracker (.*);
        end
    endgenerate

endmodule

module spm_tag_commands_miter (
    input          clk,
    input          reset,
    input          clock_gate_test,
    input          reg_valid,
    input  [9:0]   reg_addr,
    input          reg_write,
    input  [31:0]  reg_wdata,
    input          region_busy,
    input          region_done,
    input  [7:0]   region_first,
    input  [7:0]   region_last,
    input  [3:0]   park_valid,
    input  [31:0]  park_line,
    input  [3:0]   park_advanced,
    input          fill_valid,
    input  [5:0]   fill_tag,
    input  [7:0]   fill_line,
    input  [1:0]   fill_beat,
    input  [127:0] fill_data,
    input  [3:0]   check_arrival,
    input          pair_grant,
    input          open_held
);

    // ------------------------------------------------------------------------
    // Copies
    // ------------------------------------------------------------------------

    wire          design_reg_done,         mutant_reg_done;
    wire [31:0]   design_reg_rdata,        mutant_reg_rdata;
    wire          design_region_start,     mutant_region_start;
    wire          design_region_validate,  mutant_region_validate;
    wire [7:0]    design_cmd_first,        mutant_cmd_first;
    wire [7:0]    design_cmd_last,         mutant_cmd_last;
    wire          design_fill_ready,       mutant_fill_ready;
    wire [7:0]    design_check_line,       mutant_check_line;
    wire          design_accept,           mutant_accept;
    wire [7:0]    design_accept_line,      mutant_accept_line;
    wire [1:0]    design_accept_beat,      mutant_accept_beat;
    wire          design_complete,         mutant_complete;
    wire [7:0]    design_complete_line,    mutant_complete_line;
    wire          design_tag_line_write,   mutant_tag_line_write;
    wire [7:0]    design_tag_line,         mutant_tag_line;
    wire          design_tag_line_open,    mutant_tag_line_open;
    wire [7:0]    design_pair_request,     mutant_pair_request;
    wire [6:0]    design_pair_row,         mutant_pair_row;
    wire [127:0]  design_pair_wdata,       mutant_pair_wdata;
    wire          design_pair_aged,        mutant_pair_aged;
    wire          design_open_wait,        mutant_open_wait;
    wire [7:0]    design_open_first,       mutant_open_first;
    wire [7:0]    design_open_last,        mutant_open_last;

    spm_tag_commands #(
        .MUTANT (0)
    ) u_design (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .reg_valid       (reg_valid),
        .reg_addr        (reg_addr),
        .reg_write       (reg_write),
        .reg_wdata       (reg_wdata),
        .region_busy     (region_busy),
        .region_done     (region_done),
        .region_first    (region_first),
        .region_last     (region_last),
        .park_valid      (park_valid),
        .park_line       (park_line),
        .park_advanced   (park_advanced),
        .fill_valid      (fill_valid),
        .fill_tag        (fill_tag),
        .fill_line       (fill_line),
        .fill_beat       (fill_beat),
        .fill_data       (fill_data),
        .check_arrival   (check_arrival),
        .pair_grant      (pair_grant),
        .open_held       (open_held),
        .reg_done        (design_reg_done),
        .reg_rdata       (design_reg_rdata),
        .region_start    (design_region_start),
        .region_validate (design_region_validate),
        .cmd_first       (design_cmd_first),
        .cmd_last        (design_cmd_last),
        .fill_ready      (design_fill_ready),
        .check_line      (design_check_line),
        .accept          (design_accept),
        .accept_line     (design_accept_line),
        .accept_beat     (design_accept_beat),
        .complete        (design_complete),
        .complete_line   (design_complete_line),
        .tag_line_write  (design_tag_line_write),
        .tag_line        (design_tag_line),
        .tag_line_open   (design_tag_line_open),
        .pair_request    (design_pair_request),
        .pair_row        (design_pair_row),
        .pair_wdata      (design_pair_wdata),
        .pair_aged       (design_pair_aged),
        .open_wait       (design_open_wait),
        .open_first      (design_open_first),
        .open_last       (design_open_last)
    );

    spm_tag_commands #(
        .MUTANT (1)
    ) u_mutant (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .reg_valid       (reg_valid),
        .reg_addr        (reg_addr),
        .reg_write       (reg_write),
        .reg_wdata       (reg_wdata),
        .region_busy     (region_busy),
        .region_done     (region_done),
        .region_first    (region_first),
        .region_last     (region_last),
        .park_valid      (park_valid),
        .park_line       (park_line),
        .park_advanced   (park_advanced),
        .fill_valid      (fill_valid),
        .fill_tag        (fill_tag),
        .fill_line       (fill_line),
        .fill_beat       (fill_beat),
        .fill_data       (fill_data),
        .check_arrival   (check_arrival),
        .pair_grant      (pair_grant),
        .open_held       (open_held),
        .reg_done        (mutant_reg_done),
        .reg_rdata       (mutant_reg_rdata),
        .region_start    (mutant_region_start),
        .region_validate (mutant_region_validate),
        .cmd_first       (mutant_cmd_first),
        .cmd_last        (mutant_cmd_last),
        .fill_ready      (mutant_fill_ready),
        .check_line      (mutant_check_line),
        .accept          (mutant_accept),
        .accept_line     (mutant_accept_line),
        .accept_beat     (mutant_accept_beat),
        .complete        (mutant_complete),
        .complete_line   (mutant_complete_line),
        .tag_line_write  (mutant_tag_line_write),
        .tag_line        (mutant_tag_line),
        .tag_line_open   (mutant_tag_line_open),
        .pair_request    (mutant_pair_request),
        .pair_row        (mutant_pair_row),
        .pair_wdata      (mutant_pair_wdata),
        .pair_aged       (mutant_pair_aged),
        .open_wait       (mutant_open_wait),
        .open_first      (mutant_open_first),
        .open_last       (mutant_open_last)
    );

    // ------------------------------------------------------------------------
    // Start state
    // ------------------------------------------------------------------------

    reg first_cycle = 1'b1;

    always @(posedge clk) first_cycle <= 1'b0;

    // Every register of the register block
    wire regs_alike =
        `SAME(u_regs.state) && `SAME(u_regs.done_out) && `SAME(u_regs.rdata_out) &&
        `SAME(u_regs.command_is_tag) && `SAME(u_regs.op) && `SAME(u_regs.tag) &&
        `SAME(u_regs.first) && `SAME(u_regs.count) && `SAME(u_regs.last) &&
        `SAME(u_regs.range_ok) && `SAME(u_regs.cmd_status) && `SAME(u_regs.region_done_bit) &&
        `SAME(u_regs.region_kind) && `SAME(u_regs.err_valid) && `SAME(u_regs.err_code) &&
        `SAME(u_regs.err_tag) && `SAME(u_regs.err_line) && `SAME(u_regs.err_beat) &&
        `SAME(u_regs.err_count) && `SAME(u_regs.tag_done_bits) && `SAME(u_regs.park_counted) &&
        `SAME(u_regs.park_count);

    wire queue_alike;
    wire [27:0] entry_alike;
    wire [27:0] state_alike;

    // Every register of the fill tracker outside the tag table and the
    // registered tag overlap
    wire tracker_alike =
        `TRACKER(ready_out) && `TRACKER(intake_valid) && `TRACKER(intake_tag) &&
        `TRACKER(intake_line) && `TRACKER(intake_beat) && `TRACKER(intake_data) &&
        `TRACKER(arrival_write) && `TRACKER(arrival_tag) && `TRACKER(arrival_line) &&
        `TRACKER(arrival_beat) && `TRACKER(queue_head) && `TRACKER(queue_tail) &&
        `TRACKER(queue_count) && `TRACKER(queue_valid) && `TRACKER(wait_count) &&
        `TRACKER(head_request) && `TRACKER(region_overlap) && `TRACKER(seq_state) &&
        `TRACKER(walk_line) && `TRACKER(walk_last) && `TRACKER(done_out) &&
        `TRACKER(code_out) && `TRACKER(drain_armed) && queue_alike;

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_queue
            wire alike =
                `TRACKER(gen_queue[index].entry_tag) && `TRACKER(gen_queue[index].entry_line) &&
                `TRACKER(gen_queue[index].entry_beat) && `TRACKER(gen_queue[index].entry_data) &&
                `TRACKER(gen_queue[index].entry_line_ends) &&
                `TRACKER(gen_queue[index].entry_tag_ends);
        end

        for (index = 0; index < 28; index = index + 1) begin : gen_tag
            assign entry_alike[index] =
                `TRACKER(gen_tag[index].first) && `TRACKER(gen_tag[index].last) &&
                `TRACKER(gen_tag[index].count) && `TRACKER(gen_tag[index].outstanding);
            assign state_alike[index] = `TRACKER(gen_tag[index].state);
        end
    endgenerate

    assign queue_alike = gen_queue[0].alike && gen_queue[1].alike && gen_queue[2].alike &&
                         gen_queue[3].alike;


    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    localparam TAG_FREE        = 2'd0;
    localparam TAG_CANCELLING  = 2'd2;
    localparam SEQ_CANCEL_WAIT = 3'd3;
    localparam SEQ_CANCEL_WALK = 3'd4;
    localparam STATE_IDLE      = 3'd0;
    localparam STATE_TAG       = 3'd3;

    wire cancelling = (u_design.gen_tracker.u_tracker.seq_state == SEQ_CANCEL_WAIT ||
                       u_design.gen_tracker.u_tracker.seq_state == SEQ_CANCEL_WALK) &&
                      u_design.u_regs.state == STATE_TAG && u_design.u_regs.tag == 6'd27 &&
                      !u_design.gen_tracker.u_tracker.done_out;

    // The tag overlap has no reset, so it can also differ after a reset
    // edge that ends a CANCEL. The register block is idle then and takes
    // two edges to reach its decision.
    wire state_differs   = !state_alike[27];
    wire overlap_differs = !`TRACKER(tag_overlap);

    // Handshake between the register block and the tag sequencer
    wire [2:0] walk_state = u_design.gen_tracker.u_tracker.seq_state;
    wire       busy       = walk_state != 3'd0;
    wire       finished   = u_design.gen_tracker.u_tracker.done_out;
    wire       waiting    = u_design.u_regs.state == STATE_TAG;

    // Both copies start from one arbitrary state in which the register
    // block and the tag sequencer agree, as they do after any reset. The
    // trace can then begin in the middle of a command.
    always @* begin
        if (first_cycle) begin
            assume (regs_alike && tracker_alike && `TRACKER(tag_overlap));
            assume (&entry_alike && &state_alike);
            assume (walk_state <= SEQ_CANCEL_WALK && (!busy || (waiting && !finished)) &&
                    (!finished || waiting) && (!waiting || busy || finished));
        end
    end

    always @* begin
        sequence_range: assert (walk_state <= SEQ_CANCEL_WALK);
        sequence_busy:  assert (!busy || (waiting && !finished));
        sequence_done:  assert (!finished || waiting);
        command_held:   assert (!waiting || busy || finished);
    end

    always @* begin
        alike_regs:    assert (regs_alike);
        alike_tracker: assert (tracker_alike);
        alike_entries: assert (&entry_alike);
        alike_states:  assert (&state_alike[26:0]);
        if (state_differs)
            tag_cancel:    assert (cancelling &&
                                   u_design.gen_tracker.u_tracker.gen_tag[27].state == TAG_CANCELLING &&
                                   u_mutant.gen_tracker.u_tracker.gen_tag[27].state == TAG_FREE);
        if (overlap_differs)
            overlap_unread: assert (u_design.u_regs.state == STATE_TAG ||
                                    u_design.u_regs.state == STATE_IDLE);
    end

    // Reachable differences, so that a pass is not a structural match
    always @* if (!first_cycle) begin
        reach_state:   cover (state_differs);
        reach_overlap: cover (overlap_differs);
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @* begin
        same_reg_done:        assert (design_reg_done == mutant_reg_done);
        same_reg_rdata:       assert (design_reg_rdata == mutant_reg_rdata);
        same_region_start:    assert (design_region_start == mutant_region_start);
        same_region_validate: assert (design_region_validate == mutant_region_validate);
        same_cmd_first:       assert (design_cmd_first == mutant_cmd_first);
        same_cmd_last:        assert (design_cmd_last == mutant_cmd_last);
        same_fill_ready:      assert (design_fill_ready == mutant_fill_ready);
        same_check_line:      assert (design_check_line == mutant_check_line);
        same_accept:          assert (design_accept == mutant_accept);
        same_accept_line:     assert (design_accept_line == mutant_accept_line);
        same_accept_beat:     assert (design_accept_beat == mutant_accept_beat);
        same_complete:        assert (design_complete == mutant_complete);
        same_complete_line:   assert (design_complete_line == mutant_complete_line);
        same_tag_line_write:  assert (design_tag_line_write == mutant_tag_line_write);
        same_tag_line:        assert (design_tag_line == mutant_tag_line);
        same_tag_line_open:   assert (design_tag_line_open == mutant_tag_line_open);
        same_pair_request:    assert (design_pair_request == mutant_pair_request);
        same_pair_row:        assert (design_pair_row == mutant_pair_row);
        same_pair_wdata:      assert (design_pair_wdata == mutant_pair_wdata);
        same_pair_aged:       assert (design_pair_aged == mutant_pair_aged);
        same_open_wait:       assert (design_open_wait == mutant_open_wait);
        same_open_first:      assert (design_open_first == mutant_open_first);
        same_open_last:       assert (design_open_last == mutant_open_last);
    end

endmodule
