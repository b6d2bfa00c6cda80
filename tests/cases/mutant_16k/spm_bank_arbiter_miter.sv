// ============================================================================
// spm_bank_arbiter_miter.sv
// Bank 2 arbiter against its merge phase mutant
// ============================================================================

`define SAME(name) (u_design.name == u_mutant.name)

module spm_bank_arbiter_miter (
    input         clk,
    input         reset,
    input         clock_gate_test,
    input  [3:0]  core_request,
    input  [3:0]  core_select,
    input  [27:0] core_row,
    input  [3:0]  core_write,
    input  [31:0] core_mask,
    input  [255:0] core_wdata,
    input  [3:0]  core_line_valid,
    input  [3:0]  core_aged,
    input         fill_request,
    input  [6:0]  fill_row,
    input  [63:0] fill_wdata,
    input         fill_aged,
    input         flush_request,
    input  [6:0]  flush_row,
    input         flush_aged,
    input         peer_forced,
    input         peer_core_aged,
    input         peer_core_any,
    input         open_wait,
    input  [7:0]  open_first,
    input  [7:0]  open_last,
    input         flush_wait,
    input  [7:0]  flush_line,
    input  [63:0] sram_rdata
);

    // ------------------------------------------------------------------------
    // Copies
    // ------------------------------------------------------------------------

    wire [3:0]  design_core_grant,     mutant_core_grant;
    wire        design_fill_grant,     mutant_fill_grant;
    wire        design_flush_grant,    mutant_flush_grant;
    wire        design_pair_forced,    mutant_pair_forced;
    wire        design_pair_core_aged, mutant_pair_core_aged;
    wire        design_pair_core_any,  mutant_pair_core_any;
    wire        design_holds_open,     mutant_holds_open;
    wire        design_holds_flush,    mutant_holds_flush;
    wire [63:0] design_rdata,          mutant_rdata;
    wire        design_sram_enable,    mutant_sram_enable;
    wire        design_sram_write,     mutant_sram_write;
    wire [6:0]  design_sram_addr,      mutant_sram_addr;
    wire [63:0] design_sram_wdata,     mutant_sram_wdata;

    spm_bank_arbiter #(
        .BANK      (2),
        .LINE_BITS (8)
    ) u_design (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .core_request    (core_request),
        .core_select     (core_select),
        .core_row        (core_row),
        .core_write      (core_write),
        .core_mask       (core_mask),
        .core_wdata      (core_wdata),
        .core_line_valid (core_line_valid),
        .core_aged       (core_aged),
        .core_grant      (design_core_grant),
        .fill_request    (fill_request),
        .fill_row        (fill_row),
        .fill_wdata      (fill_wdata),
        .fill_aged       (fill_aged),
        .fill_grant      (design_fill_grant),
        .flush_request   (flush_request),
        .flush_row       (flush_row),
        .flush_aged      (flush_aged),
        .flush_grant     (design_flush_grant),
        .pair_forced     (design_pair_forced),
        .pair_core_aged  (design_pair_core_aged),
        .pair_core_any   (design_pair_core_any),
        .peer_forced     (peer_forced),
        .peer_core_aged  (peer_core_aged),
        .peer_core_any   (peer_core_any),
        .open_wait       (open_wait),
        .open_first      (open_first),
        .open_last       (open_last),
        .holds_open      (design_holds_open),
        .flush_wait      (flush_wait),
        .flush_line      (flush_line),
        .holds_flush     (design_holds_flush),
        .rdata           (design_rdata),
        .sram_enable     (design_sram_enable),
        .sram_write      (design_sram_write),
        .sram_addr       (design_sram_addr),
        .sram_wdata      (design_sram_wdata),
        .sram_rdata      (sram_rdata)
    );

    spm_bank_arbiter_mutant #(
        .BANK      (2),
        .LINE_BITS (8)
    ) u_mutant (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .core_request    (core_request),
        .core_select     (core_select),
        .core_row        (core_row),
        .core_write      (core_write),
        .core_mask       (core_mask),
        .core_wdata      (core_wdata),
        .core_line_valid (core_line_valid),
        .core_aged       (core_aged),
        .core_grant      (mutant_core_grant),
        .fill_request    (fill_request),
        .fill_row        (fill_row),
        .fill_wdata      (fill_wdata),
        .fill_aged       (fill_aged),
        .fill_grant      (mutant_fill_grant),
        .flush_request   (flush_request),
        .flush_row       (flush_row),
        .flush_aged      (flush_aged),
        .flush_grant     (mutant_flush_grant),
        .pair_forced     (mutant_pair_forced),
        .pair_core_aged  (mutant_pair_core_aged),
        .pair_core_any   (mutant_pair_core_any),
        .peer_forced     (peer_forced),
        .peer_core_aged  (peer_core_aged),
        .peer_core_any   (peer_core_any),
        .open_wait       (open_wait),
        .open_first      (open_first),
        .open_last       (open_last),
        .holds_open      (mutant_holds_open),
        .flush_wait      (flush_wait),
        .flush_line      (flush_line),
        .holds_flush     (mutant_holds_flush),
        .rdata           (mutant_rdata),
        .sram_enable     (mutant_sram_enable),
        .sram_write      (mutant_sram_write),
        .sram_addr       (mutant_sram_addr),
        .sram_wdata      (mutant_sram_wdata),
        .sram_rdata      (sram_rdata)
    );

    // ------------------------------------------------------------------------
    // Start state
    // ------------------------------------------------------------------------

    reg first_cycle = 1'b1;

    always @(posedge clk) first_cycle <= 1'b0;

    // Both copies start from one arbitrary state. Reset is free from the
    // first step on.
    always @* begin
        if (first_cycle) begin
            assume (`SAME(buffer_valid) && `SAME(buffer_row) && `SAME(buffer_mask) &&
                    `SAME(buffer_data) && `SAME(merge_phase));
            assume (`SAME(in_open_range) && `SAME(core_aged_seen) && `SAME(pointer) &&
                    `SAME(forward));
            assume (`SAME(u_buffer_gate.u_icg.enable));
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    wire merge_differs = !`SAME(merge_phase);
    wire bytes_differ  = !(`SAME(buffer_mask) && `SAME(buffer_data));
    wire gate_differs  = !`SAME(u_buffer_gate.u_icg.enable);

    always @* if (!first_cycle) begin
        alike_buffer:  assert (`SAME(buffer_valid) && `SAME(buffer_row));
        alike_flags:   assert (`SAME(in_open_range) && `SAME(core_aged_seen) && `SAME(pointer) &&
                               `SAME(forward));
        merge_reset:   assert (!merge_differs ||
                               (u_mutant.merge_phase && !u_design.buffer_valid));
        bytes_unread:  assert (!bytes_differ ||
                               (!u_design.buffer_valid && !u_design.forward));
        gate_unread:   assert (!gate_differs || !u_design.buffer_valid);
    end

    // Reachable differences, so that a pass is not a structural match
    always @* if (!first_cycle) begin
        reach_merge: cover (merge_differs);
        reach_bytes: cover (bytes_differ);
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // The SRAM takes its data pins only on a write
    wire design_writes = design_sram_enable && design_sram_write;

    always @* begin
        same_core_grant:     assert (design_core_grant     == mutant_core_grant);
        same_fill_grant:     assert (design_fill_grant     == mutant_fill_grant);
        same_flush_grant:    assert (design_flush_grant    == mutant_flush_grant);
        same_pair_forced:    assert (design_pair_forced    == mutant_pair_forced);
        same_pair_core_aged: assert (design_pair_core_aged == mutant_pair_core_aged);
        same_pair_core_any:  assert (design_pair_core_any  == mutant_pair_core_any);
        same_holds_open:     assert (design_holds_open     == mutant_holds_open);
        same_holds_flush:    assert (design_holds_flush    == mutant_holds_flush);
        same_rdata:          assert (design_rdata          == mutant_rdata);
        same_sram_enable:    assert (design_sram_enable    == mutant_sram_enable);
        same_sram_write:     assert (design_sram_write     == mutant_sram_write);
        same_sram_addr:      assert (design_sram_addr      == mutant_sram_addr);
        same_sram_wdata:     assert (!design_writes || design_sram_wdata == mutant_sram_wdata);
    end

endmodule
