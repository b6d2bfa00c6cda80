// ============================================================================
// spm_core_port_miter.sv
// Core port against its mutant, outputs compared
// ============================================================================

`define SAME(name) (u_design.name == u_mutant.name)

module spm_core_port_miter (
    input         clk,
    input         reset,
    input         clock_gate_test,
    input         req_valid,
    input         req_write,
    input  [11:0] req_addr,
    input  [7:0]  req_mask,
    input  [63:0] req_wdata,
    input         rsp_ready,
    input         grant,
    input         line_valid,
    input         line_pending,
    input  [63:0] return_data
);

    // ------------------------------------------------------------------------
    // Copies
    // ------------------------------------------------------------------------

    wire        design_req_ready,    mutant_req_ready;
    wire        design_rsp_valid,    mutant_rsp_valid;
    wire [63:0] design_rsp_rdata,    mutant_rsp_rdata;
    wire        design_rsp_error,    mutant_rsp_error;
    wire        design_bank_request, mutant_bank_request;
    wire [15:0] design_bank_select,  mutant_bank_select;
    wire [7:0]  design_row,          mutant_row;
    wire        design_write,        mutant_write;
    wire [7:0]  design_mask,         mutant_mask;
    wire [63:0] design_wdata,        mutant_wdata;
    wire        design_aged,         mutant_aged;
    wire [8:0]  design_line,         mutant_line;
    wire        design_return_load,  mutant_return_load;
    wire [3:0]  design_return_bank,  mutant_return_bank;
    wire        design_parked,       mutant_parked;

    spm_core_port u_design (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .req_valid       (req_valid),
        .req_ready       (design_req_ready),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_mask        (req_mask),
        .req_wdata       (req_wdata),
        .rsp_valid       (design_rsp_valid),
        .rsp_ready       (rsp_ready),
        .rsp_rdata       (design_rsp_rdata),
        .rsp_error       (design_rsp_error),
        .bank_request    (design_bank_request),
        .bank_select     (design_bank_select),
        .row             (design_row),
        .write           (design_write),
        .mask            (design_mask),
        .wdata           (design_wdata),
        .aged            (design_aged),
        .grant           (grant),
        .line            (design_line),
        .line_valid      (line_valid),
        .line_pending    (line_pending),
        .return_load     (design_return_load),
        .return_bank     (design_return_bank),
        .return_data     (return_data),
        .parked          (design_parked)
    );

    spm_core_port_mutant u_mutant (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (clock_gate_test),
        .req_valid       (req_valid),
        .req_ready       (mutant_req_ready),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_mask        (req_mask),
        .req_wdata       (req_wdata),
        .rsp_valid       (mutant_rsp_valid),
        .rsp_ready       (rsp_ready),
        .rsp_rdata       (mutant_rsp_rdata),
        .rsp_error       (mutant_rsp_error),
        .bank_request    (mutant_bank_request),
        .bank_select     (mutant_bank_select),
        .row             (mutant_row),
        .write           (mutant_write),
        .mask            (mutant_mask),
        .wdata           (mutant_wdata),
        .aged            (mutant_aged),
        .grant           (grant),
        .line            (mutant_line),
        .line_valid      (line_valid),
        .line_pending    (line_pending),
        .return_load     (mutant_return_load),
        .return_bank     (mutant_return_bank),
        .return_data     (return_data),
        .parked          (mutant_parked)
    );

    // ------------------------------------------------------------------------
    // Start state
    // ------------------------------------------------------------------------

    reg first_cycle = 1'b1;

    always @(posedge clk) first_cycle <= 1'b0;

    // Both copies start from one arbitrary state, the clock gate latches
    // included, and are reset at the first clock edge.
    always @* begin
        if (first_cycle) begin
            assume (reset);
            assume (`SAME(ready_out) && `SAME(skid_valid) && `SAME(skid_write) &&
                    `SAME(skid_addr) && `SAME(skid_mask) && `SAME(skid_wdata));
            assume (`SAME(request_valid) && `SAME(request_write) && `SAME(request_addr) &&
                    `SAME(request_mask) && `SAME(request_wdata) && `SAME(request_select));
            assume (`SAME(park_state) && `SAME(credit_ok) && `SAME(wait_count));
            assume (`SAME(stage1_valid) && `SAME(stage1_load) && `SAME(stage1_error) &&
                    `SAME(stage1_bank) && `SAME(stage2_valid) && `SAME(stage2_load) &&
                    `SAME(stage2_error));
            assume (`SAME(out_valid) && `SAME(out_data) && `SAME(out_error));
            assume (`SAME(queue_head) && `SAME(queue_tail) && `SAME(queue_count) &&
                    `SAME(outstanding));
            assume (`SAME(queue_data[0]) && `SAME(queue_data[1]) && `SAME(queue_data[2]));
            assume (`SAME(queue_error[0]) && `SAME(queue_error[1]) && `SAME(queue_error[2]));
            assume (`SAME(u_request_gate.u_icg.enable) && `SAME(u_queue_gate.u_icg.enable));
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // The invariants are asserted, so they are proved with the outputs. They
    // hold from the first edge on and make the induction step one cycle long.

    // Queue and credit bookkeeping
    wire [2:0] responses = u_design.stage1_valid + u_design.stage2_valid +
                           u_design.out_valid + u_design.queue_count;
    wire [1:0] tail_expected = (u_design.queue_head + u_design.queue_count) % 3;

    always @* if (!first_cycle) begin
        queue_range:  assert (u_design.queue_head <= 2 && u_design.queue_tail <= 2);
        queue_tail:   assert (u_design.queue_tail == tail_expected);
        credit_count: assert (u_design.outstanding == responses && u_design.outstanding <= 4);
        credit_bound: assert (!u_design.credit_ok || u_design.outstanding < 4);
    end

    // Every register other than stage 2 and the queue entries is alike
    always @* if (!first_cycle) begin
        alike_skid:     assert (`SAME(ready_out) && `SAME(skid_valid) && `SAME(skid_write) &&
                                `SAME(skid_addr) && `SAME(skid_mask) && `SAME(skid_wdata));
        alike_request:  assert (`SAME(request_valid) && `SAME(request_write) &&
                                `SAME(request_addr) && `SAME(request_mask) &&
                                `SAME(request_wdata) && `SAME(request_select));
        alike_park:     assert (`SAME(park_state) && `SAME(credit_ok) && `SAME(wait_count));
        alike_stage1:   assert (`SAME(stage1_valid) && `SAME(stage1_load) && `SAME(stage1_error) &&
                                `SAME(stage1_bank) && `SAME(stage2_valid));
        alike_response: assert (`SAME(out_valid) && `SAME(out_data) && `SAME(out_error));
        alike_queue:    assert (`SAME(queue_head) && `SAME(queue_tail) && `SAME(queue_count) &&
                                `SAME(outstanding));
        alike_gates:    assert (`SAME(u_request_gate.u_icg.enable) &&
                                `SAME(u_queue_gate.u_icg.enable));
    end

    // Stage 2 differs only while no response is in stage 2 or the queue
    wire stage2_differs = !(`SAME(stage2_load) && `SAME(stage2_error));

    // The stuck mutant copies stage 1 into stage 2 at every edge. Stage 1
    // moves away from that copy without becoming valid only when it loads
    // during reset, which also empties the queue.
    wire stage1_moved = u_design.stage1_load  != u_mutant.stage2_load ||
                        u_design.stage1_error != u_mutant.stage2_error;

    always @* if (!first_cycle) begin
        if (stage2_differs)
            stage2_unread: assert (!u_design.stage2_valid && u_design.queue_count == 0);
        if (stage1_moved && !u_design.stage1_valid)
            stage1_reset:  assert (!u_design.stage2_valid && u_design.queue_count == 0);
    end

    // A queue entry differs only while it is free
    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : gen_entry
            wire [1:0] place = (entry + 3 - u_design.queue_head) % 3;
            wire       held  = place < u_design.queue_count;

            always @* begin
                if (!first_cycle && held)
                    entry_held: assert (`SAME(queue_data[entry]) && `SAME(queue_error[entry]));
            end
        end
    endgenerate

    // Reachable differences, so that a pass is not a structural match. A
    // queue entry differs only in test mode, where the queue clock gate is
    // open and a free entry is written at every edge.
    always @* if (!first_cycle) begin
        reach_stage2:  cover (stage2_differs);
        reach_loading: cover (stage2_differs && u_design.stage1_valid);
        reach_queue:   cover (!`SAME(queue_data[0]) || !`SAME(queue_data[1]) ||
                              !`SAME(queue_data[2]));
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @* begin
        same_req_ready:    assert (design_req_ready    == mutant_req_ready);
        same_rsp_valid:    assert (design_rsp_valid    == mutant_rsp_valid);
        same_rsp_rdata:    assert (design_rsp_rdata    == mutant_rsp_rdata);
        same_rsp_error:    assert (design_rsp_error    == mutant_rsp_error);
        same_bank_request: assert (design_bank_request == mutant_bank_request);
        same_bank_select:  assert (design_bank_select  == mutant_bank_select);
        same_row:          assert (design_row          == mutant_row);
        same_write:        assert (design_write        == mutant_write);
        same_mask:         assert (design_mask         == mutant_mask);
        same_wdata:        assert (design_wdata        == mutant_wdata);
        same_aged:         assert (design_aged         == mutant_aged);
        same_line:         assert (design_line         == mutant_line);
        same_return_load:  assert (design_return_load  == mutant_return_load);
        same_return_bank:  assert (design_return_bank  == mutant_return_bank);
        same_parked:       assert (design_parked       == mutant_parked);
    end

endmodule
