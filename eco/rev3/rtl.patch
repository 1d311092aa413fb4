diff -ru a/rtl/xcm.sv b/rtl/xcm.sv
--- a/rtl/xcm.sv	2026-12-27 07:08:06.035871803 +0000
+++ b/rtl/xcm.sv	2026-12-27 07:08:06.041784551 +0000
@@ -107,6 +107,7 @@
     logic              heap_error_parity;
     logic              heap_error_mismatch;
     logic [12:0]       heap_error_info;
+    logic              heap_error_lost;
 
     // resets
     xcm_reset_sync u_reset_core (
@@ -295,6 +296,7 @@
         .heap_error_parity    (heap_error_parity),
         .heap_error_mismatch  (heap_error_mismatch),
         .heap_error_info      (heap_error_info),
+        .heap_error_lost      (heap_error_lost),
         .evt_valid            (evt_valid),
         .evt_ready            (evt_ready),
         .evt_data             (evt_data),
@@ -353,7 +355,8 @@
         .heap_error_valid        (heap_error_valid),
         .heap_error_parity       (heap_error_parity),
         .heap_error_mismatch     (heap_error_mismatch),
-        .heap_error_info         (heap_error_info)
+        .heap_error_info         (heap_error_info),
+        .heap_error_lost         (heap_error_lost)
     );
 
     // chains are stitched after placement
diff -ru a/rtl/xcm_registers.sv b/rtl/xcm_registers.sv
--- a/rtl/xcm_registers.sv	2026-12-27 07:08:06.036595539 +0000
+++ b/rtl/xcm_registers.sv	2026-12-27 07:08:06.042072000 +0000
@@ -31,7 +31,8 @@
     input  logic            heap_error_valid,
     input  logic            heap_error_parity,
     input  logic            heap_error_mismatch,
-    input  logic [12:0]     heap_error_info
+    input  logic [12:0]     heap_error_info,
+    input  logic            heap_error_lost
 );
 
     localparam logic [11:0] ADDRESS_ID = 12'h000;
@@ -46,7 +47,7 @@
     localparam logic [11:0] ADDRESS_INJ_HEAP = 12'h070;
     localparam logic [11:0] ADDRESS_INJ_POS = 12'h074;
     localparam logic [11:0] ADDRESS_INJ_ARM = 12'h078;
-    localparam logic [31:0] BLOCK_ID = 32'h58434D02;
+    localparam logic [31:0] BLOCK_ID = 32'h58434D03;
 
     logic        write;
     logic        class_hit;
@@ -62,6 +63,8 @@
     logic        ctx_error_seen;
     logic        ctx_error_held;
     logic        ctx_error_elsewhere;
+    logic        heap_error_held;
+    logic        heap_error_elsewhere;
     logic        uncorrectable_seen;
     logic        error_codeword;
     logic [1:0]  corrected_increment;
@@ -201,13 +204,33 @@
         end
     end
 
+    // The heap log holds its first error in the same way. A report whose [10:0] differ from the held error's sets
+    // [30], and so does a sift step that found both children upset, since the odd child's report is lost; a repeat
+    // of the held error leaves it. A clearing write at the same edge comes first.
+    assign heap_error_held = heap_error_log[31];
+    assign heap_error_elsewhere = heap_error_info[10:0] != heap_error_log[10:0];
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            heap_error_log <= '0;
+            heap_error_log[31:30] <= '0;
+            heap_error_log[12:0] <= '0;
+        end else if (heap_error_valid & heap_error_held & ~clear_errors) begin
+            heap_error_log[30] <= heap_error_log[30] | heap_error_elsewhere | heap_error_lost;
         end else if (heap_error_valid) begin
-            heap_error_log <= {1'b1, 18'd0, heap_error_info};
+            heap_error_log[31:30] <= {1'b1, heap_error_lost};
+            heap_error_log[12:0] <= heap_error_info;
         end else if (clear_errors) begin
-            heap_error_log <= '0;
+            heap_error_log[31:30] <= '0;
+            heap_error_log[12:0] <= '0;
+        end
+    end
+
+    // The unused bits keep revision 2's enable, so that the change leaves their registers as they are.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            heap_error_log[29:13] <= '0;
+        end else if (heap_error_valid | clear_errors) begin
+            heap_error_log[29:13] <= '0;
         end
     end
 
diff -ru a/rtl/xcm_timer_heap.sv b/rtl/xcm_timer_heap.sv
--- a/rtl/xcm_timer_heap.sv	2026-12-27 07:08:06.036928059 +0000
+++ b/rtl/xcm_timer_heap.sv	2026-12-27 07:08:09.853348200 +0000
@@ -30,6 +30,7 @@
     output logic             heap_error_parity,
     output logic             heap_error_mismatch,
     output logic [12:0]      heap_error_info,
+    output logic             heap_error_lost,
     output logic [10:0]      armed_count,
     output logic             init_done
 );
@@ -121,6 +122,7 @@
     logic        log_parity;
     logic        log_mismatch;
     logic [12:0] log_info;
+    logic        log_lost;
 
     // read issue
     logic        issue;
@@ -490,6 +492,7 @@
         log_parity = 1'b0;
         log_mismatch = 1'b0;
         log_info = '0;
+        log_lost = 1'b0;
 
         if (!loading) begin
             case (state)
@@ -750,6 +753,8 @@
                         log_valid = 1'b1;
                         log_parity = 1'b1;
                         log_info = {3'b000, even_parity_error ? {hole[8:0], 1'b0} - 10'd1 : {hole[8:0], 1'b0}};
+                        // both children upset
+                        log_lost = even_parity_error & odd_present & odd_parity_error;
                     end
                     // an upset child is handled as an upset parent is
                     if (child_upset) begin
@@ -897,6 +902,7 @@
             heap_error_parity <= 1'b0;
             heap_error_mismatch <= 1'b0;
             heap_error_info <= '0;
+            heap_error_lost <= 1'b0;
         end else begin
             state <= state_next;
             loading <= loading_next;
@@ -939,6 +945,7 @@
             heap_error_parity <= log_parity;
             heap_error_mismatch <= log_mismatch;
             heap_error_info <= log_info;
+            heap_error_lost <= log_lost;
         end
     end
 
Only in b/rtl: xcm_timer_heap.sv.orig
