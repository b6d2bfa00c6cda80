diff -ruN a/rtl/naknek_spm.v b/rtl/naknek_spm.v
--- a/rtl/naknek_spm.v	2026-12-26 08:01:15.246610343 +0000
+++ b/rtl/naknek_spm.v	2026-12-26 08:01:15.250083624 +0000
@@ -172,6 +172,7 @@
     wire [4*4-1:0]   port_return_bank;
     wire [4*64-1:0]  port_return_data;
     wire [3:0]       port_parked;
+    wire [3:0]       port_advanced;
     wire [16*4-1:0]  bank_grant;
 
     generate
@@ -211,7 +212,8 @@
                 .return_load     (port_return_load[g]),
                 .return_bank     (port_return_bank[g*4 +: 4]),
                 .return_data     (port_return_data[g*64 +: 64]),
-                .parked          (port_parked[g])
+                .parked          (port_parked[g]),
+                .advanced        (port_advanced[g])
             );
         end
     endgenerate
@@ -549,7 +551,8 @@
         .region_busy     (region_busy),
         .region_done     (region_done),
         .park_valid      (port_parked),
-        .park_line       (port_line)
+        .park_line       (port_line),
+        .park_advanced   (port_advanced)
     );
 
     wire        mb_req;
diff -ruN a/rtl/spm_core_port.v b/rtl/spm_core_port.v
--- a/rtl/spm_core_port.v	2026-12-26 08:01:15.246927817 +0000
+++ b/rtl/spm_core_port.v	2026-12-26 08:01:15.250575274 +0000
@@ -41,7 +41,8 @@
     input  [63:0] return_data,
 
     // Park status
-    output        parked
+    output        parked,
+    output        advanced
 );
 
     // Responses issued and not yet taken. Four keep a port at one request a
@@ -334,4 +335,7 @@
 
     assign parked = park_state;
 
+    // The access in the request register left it in the previous cycle
+    assign advanced = stage1_valid;
+
 endmodule
diff -ruN a/rtl/spm_regs.v b/rtl/spm_regs.v
--- a/rtl/spm_regs.v	2026-12-26 08:01:15.247179198 +0000
+++ b/rtl/spm_regs.v	2026-12-26 08:01:15.250856350 +0000
@@ -54,7 +54,8 @@
 
     // Parked accesses
     input  [3:0]          park_valid,
-    input  [4*9-1:0]      park_line
+    input  [4*9-1:0]      park_line,
+    input  [3:0]          park_advanced
 );
 
     // Word addresses
@@ -72,6 +73,7 @@
     localparam ADDR_TAG_OPEN1     = 10'd11;
     localparam ADDR_TAG_FENCE0    = 10'd12;
     localparam ADDR_TAG_FENCE1    = 10'd13;
+    localparam ADDR_PARK_COUNT    = 10'd14;
     localparam ADDR_PARK_LINE0    = 10'd16;
     localparam ADDR_PARK_LINE3    = 10'd19;
     localparam ADDR_TAG_INFO      = 10'd64;
@@ -320,6 +322,45 @@
     end
 
     // ------------------------------------------------------------------------
+    // Park count
+    // ------------------------------------------------------------------------
+
+    // Each port marks its access once counted and drops the mark when the
+    // access leaves the request register, so a replay that parks again is
+    // not counted twice. Both flags are registers in the port, which keeps
+    // the count off the arbitration path.
+    reg [3:0]  park_counted;
+    reg [15:0] park_count;
+
+    wire [3:0] park_new = park_valid & ~park_counted;
+    wire [2:0] park_add = {2'b00, park_new[0]} + {2'b00, park_new[1]}
+                        + {2'b00, park_new[2]} + {2'b00, park_new[3]};
+
+    always @(posedge clk) begin
+        if (reset) begin
+            park_counted <= 4'd0;
+        end else begin
+            park_counted <= (park_counted | park_valid) & ~park_advanced;
+        end
+    end
+
+    // A write loads the count, and the parks of its cycle are added to the
+    // written value.
+    wire        park_count_write = simple_write & (reg_addr == ADDR_PARK_COUNT);
+    wire [15:0] park_count_base  = park_count_write ? reg_wdata[15:0] : park_count;
+    wire [16:0] park_count_sum   = {1'b0, park_count_base} + {14'd0, park_add};
+
+    always @(posedge clk) begin
+        if (reset) begin
+            park_count <= 16'd0;
+        end else if (park_count_sum[16]) begin
+            park_count <= 16'hffff;
+        end else begin
+            park_count <= park_count_sum[15:0];
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Read data
     // ------------------------------------------------------------------------
 
@@ -333,7 +374,7 @@
     always @(*) begin
         read_value = 32'd0;
         case (reg_addr)
-            ADDR_ID:            read_value = {16'h5350, 8'h01, TAG_COUNT};
+            ADDR_ID:            read_value = {16'h5350, 8'h02, TAG_COUNT};
             ADDR_CMD_STATUS:    read_value = {28'd0, cmd_status};
             ADDR_REGION_STATUS: read_value = {29'd0, region_kind, region_done_bit, region_busy};
             ADDR_ERR_LOG:       read_value = {err_valid, 1'b0, err_code, 2'b00, err_tag, 1'b0,
@@ -346,6 +387,7 @@
             ADDR_TAG_OPEN1:     read_value = open_wide[63:32];
             ADDR_TAG_FENCE0:    read_value = fenced_wide[31:0];
             ADDR_TAG_FENCE1:    read_value = fenced_wide[63:32];
+            ADDR_PARK_COUNT:    read_value = {16'd0, park_count};
             default: begin
                 if (park_hit) begin
                     read_value = {23'd0, park_select};
