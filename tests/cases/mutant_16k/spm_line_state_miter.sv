// ============================================================================
// spm_line_state_miter.sv
// Line state against the group 7 pending mutant
// ============================================================================

`define SAME(name) (u_design.name == u_mutant.name)

module spm_line_state_miter (
    input         clk,
    input         reset,
    input         clock_gate_test,
    input  [31:0] port_line,
    input  [7:0]  check_line,
    input         accept,
    input  [7:0]  accept_line,
    input  [1:0]  accept_beat,
    input         complete,
    input  [7:0]  complete_line,
    input         tag_write,
    input  [7:0]  tag_line,
    input         tag_open,
    input         region_write,
    input  [7:0]  region_line,
    input         region_validate
);

    // ------------------------------------------------------------------------
    // Copies
    // ------------------------------------------------------------------------

    wire [3:0]  design_port_valid,     mutant_port_valid;
    wire [3:0]  design_port_pending,   mutant_port_pending;
    wire [3:0]  design_check_arrival,  mutant_check_arrival;

    spm_line_state #(
        .LINE_BITS (8)
    ) u_design (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .port_line       (port_line),
        .port_valid      (design_port_valid),
        .port_pending    (design_port_pending),
        .check_line      (check_line),
        .check_arrival   (design_check_arrival),
        .accept          (accept),
        .accept_line     (accept_line),
        .accept_beat     (accept_beat),
        .complete        (complete),
        .complete_line   (complete_line),
        .tag_write       (tag_write),
        .tag_line        (tag_line),
        .tag_open        (tag_open),
        .region_write    (region_write),
        .region_line     (region_line),
        .region_validate (region_validate)
    );

    spm_line_state_mutant #(
        .LINE_BITS (8)
    ) u_mutant (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .port_line       (port_line),
        .port_valid      (mutant_port_valid),
        .port_pending    (mutant_port_pending),
        .check_line      (check_line),
        .check_arrival   (mutant_check_arrival),
        .accept          (accept),
        .accept_line     (accept_line),
        .accept_beat     (accept_beat),
        .complete        (complete),
        .complete_line   (complete_line),
        .tag_write       (tag_write),
        .tag_line        (tag_line),
        .tag_open        (tag_open),
        .region_write    (region_write),
        .region_line     (region_line),
        .region_validate (region_validate)
    );

    wire [15:0] group_alike;

    genvar group;

    generate
        for (group = 0; group < 16; group = group + 1) begin : gen_group
            assign group_alike[group] =
                `SAME(gen_group[group].group_valid) && `SAME(gen_group[group].group_pending) &&
                `SAME(gen_group[group].group_arrival) && `SAME(gen_group[group].u_gate.u_icg.enable);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    reg first_cycle = 1'b1;

    always @(posedge clk) first_cycle <= 1'b0;

    // Both copies start from one arbitrary state. Reset is free.
    always @* begin
        if (first_cycle)
            assume (&group_alike);
    end

    // A FLUSH never meets line 120 while it is pending or being opened. The
    // line is pending only inside a tag that is open or cancelling, or
    // during an OPEN. The register block refuses a FLUSH over such a range
    // (code 8), and an OPEN over the range of a running FLUSH (code 5). This
    // is not proved here.
    wire line_pending = u_design.gen_group[7].group_pending[8];
    wire line_opened  = tag_write && tag_open && tag_line == 8'd120;
    wire line_flushed = region_write && !region_validate && region_line == 8'd120;

    always @* begin
        flush_not_pending: assume (!(line_flushed && (line_pending || line_opened)));
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    always @* if (!first_cycle) begin
        alike_groups: assert (&group_alike);
    end

    // The mutated branch is taken, so that a pass is not a structural match
    always @* if (!first_cycle) begin
        reach_flush: cover (line_flushed && u_design.gen_group[7].u_gate.u_icg.enable);
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @* begin
        same_port_valid:    assert (design_port_valid == mutant_port_valid);
        same_port_pending:  assert (design_port_pending == mutant_port_pending);
        same_check_arrival: assert (design_check_arrival == mutant_check_arrival);
    end

endmodule
