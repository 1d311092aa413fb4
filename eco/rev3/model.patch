--- a/tb/xcm_model.sv
+++ b/tb/xcm_model.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] REG_INJ_HEAP = 12'h070;
   localparam logic [11:0] REG_INJ_POS = 12'h074;
   localparam logic [11:0] REG_INJ_ARM = 12'h078;
-  localparam logic [31:0] ID_VALUE = 32'h58434D02;
+  localparam logic [31:0] ID_VALUE = 32'h58434D03;
 
   localparam longint TIMEBASE_SPAN = 64'd1 << 20;
   localparam longint HALF_SPAN = 64'd1 << 19;
@@ -1516,6 +1516,27 @@
       return 1'b1;
     endfunction
 
+    // A heap error reported at an edge without a clearing write. The first error is held, and a report with other
+    // [10:0], or a step with both children upset, sets the overrun bit. Where the bits to compare are not all known,
+    // the overrun bit is left unchecked.
+    function void heap_report(logic [31:0] entry, logic [31:0] care, bit both_children);
+      logic [10:0] known;
+      logic [10:0] differ;
+      if (!heap_log_value[31]) begin
+        heap_log_value = {1'b1, both_children, 17'd0, entry[12:0]};
+        heap_log_care = {19'h7FFFF, care[12:0]};
+        return;
+      end
+      known = heap_log_care[10:0] & care[10:0];
+      differ = (heap_log_value[10:0] ^ entry[10:0]) & known;
+      if (both_children || differ != 0) begin
+        heap_log_value[30] = 1'b1;
+        heap_log_care[30] = 1'b1;
+      end else if (known != 11'h7FF && !(heap_log_care[30] && heap_log_value[30])) begin
+        heap_log_care[30] = 1'b0;
+      end
+    endfunction
+
     function bit counts_match(logic [31:0] value);
       return int'(value[7:0]) >= corrected_low && int'(value[7:0]) <= corrected_high &&
              int'(value[15:8]) >= uncorrectable_low && int'(value[15:8]) <= uncorrectable_high &&
