// ============================================================================
// spm_mailbox.v
// Register access crossing between fabric and core clocks
// ============================================================================

module spm_mailbox (
    input         hclk,
    input         hreset,
    input         clk,
    input         reset,

    // Fabric side
    input         mb_req,
    input  [9:0]  mb_addr,
    input         mb_write,
    input  [31:0] mb_wdata,
    output        mb_done,
    output [31:0] mb_rdata,

    // Core side
    output        reg_valid,
    output [9:0]  reg_addr,
    output        reg_write,
    output [31:0] reg_wdata,
    input         reg_done,
    input  [31:0] reg_rdata,

    // Withdraws a waiting access once the bridge sees the core in reset
    input         mb_abort
);

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // The synchronizers are never reset. Each side then sees the far side's
    // true levels in its first cycle after a reset of its own, which the
    // recovery rules below depend on.
    reg  request;
    reg  core_active;
    reg  core_ack;
    wire request_synced;
    wire active_synced;
    wire ack_synced;

    spm_sync #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (request),
        .q     (request_synced)
    );

    spm_sync #(.WIDTH(1)) u_active_sync (
        .clk   (hclk),
        .reset (1'b0),
        .d     (core_active),
        .q     (active_synced)
    );

    spm_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (hclk),
        .reset (1'b0),
        .d     (core_ack),
        .q     (ack_synced)
    );

    // ------------------------------------------------------------------------
    // Fabric side
    // ------------------------------------------------------------------------

    // A new request is raised only once the core side is seen idle (neither
    // active nor acknowledging). After hreset this holds back the next access
    // until any access the core side took before the reset has finished.
    reg        pending;
    reg [9:0]  request_addr;
    reg        request_write;
    reg [31:0] request_wdata;

    wire wanted    = mb_req | pending;
    wire core_idle = ~request & ~active_synced & ~ack_synced;
    wire start     = wanted & core_idle & ~mb_abort;

    always @(posedge hclk) begin
        if (hreset) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else begin
            pending <= wanted & ~start & ~mb_abort;
            request <= start | (request & ~ack_synced & ~mb_abort);
        end
    end

    // Request payload, no reset
    always @(posedge hclk) begin
        if (start) begin
            request_addr  <= mb_addr;
            request_write <= mb_write;
            request_wdata <= mb_wdata;
        end
    end

    // An acknowledge seen with the request high completes the access, and
    // takes priority over an abort in the same cycle.
    assign mb_done = request & ack_synced;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // A request is served only after it has been seen low once since reset,
    // so a request left over from before the reset is never executed.
    reg        armed;
    reg        valid_pulse;
    reg [31:0] response_rdata;

    wire core_start   = armed & request_synced & ~core_active;
    wire core_busy    = core_active & ~core_ack;
    wire core_done    = core_busy & reg_done;
    wire core_release = core_ack & ~request_synced;

    always @(posedge clk) begin
        if (reset) begin
            armed       <= 1'b0;
            valid_pulse <= 1'b0;
            core_active <= 1'b0;
            core_ack    <= 1'b0;
        end else begin
            armed       <= armed | ~request_synced;
            valid_pulse <= core_start;
            core_active <= core_start | (core_active & ~core_release);
            core_ack    <= core_done | (core_ack & ~core_release);
        end
    end

    // Response payload, no reset
    always @(posedge clk) begin
        if (core_done) begin
            response_rdata <= reg_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // Both payloads cross without synchronizers. Each is held from before its
    // handshake level changes until after the far side has used it.
    assign reg_valid = valid_pulse;
    assign reg_addr  = request_addr;
    assign reg_write = request_write;
    assign reg_wdata = request_wdata;
    assign mb_rdata  = response_rdata;

endmodule
