// ============================================================================
// spm_regs_miter.sv
// Register block against its command op mutant
// ============================================================================

`define SAME(name) (u_design.name == u_mutant.name)

module spm_regs_miter (
    input         clk,
    input         reset,
    input         reg_valid,
    input  [9:0]  reg_addr,
    input         reg_write,
    input  [31:0] reg_wdata,
    input         tag_done,
    input  [3:0]  tag_code,
    input         range_overlap,
    input  [27:0] tag_open,
    input  [27:0] tag_fenced,
    input  [31:0] info_data,
    input         tag_close,
    input  [5:0]  tag_close_id,
    input         drop,
    input  [1:0]  drop_code,
    input  [5:0]  drop_tag,
    input  [7:0]  drop_line,
    input  [1:0]  drop_beat,
    input         region_busy,
    input         region_done,
    input  [3:0]  park_valid,
    input  [31:0] park_line,
    input  [3:0]  park_advanced
);

    // ------------------------------------------------------------------------
    // Copies
    // ------------------------------------------------------------------------

    wire        design_reg_done,        mutant_reg_done;
    wire [31:0] design_reg_rdata,       mutant_reg_rdata;
    wire [2:0]  design_cmd_op,          mutant_cmd_op;
    wire [5:0]  design_cmd_tag,         mutant_cmd_tag;
    wire [7:0]  design_cmd_first,       mutant_cmd_first;
    wire [9:0]  design_cmd_count,       mutant_cmd_count;
    wire [7:0]  design_cmd_last,        mutant_cmd_last;
    wire        design_cmd_range_ok,    mutant_cmd_range_ok;
    wire        design_tag_start,       mutant_tag_start;
    wire [5:0]  design_info_tag,        mutant_info_tag;
    wire        design_region_start,    mutant_region_start;
    wire        design_region_validate, mutant_region_validate;

    spm_regs #(
        .NUM_TAGS  (28),
        .LINE_BITS (8)
    ) u_design (
        .clk             (clk),
        .reset           (reset),
        .reg_valid       (reg_valid),
        .reg_addr        (reg_addr),
        .reg_write       (reg_write),
        .reg_wdata       (reg_wdata),
        .reg_done        (design_reg_done),
        .reg_rdata       (design_reg_rdata),
        .cmd_op          (design_cmd_op),
        .cmd_tag         (design_cmd_tag),
        .cmd_first       (design_cmd_first),
        .cmd_count       (design_cmd_count),
        .cmd_last        (design_cmd_last),
        .cmd_range_ok    (design_cmd_range_ok),
        .tag_start       (design_tag_start),
        .tag_done        (tag_done),
        .tag_code        (tag_code),
        .range_overlap   (range_overlap),
        .tag_open        (tag_open),
        .tag_fenced      (tag_fenced),
        .info_tag        (design_info_tag),
        .info_data       (info_data),
        .tag_close       (tag_close),
        .tag_close_id    (tag_close_id),
        .drop            (drop),
        .drop_code       (drop_code),
        .drop_tag        (drop_tag),
        .drop_line       (drop_line),
        .drop_beat       (drop_beat),
        .region_start    (design_region_start),
        .region_validate (design_region_validate),
        .region_busy     (region_busy),
        .region_done     (region_done),
        .park_valid      (park_valid),
        .park_line       (park_line),
        .park_advanced   (park_advanced)
    );

    spm_regs_mutant #(
        .NUM_TAGS  (28),
        .LINE_BITS (8)
    ) u_mutant (
        .clk             (clk),
        .reset           (reset),
        .reg_valid       (reg_valid),
        .reg_addr        (reg_addr),
        .reg_write       (reg_write),
        .reg_wdata       (reg_wdata),
        .reg_done        (mutant_reg_done),
        .reg_rdata       (mutant_reg_rdata),
        .cmd_op          (mutant_cmd_op),
        .cmd_tag         (mutant_cmd_tag),
        .cmd_first       (mutant_cmd_first),
        .cmd_count       (mutant_cmd_count),
        .cmd_last        (mutant_cmd_last),
        .cmd_range_ok    (mutant_cmd_range_ok),
        .tag_start       (mutant_tag_start),
        .tag_done        (tag_done),
        .tag_code        (tag_code),
        .range_overlap   (range_overlap),
        .tag_open        (tag_open),
        .tag_fenced      (tag_fenced),
        .info_tag        (mutant_info_tag),
        .info_data       (info_data),
        .tag_close       (tag_close),
        .tag_close_id    (tag_close_id),
        .drop            (drop),
        .drop_code       (drop_code),
        .drop_tag        (drop_tag),
        .drop_line       (drop_line),
        .drop_beat       (drop_beat),
        .region_start    (mutant_region_start),
        .region_validate (mutant_region_validate),
        .region_busy     (region_busy),
        .region_done     (region_done),
        .park_valid      (park_valid),
        .park_line       (park_line),
        .park_advanced   (park_advanced)
    );

    // ------------------------------------------------------------------------
    // Start state
    // ------------------------------------------------------------------------

    reg first_cycle = 1'b1;

    always @(posedge clk) first_cycle <= 1'b0;

    // Both copies start from one arbitrary state and are reset at the first
    // clock edge.
    always @* begin
        if (first_cycle) begin
            assume (reset);
            assume (`SAME(state) && `SAME(done_out) && `SAME(rdata_out) && `SAME(command_is_tag));
            assume (`SAME(op) && `SAME(tag) && `SAME(first) && `SAME(count) && `SAME(last) &&
                    `SAME(range_ok));
            assume (`SAME(cmd_status) && `SAME(region_done_bit) && `SAME(region_kind));
            assume (`SAME(err_valid) && `SAME(err_code) && `SAME(err_tag) && `SAME(err_line) &&
                    `SAME(err_beat) && `SAME(err_count));
            assume (`SAME(tag_done_bits) && `SAME(park_counted) && `SAME(park_count));
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    localparam STATE_CHECK  = 3'd1;
    localparam STATE_DECIDE = 3'd2;

    wire [2:0] op_flips = u_design.op ^ u_mutant.op;

    always @* if (!first_cycle) begin
        alike_access:  assert (`SAME(state) && `SAME(done_out) && `SAME(rdata_out) &&
                               `SAME(command_is_tag));
        alike_fields:  assert (`SAME(tag) && `SAME(first) && `SAME(count) && `SAME(last) &&
                               `SAME(range_ok));
        alike_status:  assert (`SAME(cmd_status) && `SAME(region_done_bit) && `SAME(region_kind));
        alike_errors:  assert (`SAME(err_valid) && `SAME(err_code) && `SAME(err_tag) &&
                               `SAME(err_line) && `SAME(err_beat) && `SAME(err_count));
        alike_tags:    assert (`SAME(tag_done_bits) && `SAME(park_counted) && `SAME(park_count));
        op_bit:        assert (op_flips[2] == 1'b0 && op_flips[0] == 1'b0);
        if (u_design.state == STATE_CHECK)
            op_loaded: assert (op_flips[1]);
        if (u_design.state == STATE_DECIDE)
            op_decide: assert (!op_flips[1]);
    end

    // Reachable differences, so that a pass is not a structural match
    always @* if (!first_cycle) begin
        reach_check: cover (op_flips[1] && u_design.state == STATE_CHECK);
        reach_idle:  cover (op_flips[1] && u_design.state == 3'd0);
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // The fill tracker reads the op only with its start, and the region
    // engine the validate flag only with its start.
    always @* begin
        same_reg_done:        assert (design_reg_done     == mutant_reg_done);
        same_reg_rdata:       assert (design_reg_rdata    == mutant_reg_rdata);
        same_cmd_op:          assert (!design_tag_start || design_cmd_op == mutant_cmd_op);
        same_cmd_tag:         assert (design_cmd_tag      == mutant_cmd_tag);
        same_cmd_first:       assert (design_cmd_first    == mutant_cmd_first);
        same_cmd_count:       assert (design_cmd_count    == mutant_cmd_count);
        same_cmd_last:        assert (design_cmd_last     == mutant_cmd_last);
        same_cmd_range_ok:    assert (design_cmd_range_ok == mutant_cmd_range_ok);
        same_tag_start:       assert (design_tag_start    == mutant_tag_start);
        same_info_tag:        assert (design_info_tag     == mutant_info_tag);
        same_region_start:    assert (design_region_start == mutant_region_start);
        same_region_validate: assert (!design_region_start ||
                                      design_region_validate == mutant_region_validate);
    end

endmodule
