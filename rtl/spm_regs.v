// ============================================================================
// spm_regs.v
// Configuration and status registers in the core clock
// ============================================================================

module spm_regs #(
    parameter NUM_TAGS = 28
) (
    input                 clk,
    input                 reset,

    // Mailbox core side
    input                 reg_valid,
    input  [9:0]          reg_addr,
    input                 reg_write,
    input  [31:0]         reg_wdata,
    output                reg_done,
    output [31:0]         reg_rdata,

    // Latched command fields
    output [2:0]          cmd_op,
    output [5:0]          cmd_tag,
    output [8:0]          cmd_first,
    output [9:0]          cmd_count,
    output [8:0]          cmd_last,
    output                cmd_range_ok,

    // Tag commands
    output                tag_start,
    input                 tag_done,
    input  [3:0]          tag_code,
    input                 range_overlap,

    // Tag status
    input  [NUM_TAGS-1:0] tag_open,
    input  [NUM_TAGS-1:0] tag_fenced,
    output [5:0]          info_tag,
    input  [31:0]         info_data,
    input                 tag_close,
    input  [5:0]          tag_close_id,

    // Dropped beats
    input                 drop,
    input  [1:0]          drop_code,
    input  [5:0]          drop_tag,
    input  [8:0]          drop_line,
    input  [1:0]          drop_beat,

    // Region commands
    output                region_start,
    output                region_validate,
    input                 region_busy,
    input                 region_done,

    // Parked accesses
    input  [3:0]          park_valid,
    input  [4*9-1:0]      park_line
);

    // Word addresses
    localparam ADDR_ID            = 10'd0;
    localparam ADDR_TAG_CMD       = 10'd1;
    localparam ADDR_REGION_CMD    = 10'd2;
    localparam ADDR_CMD_STATUS    = 10'd3;
    localparam ADDR_REGION_STATUS = 10'd4;
    localparam ADDR_ERR_LOG       = 10'd5;
    localparam ADDR_ERR_COUNT     = 10'd6;
    localparam ADDR_PARK_STATUS   = 10'd7;
    localparam ADDR_TAG_DONE0     = 10'd8;
    localparam ADDR_TAG_DONE1     = 10'd9;
    localparam ADDR_TAG_OPEN0     = 10'd10;
    localparam ADDR_TAG_OPEN1     = 10'd11;
    localparam ADDR_TAG_FENCE0    = 10'd12;
    localparam ADDR_TAG_FENCE1    = 10'd13;
    localparam ADDR_PARK_LINE0    = 10'd16;
    localparam ADDR_PARK_LINE3    = 10'd19;
    localparam ADDR_TAG_INFO      = 10'd64;

    localparam STATE_IDLE   = 3'd0;
    localparam STATE_CHECK  = 3'd1;
    localparam STATE_DECIDE = 3'd2;
    localparam STATE_TAG    = 3'd3;
    localparam STATE_FINISH = 3'd4;

    localparam CODE_OK          = 4'd0;
    localparam CODE_RANGE       = 4'd3;
    localparam CODE_REGION_BUSY = 4'd7;
    localparam CODE_TAG_OVERLAP = 4'd8;
    localparam CODE_UNKNOWN     = 4'd9;

    localparam [7:0] TAG_COUNT = NUM_TAGS;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    reg [2:0] state;
    reg       done_out;
    reg [31:0] rdata_out;
    reg       command_is_tag;

    wire start_access  = (state == STATE_IDLE) & reg_valid;
    wire write_access  = start_access & reg_write;
    wire start_tag     = write_access & (reg_addr == ADDR_TAG_CMD);
    wire start_region  = write_access & (reg_addr == ADDR_REGION_CMD);
    wire simple_access = start_access & ~start_tag & ~start_region;
    wire simple_write  = simple_access & reg_write;

    wire info_hit = (reg_addr >= ADDR_TAG_INFO) & (reg_addr < ADDR_TAG_INFO + NUM_TAGS);
    wire park_hit = (reg_addr >= ADDR_PARK_LINE0) & (reg_addr <= ADDR_PARK_LINE3);

    assign info_tag = reg_addr[5:0];

    // ------------------------------------------------------------------------
    // Command fields
    // ------------------------------------------------------------------------

    reg [2:0] op;
    reg [5:0] tag;
    reg [8:0] first;
    reg [9:0] count;
    reg [8:0] last;
    reg       range_ok;

    wire [9:0]  new_count = reg_wdata[9:0];
    wire [8:0]  new_first = reg_wdata[20:12];
    wire [10:0] new_end   = {2'b00, new_first} + {1'b0, new_count};

    always @(posedge clk) begin
        if (start_tag || start_region) begin
            op       <= reg_wdata[31:29];
            tag      <= reg_wdata[27:22];
            first    <= new_first;
            count    <= new_count;
            last     <= new_first + new_count[8:0] - 9'd1;
            range_ok <= (new_count != 10'd0) & (new_end <= 11'd512);
        end
    end

    assign cmd_op       = op;
    assign cmd_tag      = tag;
    assign cmd_first    = first;
    assign cmd_count    = count;
    assign cmd_last     = last;
    assign cmd_range_ok = range_ok;

    // ------------------------------------------------------------------------
    // Command sequencing
    // ------------------------------------------------------------------------

    // One CHECK cycle lets the tag table's registered overlap result follow
    // the newly latched range before it is used.
    wire region_op_known = (op == 3'd1) | (op == 3'd2);

    reg [3:0] region_code;

    always @(*) begin
        if (!region_op_known) begin
            region_code = CODE_UNKNOWN;
        end else if (region_busy) begin
            region_code = CODE_REGION_BUSY;
        end else if (!range_ok) begin
            region_code = CODE_RANGE;
        end else if (range_overlap) begin
            region_code = CODE_TAG_OVERLAP;
        end else begin
            region_code = CODE_OK;
        end
    end

    wire deciding      = (state == STATE_DECIDE);
    wire region_accept = deciding & ~command_is_tag & (region_code == CODE_OK);
    wire command_end   = (deciding & ~command_is_tag) | ((state == STATE_TAG) & tag_done);

    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start_tag || start_region) begin
                        state <= STATE_CHECK;
                    end else if (start_access) begin
                        state <= STATE_FINISH;
                    end
                end

                STATE_CHECK: begin
                    state <= STATE_DECIDE;
                end

                STATE_DECIDE: begin
                    state <= command_is_tag ? STATE_TAG : STATE_FINISH;
                end

                STATE_TAG: begin
                    if (tag_done) begin
                        state <= STATE_FINISH;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start_tag || start_region) begin
            command_is_tag <= start_tag;
        end
    end

    assign tag_start       = deciding & command_is_tag;
    assign region_start    = region_accept;
    assign region_validate = (op == 3'd2);

    // ------------------------------------------------------------------------
    // Status registers
    // ------------------------------------------------------------------------

    reg [3:0]  cmd_status;
    reg        region_done_bit;
    reg        region_kind;
    reg        err_valid;
    reg [1:0]  err_code;
    reg [5:0]  err_tag;
    reg [8:0]  err_line;
    reg [1:0]  err_beat;
    reg [15:0] err_count;
    reg [NUM_TAGS-1:0] tag_done_bits;

    always @(posedge clk) begin
        if (reset) begin
            cmd_status <= 4'd0;
        end else if (deciding && !command_is_tag) begin
            cmd_status <= region_code;
        end else if (state == STATE_TAG && tag_done) begin
            cmd_status <= tag_code;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            region_done_bit <= 1'b0;
            region_kind     <= 1'b0;
        end else begin
            if (region_done) begin
                region_done_bit <= 1'b1;
            end else if (simple_write && reg_addr == ADDR_REGION_STATUS && reg_wdata[1]) begin
                region_done_bit <= 1'b0;
            end
            if (region_accept) begin
                region_kind <= region_validate;
            end
        end
    end

    // A clearing write and a new drop in the same cycle leave the new drop
    // logged and counted.
    wire err_clear   = simple_write & (reg_addr == ADDR_ERR_LOG) & reg_wdata[31];
    wire count_clear = simple_write & (reg_addr == ADDR_ERR_COUNT);

    always @(posedge clk) begin
        if (reset) begin
            err_valid <= 1'b0;
        end else if (drop && (!err_valid || err_clear)) begin
            err_valid <= 1'b1;
        end else if (err_clear) begin
            err_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset || (err_clear && !drop)) begin
            err_code <= 2'd0;
            err_tag  <= 6'd0;
            err_line <= 9'd0;
            err_beat <= 2'd0;
        end else if (drop && (!err_valid || err_clear)) begin
            err_code <= drop_code;
            err_tag  <= drop_tag;
            err_line <= drop_line;
            err_beat <= drop_beat;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            err_count <= 16'd0;
        end else if (count_clear) begin
            err_count <= {15'd0, drop};
        end else if (drop && err_count != 16'hffff) begin
            err_count <= err_count + 16'd1;
        end
    end

    // Tag done bits, set wins over a clearing write
    wire [63:0] done_clear_mask = {reg_wdata, reg_wdata};
    wire        done_clear_low  = simple_write & (reg_addr == ADDR_TAG_DONE0);
    wire        done_clear_high = simple_write & (reg_addr == ADDR_TAG_DONE1);

    always @(posedge clk) begin : done_bits
        integer t;

        if (reset) begin
            tag_done_bits <= {NUM_TAGS{1'b0}};
        end else begin
            for (t = 0; t < NUM_TAGS; t = t + 1) begin
                if (tag_close && tag_close_id == t[5:0]) begin
                    tag_done_bits[t] <= 1'b1;
                end else if (t < 32 && done_clear_low && done_clear_mask[t]) begin
                    tag_done_bits[t] <= 1'b0;
                end else if (t >= 32 && done_clear_high && done_clear_mask[t]) begin
                    tag_done_bits[t] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    wire [63:0] done_wide   = {{(64-NUM_TAGS){1'b0}}, tag_done_bits};
    wire [63:0] open_wide   = {{(64-NUM_TAGS){1'b0}}, tag_open};
    wire [63:0] fenced_wide = {{(64-NUM_TAGS){1'b0}}, tag_fenced};
    wire [8:0]  park_select = park_line[reg_addr[1:0]*9 +: 9];

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (reg_addr)
            ADDR_ID:            read_value = {16'h5350, 8'h01, TAG_COUNT};
            ADDR_CMD_STATUS:    read_value = {28'd0, cmd_status};
            ADDR_REGION_STATUS: read_value = {29'd0, region_kind, region_done_bit, region_busy};
            ADDR_ERR_LOG:       read_value = {err_valid, 1'b0, err_code, 2'b00, err_tag, 1'b0,
                                              err_line, 8'd0, err_beat};
            ADDR_ERR_COUNT:     read_value = {16'd0, err_count};
            ADDR_PARK_STATUS:   read_value = {28'd0, park_valid};
            ADDR_TAG_DONE0:     read_value = done_wide[31:0];
            ADDR_TAG_DONE1:     read_value = done_wide[63:32];
            ADDR_TAG_OPEN0:     read_value = open_wide[31:0];
            ADDR_TAG_OPEN1:     read_value = open_wide[63:32];
            ADDR_TAG_FENCE0:    read_value = fenced_wide[31:0];
            ADDR_TAG_FENCE1:    read_value = fenced_wide[63:32];
            default: begin
                if (park_hit) begin
                    read_value = {23'd0, park_select};
                end else if (info_hit) begin
                    read_value = info_data;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (simple_access && !reg_write) begin
            rdata_out <= read_value;
        end else if (start_access) begin
            rdata_out <= 32'd0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            done_out <= 1'b0;
        end else begin
            done_out <= simple_access | command_end;
        end
    end

    assign reg_done  = done_out;
    assign reg_rdata = rdata_out;

endmodule
