// ============================================================================
// spm_core_port.v
// Core request, park and response pipeline
// ============================================================================

module spm_core_port (
    input         clk,
    input         reset,
    input         clock_gate_test,

    // Core
    input         req_valid,
    output        req_ready,
    input         req_write,
    input  [11:0] req_addr,
    input  [7:0]  req_mask,
    input  [63:0] req_wdata,
    output        rsp_valid,
    input         rsp_ready,
    output [63:0] rsp_rdata,
    output        rsp_error,

    // Bank arbiters
    output        bank_request,
    output [15:0] bank_select,
    output [7:0]  row,
    output        write,
    output [7:0]  mask,
    output [63:0] wdata,
    output        aged,
    input         grant,

    // Line state of the request's line
    output [8:0]  line,
    input         line_valid,
    input         line_pending,

    // Return path
    output        return_load,
    output [3:0]  return_bank,
    input  [63:0] return_data,

    // Park status
    output        parked
);

    // Responses issued and not yet taken. Four keep a port at one request a
    // cycle: two pipeline stages, the response register and the next issue.
    localparam CREDITS = 3'd4;

    // ------------------------------------------------------------------------
    // Skid and request registers
    // ------------------------------------------------------------------------

    reg        ready_out;
    reg        skid_valid;
    reg        skid_write;
    reg [11:0] skid_addr;
    reg [7:0]  skid_mask;
    reg [63:0] skid_wdata;

    reg        request_valid;
    reg        request_write;
    reg [11:0] request_addr;
    reg [7:0]  request_mask;
    reg [63:0] request_wdata;
    reg [15:0] request_select;

    reg        park_state;
    reg        credit_ok;
    reg [2:0]  wait_count;

    wire handshake = req_valid & ready_out;

    // Decision on the request register, in the arbitration cycle
    wire active  = request_valid & ~park_state & credit_ok;
    wire proceed = active & line_valid & grant;
    wire fail    = active & ~line_valid & ~line_pending;
    wire park    = active & ~line_valid & line_pending;
    wire advance = proceed | fail;

    wire request_free = ~request_valid | advance;
    wire skid_next    = skid_valid ? ~request_free : (handshake & ~request_free);

    always @(posedge clk) begin
        if (reset) begin
            ready_out  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready_out  <= ~skid_next;
            skid_valid <= skid_next;
        end
    end

    // The skid register takes every request, so its enable does not wait on
    // the arbitration result. It is read only when the request stalled.
    always @(posedge clk) begin
        if (handshake) begin
            skid_write <= req_write;
            skid_addr  <= req_addr;
            skid_mask  <= req_mask;
            skid_wdata <= req_wdata;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
        end else if (request_free) begin
            request_valid <= skid_valid | handshake;
        end
    end

    // The request fields load through a clock gate, so the late arbitration
    // result reaches one gate enable instead of every field's select.
    wire request_clock;

    spm_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_free),
        .test_enable (clock_gate_test),
        .gated_clk   (request_clock)
    );

    always @(posedge request_clock) begin
        if (skid_valid) begin
            request_write  <= skid_write;
            request_addr   <= skid_addr;
            request_mask   <= skid_mask;
            request_wdata  <= skid_wdata;
            request_select <= 16'd1 << skid_addr[3:0];
        end else begin
            request_write  <= req_write;
            request_addr   <= req_addr;
            request_mask   <= req_mask;
            request_wdata  <= req_wdata;
            request_select <= 16'd1 << req_addr[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Park and replay
    // ------------------------------------------------------------------------

    // A parked access stays in the request register. It requests no bank and
    // decides again in the cycle after its line stops being pending.
    always @(posedge clk) begin
        if (reset) begin
            park_state <= 1'b0;
        end else if (park) begin
            park_state <= 1'b1;
        end else if (!line_pending) begin
            park_state <= 1'b0;
        end
    end

    // Age of a request that asks for its bank
    always @(posedge clk) begin
        if (reset || !active || grant) begin
            wait_count <= 3'd0;
        end else if (wait_count != 3'd7) begin
            wait_count <= wait_count + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Response pipeline
    // ------------------------------------------------------------------------

    reg       stage1_valid;
    reg       stage1_load;
    reg       stage1_error;
    reg [3:0] stage1_bank;
    reg       stage2_valid;
    reg       stage2_load;
    reg       stage2_error;

    always @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= advance;
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            stage1_load  <= proceed & ~request_write;
            stage1_error <= fail;
            stage1_bank  <= request_addr[3:0];
        end
        if (stage1_valid) begin
            stage2_load  <= stage1_load;
            stage2_error <= stage1_error;
        end
    end

    wire [63:0] stage2_data = stage2_load ? return_data : 64'd0;

    // ------------------------------------------------------------------------
    // Response register and queue
    // ------------------------------------------------------------------------

    reg        out_valid;
    reg [63:0] out_data;
    reg        out_error;

    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [1:0]  queue_count;
    reg [63:0] queue_data [0:2];
    reg        queue_error [0:2];

    // The queue has three entries, so the head index never reaches 3
    wire [63:0] head_data  = (queue_head == 2'd0) ? queue_data[0]
                           : (queue_head == 2'd1) ? queue_data[1]
                           : queue_data[2];
    wire        head_error = (queue_head == 2'd0) ? queue_error[0]
                           : (queue_head == 2'd1) ? queue_error[1]
                           : queue_error[2];

    wire out_taken   = out_valid & rsp_ready;
    wire out_free    = ~out_valid | rsp_ready;
    wire queue_empty = (queue_count == 2'd0);
    wire from_queue  = out_free & ~queue_empty;
    wire direct      = out_free & queue_empty & stage2_valid;
    wire enqueue     = stage2_valid & ~direct;

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= from_queue | direct | (out_valid & ~rsp_ready);
        end
    end

    always @(posedge clk) begin
        if (from_queue) begin
            out_data <= head_data;
        end else if (direct) begin
            out_data <= stage2_data;
        end
    end

    // Error is a control output, so it is known from reset on
    always @(posedge clk) begin
        if (reset) begin
            out_error <= 1'b0;
        end else if (from_queue) begin
            out_error <= head_error;
        end else if (direct) begin
            out_error <= stage2_error;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (from_queue) begin
                queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
            end
            if (enqueue) begin
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            end
            if (enqueue && !from_queue) begin
                queue_count <= queue_count + 2'd1;
            end else if (from_queue && !enqueue) begin
                queue_count <= queue_count - 2'd1;
            end
        end
    end

    wire queue_clock;

    spm_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (enqueue),
        .test_enable (clock_gate_test),
        .gated_clk   (queue_clock)
    );

    always @(posedge queue_clock) begin
        queue_data[queue_tail]  <= stage2_data;
        queue_error[queue_tail] <= stage2_error;
    end

    // The request register advances only while a place is sure to be free
    // for its response. Both counts are formed ahead of the late advance,
    // which only selects between them.
    reg [2:0] outstanding;

    wire [2:0] outstanding_kept = outstanding - {2'd0, out_taken};
    wire [2:0] outstanding_more = outstanding_kept + 3'd1;

    always @(posedge clk) begin
        if (reset) begin
            outstanding <= 3'd0;
            credit_ok   <= 1'b0;
        end else if (advance) begin
            outstanding <= outstanding_more;
            credit_ok   <= (outstanding_more < CREDITS);
        end else begin
            outstanding <= outstanding_kept;
            credit_ok   <= (outstanding_kept < CREDITS);
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign req_ready = ready_out;
    assign rsp_valid = out_valid;
    assign rsp_rdata = out_data;
    assign rsp_error = out_error;

    assign bank_request = active;
    assign bank_select  = request_select;
    assign row          = request_addr[11:4];
    assign write        = request_write;
    assign mask         = request_mask;
    assign wdata        = request_wdata;
    assign aged         = wait_count[2] & wait_count[1];

    assign line = request_addr[11:3];

    assign return_load = stage1_valid & stage1_load;
    assign return_bank = stage1_bank;

    assign parked = park_state;

endmodule
