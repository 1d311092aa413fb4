--- a/rtl/xcm_registers.sv
+++ b/rtl/xcm_registers.sv
@@ -46,7 +46,7 @@
     localparam logic [11:0] ADDRESS_INJ_HEAP = 12'h070;
     localparam logic [11:0] ADDRESS_INJ_POS = 12'h074;
     localparam logic [11:0] ADDRESS_INJ_ARM = 12'h078;
-    localparam logic [31:0] BLOCK_ID = 32'h58434D01;
+    localparam logic [31:0] BLOCK_ID = 32'h58434D02;
 
     logic        write;
     logic        class_hit;
@@ -60,6 +60,8 @@
     logic [31:0] ctx_error_log;
     logic [31:0] heap_error_log;
     logic        ctx_error_seen;
+    logic        ctx_error_held;
+    logic        ctx_error_elsewhere;
     logic        uncorrectable_seen;
     logic        error_codeword;
     logic [1:0]  corrected_increment;
@@ -181,9 +183,17 @@
         end
     end
 
+    // The log holds an uncorrectable error until a clearing write. An error reported meanwhile on another exchange
+    // sets the overrun bit [30]; the held exchange's own repeats leave it alone. A clearing write at the same edge
+    // comes first, so the error reported with it is logged.
+    assign ctx_error_held = ctx_error_log[31] & ctx_error_log[10];
+    assign ctx_error_elsewhere = ctx_error_xid != ctx_error_log[8:0];
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             ctx_error_log <= '0;
+        end else if (ctx_error_seen & ctx_error_held & ~clear_errors) begin
+            ctx_error_log[30] <= ctx_error_log[30] | ctx_error_elsewhere;
         end else if (ctx_error_seen) begin
             ctx_error_log <= {1'b1, 20'd0, uncorrectable_seen, error_codeword, ctx_error_xid};
         end else if (clear_errors) begin
