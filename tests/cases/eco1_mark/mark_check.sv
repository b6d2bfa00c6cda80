// ============================================================================
// mark_check.sv
// Park count mark against an independent parked flag
// ============================================================================

module mark_check (
    input        clk,
    input        reset,
    input        req_valid,
    input        req_write,
    input [11:0] req_addr,
    input        rsp_ready,
    input        grant,
    input        line_valid,
    input        line_pending
);

    wire parked;
    wire advanced;
    wire active;

    spm_core_port u_port (
        .clk             (clk),
        .reset           (reset),
        .clock_gate_test (1'b0),
        .req_valid       (req_valid),
        .req_ready       (),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_mask        (8'hff),
        .req_wdata       (64'd0),
        .rsp_valid       (),
        .rsp_ready       (rsp_ready),
        .rsp_rdata       (),
        .rsp_error       (),
        .bank_request    (active),
        .bank_select     (),
        .row             (),
        .write           (),
        .mask            (),
        .wdata           (),
        .aged            (),
        .grant           (grant),
        .line            (),
        .line_valid      (line_valid),
        .line_pending    (line_pending),
        .return_load     (),
        .return_bank     (),
        .return_data     (64'd0),
        .parked          (parked),
        .advanced        (advanced)
    );

    // Mark of the register block, one port
    reg counted;

    always @(posedge clk) begin
        if (reset) begin
            counted <= 1'b0;
        end else begin
            counted <= (counted | parked) & ~advanced;
        end
    end

    // Reference: the access in the request register has parked before. It
    // is cleared by the arbitration cycle's own advance, which the mark does
    // not see.
    wire advance = active & ((line_valid & grant) | (~line_valid & ~line_pending));
    reg  seen;

    always @(posedge clk) begin
        if (reset) begin
            seen <= 1'b0;
        end else if (advance) begin
            seen <= 1'b0;
        end else if (parked) begin
            seen <= 1'b1;
        end
    end

    // Start in reset
    reg initial_cycle = 1'b1;

    always @(posedge clk) begin
        initial_cycle <= 1'b0;
    end

    always @(*) begin
        assume (!initial_cycle || reset);
    end

    always @(*) begin
        if (!initial_cycle && !reset) begin
            assert (!(parked && advanced));
            assert (!parked || (counted == seen));
            assert (advanced ? !seen : (counted == seen));
        end
    end

`ifdef WRONG_REFERENCE
    // A reference that holds the mark whenever the port is parked, which
    // the first cycle of a park breaks
    always @(*) begin
        if (!initial_cycle && !reset) begin
            assert (!parked || counted);
        end
    end
`endif

endmodule
