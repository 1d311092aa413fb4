--- a/tb/xcm_tb.sv
+++ b/tb/xcm_tb.sv
@@ -2010,13 +2010,14 @@
   localparam int RACE_LEAD = 9;
   bit race_access_done;
 
-  task automatic race_access(bit write, logic [11:0] address, int offset, int source, logic [191:0] request);
+  task automatic race_access(bit write, logic [11:0] address, int offset, int source, logic [191:0] request,
+                             int lead = RACE_LEAD);
     realtime phase;
     realtime aligned;
     bit started;
     do begin
       @(negedge apb_pclk);
-      phase = $realtime - clk_rise_time + (RACE_LEAD + 1) * apb_period;
+      phase = $realtime - clk_rise_time + (lead + 1) * apb_period;
       phase = phase - clk_period * $floor(phase / clk_period);
     end while (phase < 0.3 * clk_period || phase >= 0.5 * clk_period);
     aligned = $realtime;
@@ -2026,7 +2027,7 @@
       if (k == offset) begin
         send_request(source, request);
       end
-      if (!started && $realtime > aligned + RACE_LEAD * apb_period) begin
+      if (!started && $realtime > aligned + lead * apb_period) begin
         fork
           begin
             apb_access(write, address, 32'd0);
@@ -2599,10 +2600,10 @@
     return -1;
   endfunction
 
-  task automatic expect_heap_log(logic [31:0] value, logic [31:0] care);
-    model.heap_log_value = value;
-    model.heap_log_care = care;
-    reg_expect(REG_HEAP_ERR_LOG, value, care);
+  // a heap error reported, then the log as the model holds it
+  task automatic expect_heap_report(logic [31:0] entry, logic [31:0] care);
+    model.heap_report(entry, care, 1'b0);
+    reg_expect(REG_HEAP_ERR_LOG, model.heap_log_value, model.heap_log_care);
   endtask
 
   task automatic test_heap();
@@ -2660,7 +2661,7 @@
     close_range(33, 34);
     settle_heap(0);
     model.heap_parity_count++;
-    expect_heap_log(32'h8000_1400 | 32'd33, 32'h8000_1FFF);
+    expect_heap_report(32'h8000_1400 | 32'd33, 32'h8000_1FFF);
     reg_read(REG_ERR_COUNT, value);
     events_before = event_log.size();
     open_exchange(33, 1'b0, 1'b0, 1'b0, 1'b1, 5, 1'b0, 0);
@@ -2686,7 +2687,7 @@
     close_range(33, 34);
     wait_cycles(300);
     model.heap_parity_count++;
-    expect_heap_log(32'h8000_1400 | 32'd33, 32'h8000_1FFF);
+    expect_heap_report(32'h8000_1400 | 32'd33, 32'h8000_1FFF);
     reg_read(REG_ERR_COUNT, value);
     open_exchange(33, 1'b0, 1'b0, 1'b0, 1'b1, 0, 1'b0, 0);
     wait_idle();
@@ -2715,10 +2716,10 @@
       wait_cycles(100);
       if (k == 0) begin
         model.heap_parity_count++;
-        expect_heap_log(32'h8000_0400 | 32'd76, '1);
+        expect_heap_report(32'h8000_0400 | 32'd76, '1);
       end else begin
         model.heap_mismatch_count++;
-        expect_heap_log(32'h8000_0A00, '1);
+        expect_heap_report(32'h8000_0A00, '1);
       end
       reg_read(REG_ERR_COUNT, value);
       expect_armed(6);
@@ -2748,7 +2749,7 @@
     close_range(51, 52);
     wait_cycles(300);
     model.heap_mismatch_count++;
-    expect_heap_log(32'h8000_1800, 32'h8000_1800);
+    expect_heap_report(32'h8000_1800, 32'h8000_1800);
     reg_read(REG_ERR_COUNT, value);
     expect_armed(24);
     wait_cycles(3200);
@@ -2773,7 +2774,7 @@
     wait_event_count(events_before + 1, 3000);
     wait_cycles(200);
     model.heap_parity_count++;
-    expect_heap_log(32'h8000_0000 | 32'd127, 32'h8000_1FFF);
+    expect_heap_report(32'h8000_0000 | 32'd127, 32'h8000_1FFF);
     reg_read(REG_ERR_COUNT, value);
     model.remove_timer(2 * 163);
     expect_armed(126);
@@ -2784,7 +2785,7 @@
     wait_cycles(300);
     settle_heap(126);
     model.heap_mismatch_count++;
-    expect_heap_log(32'h8000_0800 | 32'd127, 32'h8000_1FFF);
+    expect_heap_report(32'h8000_0800 | 32'd127, 32'h8000_1FFF);
     reg_read(REG_ERR_COUNT, value);
     open_exchange(163, 1'b0, 1'b0, 1'b0, 1'b1, 3, 1'b0, 0);
     wait_idle();
@@ -2806,7 +2807,7 @@
       model.heap_mismatch_count++;
     end
     reg_read(REG_ERR_COUNT, value);
-    expect_heap_log(32'h8000_0000 | 32'd127, 32'h8000_17FF);
+    expect_heap_report(32'h8000_0000 | 32'd127, 32'h8000_17FF);
 
     // back-to-back closes and opens while the heap searches for a timer behind an upset position
     reg_write(REG_INJ_POS, 32'h0008_0000);
@@ -2836,7 +2837,7 @@
     wait_cycles(900);
     expect_armed(model.armed_total);
     model.heap_parity_count++;
-    expect_heap_log(32'h8000_1400 | 32'd166, 32'h8000_1FFF);
+    expect_heap_report(32'h8000_1400 | 32'd166, 32'h8000_1FFF);
     reg_read(REG_ERR_COUNT, value);
 
     // a close or rearm racing its own due timer, with the event link ready and held
@@ -3003,6 +3004,560 @@
     calibrate_read();
   endtask
 
+  // heap error log
+  localparam logic [31:0] HEAP_OVERRUN = 32'h4000_0000;
+  localparam int HEAP_BASE = 200;
+
+  // a rebuild of 255 entries takes at most 1,130 cycles
+  localparam int HEAP_QUIET = 1200;
+
+  localparam int HEAP_RESTART = 0;
+  localparam int HEAP_UPSET_POSITION = 1;
+  localparam int HEAP_CLOSE = 2;
+  localparam int HEAP_NOT_FOUND = 3;
+  localparam int HEAP_CLEAR = 4;
+  localparam int HEAP_READ = 5;
+  localparam int HEAP_BUILD = 6;
+  localparam int HEAP_REARM = 7;
+  localparam int HEAP_REPORT = 8;
+  localparam int HEAP_CHECK = 9;
+  localparam int HEAP_CLOSE_RANGE = 10;
+  localparam int HEAP_CLEAR_RACE = 11;
+  localparam int HEAP_READ_RACE = 12;
+  localparam int HEAP_SWEEP_END = 13;
+  localparam int HEAP_RESETS = 14;
+  localparam int HEAP_OPEN = 15;
+  localparam int HEAP_UPSET_REARM = 16;
+  localparam int HEAP_REARM_BOTH = 17;
+  localparam int HEAP_LOSE = 18;
+
+  typedef struct {
+    int action;
+    int x;
+    int count;
+    int offset;
+    int lead;
+    bit timer;
+    bit both_children;
+    bit upset_even;
+    bit upset_odd;
+    logic [31:0] entry;
+  } heap_step_t;
+
+  heap_step_t heap_steps [$];
+
+  // a position parity error on x, found by the search
+  function automatic logic [31:0] position_entry(int x);
+    return 32'h8000_1400 | 32'(x);
+  endfunction
+
+  // a parity error in the heap word at slot
+  function automatic logic [31:0] slot_entry(int slot);
+    return 32'h8000_0000 | 32'(slot);
+  endfunction
+
+  // a delete whose position names slot and whose timer is not found
+  function automatic logic [31:0] mismatch_entry(int slot);
+    return 32'h8000_0800 | 32'(slot);
+  endfunction
+
+  function automatic void heap_step(int action, int x = 0, bit timer = 1'b0);
+    heap_step_t s;
+    s = '{default: 0};
+    s.action = action;
+    s.x = x;
+    s.timer = timer;
+    heap_steps.push_back(s);
+  endfunction
+
+  function automatic void heap_entry_step(int action, int x, logic [31:0] entry);
+    heap_step_t s;
+    s = '{default: 0};
+    s.action = action;
+    s.x = x;
+    s.entry = entry;
+    heap_steps.push_back(s);
+  endfunction
+
+  function automatic void heap_report_step(logic [31:0] entry);
+    heap_entry_step(HEAP_REPORT, 0, entry);
+    heap_step(HEAP_CHECK);
+  endfunction
+
+  // x opened with one timer, its position upset, then closed, so that the search finds it
+  function automatic void position_error(int x, bit timer);
+    heap_step(HEAP_UPSET_POSITION, x, timer);
+    heap_step(HEAP_CLOSE, x);
+    heap_report_step(position_entry(x));
+  endfunction
+
+  // Exchanges from HEAP_BASE + first on, both timers at the largest class and opened in order, so that node n holds
+  // the n-th timer and every left child is earlier than its sibling. The mask upsets the parity of node 128 (the
+  // second timer of the 64th exchange) or node 129 (the first of the 65th). The last exchange may arm timer 0 alone.
+  function automatic void build_step(int exchanges, bit single_last, bit upset_even, bit upset_odd, int first = 0);
+    heap_step_t s;
+    s = '{default: 0};
+    s.action = HEAP_BUILD;
+    s.x = first;
+    s.count = exchanges;
+    s.timer = single_last;
+    s.upset_even = upset_even;
+    s.upset_odd = upset_odd;
+    heap_steps.push_back(s);
+  endfunction
+
+  // an upset timer, lost when its word is first used
+  function automatic void lost_timer(int x, bit timer);
+    heap_step(HEAP_LOSE, x, timer);
+  endfunction
+
+  // A clearing write or a log read against a report from command x (close, or rearm of timer 0).
+  function automatic void race_step(int action, int offset, int lead, int x, logic [31:0] entry, bit both_children);
+    heap_step_t s;
+    s = '{default: 0};
+    s.action = action;
+    s.offset = offset;
+    s.lead = lead;
+    s.x = x;
+    s.entry = entry;
+    s.both_children = both_children;
+    heap_steps.push_back(s);
+  endfunction
+
+  function automatic void plan_heap_log();
+
+    // position errors: held, repeated with other [12:11], and overrun
+    heap_step(HEAP_CHECK);
+    position_error(10, 1'b0);
+    heap_step(HEAP_NOT_FOUND, 10);
+    heap_report_step(32'h8000_0400 | 32'd10);
+    position_error(10, 1'b1);
+    position_error(11, 1'b0);
+    position_error(10, 1'b0);
+    position_error(12, 1'b1);
+
+    // clear alone, then a report between a read and the clearing write is cleared unseen
+    heap_step(HEAP_CLEAR);
+    heap_step(HEAP_CHECK);
+    position_error(13, 1'b0);
+    heap_step(HEAP_READ);
+    heap_step(HEAP_UPSET_POSITION, 14, 1'b0);
+    heap_step(HEAP_CLOSE, 14);
+    heap_entry_step(HEAP_REPORT, 0, position_entry(14));
+    heap_step(HEAP_CLEAR);
+    heap_step(HEAP_CHECK);
+
+    // Slot 127 held and repeated. An upset word is removed when it is first used, so each repeat is a new upset of
+    // node 128, which the last entry fills with the mask when a rearm leaves its hole there.
+
+    // first report, from the insert into node 256
+    build_step(127, 1'b0, 1'b1, 1'b0);
+    heap_step(HEAP_OPEN, HEAP_BASE + 127, 1'b1);
+    lost_timer(HEAP_BASE + 63, 1'b1);
+    heap_report_step(slot_entry(127));
+
+    // repeat from the slot check of the upset timer's own delete
+    heap_step(HEAP_UPSET_REARM, HEAP_BASE + 127, 1'b1);
+    heap_step(HEAP_CLOSE, HEAP_BASE + 127);
+    heap_report_step(slot_entry(127));
+
+    // repeat from the insert into node 256
+    heap_step(HEAP_UPSET_REARM, HEAP_BASE + 126, 1'b1);
+    build_step(1, 1'b0, 1'b0, 1'b0, 128);
+    heap_step(HEAP_OPEN, HEAP_BASE + 129, 1'b0);
+    lost_timer(HEAP_BASE + 126, 1'b0);
+    heap_report_step(slot_entry(127));
+
+    // repeat as a mismatch, since the lost timer's position still names slot 127
+    heap_step(HEAP_CLOSE, HEAP_BASE + 126);
+    heap_report_step(mismatch_entry(127));
+
+    // both children upset, the even one repeating the held error
+    heap_step(HEAP_UPSET_REARM, HEAP_BASE + 129, 1'b0);
+    heap_step(HEAP_UPSET_REARM, HEAP_BASE + 64, 1'b0);
+    heap_entry_step(HEAP_REARM_BOTH, HEAP_BASE, slot_entry(127));
+    lost_timer(HEAP_BASE + 128, 1'b0);
+    lost_timer(HEAP_BASE + 129, 1'b0);
+    heap_step(HEAP_CHECK);
+    heap_step(HEAP_CLEAR);
+    heap_step(HEAP_CHECK);
+
+    // both children into an empty log
+    heap_step(HEAP_RESTART);
+    build_step(100, 1'b0, 1'b1, 1'b1);
+    heap_entry_step(HEAP_REARM_BOTH, HEAP_BASE, slot_entry(127));
+    lost_timer(HEAP_BASE + 63, 1'b1);
+    lost_timer(HEAP_BASE + 64, 1'b0);
+    heap_step(HEAP_CHECK);
+
+    // both children, and the odd child alone, while a position error is held
+    for (int odd_only = 0; odd_only < 2; odd_only++) begin
+      heap_step(HEAP_RESTART);
+      position_error(20, 1'b0);
+      build_step(100, 1'b0, !odd_only, 1'b1);
+      if (odd_only) begin
+        heap_step(HEAP_REARM, HEAP_BASE);
+        heap_entry_step(HEAP_REPORT, 0, slot_entry(128));
+      end else begin
+        heap_entry_step(HEAP_REARM_BOTH, HEAP_BASE, slot_entry(127));
+        lost_timer(HEAP_BASE + 63, 1'b1);
+      end
+      lost_timer(HEAP_BASE + 64, 1'b0);
+      heap_step(HEAP_CHECK);
+    end
+
+    // The even child alone into an empty log. Once the heap has shrunk below slot 127, the close of the lost timer's
+    // exchange reports a mismatch there, which repeats the held error, and a position error follows.
+    heap_step(HEAP_RESTART);
+    build_step(100, 1'b0, 1'b1, 1'b0);
+    heap_step(HEAP_REARM, HEAP_BASE);
+    lost_timer(HEAP_BASE + 63, 1'b1);
+    heap_report_step(slot_entry(127));
+    heap_step(HEAP_CLOSE_RANGE, 100);
+    heap_report_step(mismatch_entry(127));
+    position_error(21, 1'b1);
+
+    // a clearing write against a position error, with another held
+    heap_step(HEAP_RESTART);
+    for (int offset = 0; offset < 20; offset++) begin
+      heap_step(HEAP_CLEAR);
+      position_error(22, 1'b0);
+      heap_step(HEAP_UPSET_POSITION, 23, 1'b0);
+      race_step(HEAP_CLEAR_RACE, offset, RACE_LEAD, 23, position_entry(23), 1'b0);
+      heap_step(HEAP_CHECK);
+    end
+    heap_step(HEAP_SWEEP_END, 0);
+
+    // a read of the log against the same report, from an empty log
+    for (int offset = 0; offset < 20; offset++) begin
+      heap_step(HEAP_CLEAR);
+      heap_step(HEAP_UPSET_POSITION, 23, 1'b0);
+      race_step(HEAP_READ_RACE, offset, RACE_LEAD, 23, position_entry(23), 1'b0);
+      heap_step(HEAP_CHECK);
+    end
+    heap_step(HEAP_SWEEP_END, 1);
+
+    // a clearing write against a step with both children upset, with a position error held
+    for (int offset = 0; offset < 20; offset++) begin
+      heap_step(HEAP_RESTART);
+      position_error(22, 1'b0);
+      build_step(70, 1'b0, 1'b1, 1'b1);
+      race_step(HEAP_CLEAR_RACE, offset, RACE_LEAD + 12, HEAP_BASE, slot_entry(127), 1'b1);
+      lost_timer(HEAP_BASE + 63, 1'b1);
+      lost_timer(HEAP_BASE + 64, 1'b0);
+      heap_step(HEAP_CHECK);
+    end
+    heap_step(HEAP_SWEEP_END, 2);
+
+    // each reset alone in mid-traffic while the log holds
+    heap_step(HEAP_RESTART);
+    position_error(24, 1'b0);
+    position_error(25, 1'b0);
+    heap_step(HEAP_RESETS);
+    heap_step(HEAP_CHECK);
+  endfunction
+
+  task automatic run_heap_steps();
+    int clear_edge;
+    clear_edge = -1;
+    race_early = -1;
+    race_late = -1;
+    for (int i = 0; i < heap_steps.size(); i++) begin
+      heap_step_t s;
+      logic [31:0] value;
+      s = heap_steps[i];
+      case (s.action)
+        HEAP_RESTART: begin
+          core_reset(16, 1'b0);
+          recount_inflight();
+          wait_ready();
+          calibrate_read();
+          reg_write(REG_CLASS0 + 12'h4, 32'd400);
+          reg_write(REG_CLASS0 + 12'h1C, 32'(CLASS_MAX));
+        end
+
+        // the named timer alone at the largest class
+        HEAP_UPSET_POSITION: begin
+          reg_write(REG_INJ_POS, s.timer ? 32'h0008_0000 : 32'h0000_0008);
+          reg_write(REG_INJ_ARM, 32'd4);
+          open_exchange(s.x, 1'b0, 1'b0, 1'b0, !s.timer, 7, s.timer, 7);
+          wait_idle();
+          inject_arm_value[2] = 1'b0;
+          settle_heap(model.armed_total);
+          reg_read(REG_INJ_ARM, value);
+        end
+        HEAP_CLOSE: begin
+          send_command(plain_command(OP_CLOSE, s.x, 1'b0));
+          wait_idle();
+          settle_heap(model.armed_total);
+        end
+
+        // The expiry's unarm write takes the mask, so the close searches, finds nothing and reports x with bit 12
+        // clear.
+        HEAP_NOT_FOUND: begin
+          int events_before;
+          open_exchange(s.x, 1'b0, 1'b0, 1'b0, 1'b1, 1, 1'b0, 0);
+          wait_idle();
+          settle_heap(model.armed_total);
+          events_before = event_log.size();
+          reg_write(REG_INJ_POS, 32'h0000_0001);
+          reg_write(REG_INJ_ARM, 32'd4);
+          wait_event_count(events_before + 1, 1000);
+          wait_cycles(10);
+          inject_arm_value[2] = 1'b0;
+          send_command(plain_command(OP_CLOSE, s.x, 1'b0));
+          wait_idle();
+        end
+        HEAP_CLEAR: reg_write(REG_ERR_COUNT, 32'(rng.bits32()));
+        HEAP_READ: reg_read(REG_HEAP_ERR_LOG, value);
+        HEAP_BUILD: begin
+          for (int k = s.x; k < s.x + s.count; k++) begin
+            bit upset;
+            upset = (k == 63 && s.upset_even) || (k == 64 && s.upset_odd);
+            if (upset) begin
+              wait_idle();
+              settle_heap(2 * k);
+              reg_write(REG_INJ_HEAP, 32'h8000_0000);
+              reg_write(REG_INJ_ARM, 32'd2);
+            end
+            open_exchange(HEAP_BASE + k, 1'(k % 2), 1'b0, 1'b0, 1'b1, 7, !(s.timer && k == s.x + s.count - 1), 7);
+            if (upset) begin
+              wait_idle();
+              settle_heap(2 * k + 2);
+              inject_arm_value[1] = 1'b0;
+              reg_read(REG_INJ_ARM, value);
+            end
+          end
+          wait_idle(40000);
+          settle_heap(model.armed_total);
+        end
+
+        // an exchange whose inserts may meet an upset parent, so the count is left to the check after the report
+        HEAP_OPEN: begin
+          open_exchange(s.x, 1'b0, 1'b0, 1'b0, 1'b1, 7, s.timer, 7);
+          wait_idle();
+        end
+
+        // A rearm of the root deletes it, and the last entry sifts down the left path to node 64, whose children
+        // are nodes 128 and 129.
+        HEAP_REARM: begin
+          send_command(plain_command(OP_REARM, s.x, 1'b0));
+          wait_idle();
+        end
+
+        // The last entry fills the hole that the rearm leaves at a leaf, which is the first write to the SRAM levels,
+        // so that word takes the mask. A rebuild can still run after the armed count settles, and its writes would
+        // take the mask, so it is waited out first.
+        HEAP_UPSET_REARM: begin
+          wait_idle();
+          settle_heap(model.armed_total);
+          wait_cycles(HEAP_QUIET);
+          reg_write(REG_INJ_HEAP, 32'h8000_0000);
+          reg_write(REG_INJ_ARM, 32'd2);
+          send_command(plain_command(OP_REARM, s.x, s.timer));
+          wait_idle();
+          settle_heap(model.armed_total);
+          inject_arm_value[1] = 1'b0;
+          reg_read(REG_INJ_ARM, value);
+        end
+
+        // A rearm of the root whose sift meets both children of node 64 upset. The odd child is reported later in
+        // the same operation, by the rebuild, and would set [30] on its own, so the log is read between the two
+        // reports, with reads of the counts on either side. The rebuild reaches node 64 only after every node with
+        // children above it, and 100 exchanges leave room for the three reads.
+        HEAP_REARM_BOTH: begin
+          int parity_before;
+          longint limit;
+          parity_before = model.heap_parity_count;
+          limit = edge_now + 2000;
+          send_command(plain_command(OP_REARM, s.x, 1'b0));
+          do begin
+            apb_access(1'b0, REG_ERR_COUNT, 32'd0);
+          end while (int'(apb_last_data[23:16]) == parity_before && edge_now < limit);
+          model.heap_parity_count++;
+          model.heap_report(s.entry, '1, 1'b1);
+          if (!model.counts_match(apb_last_data)) begin
+            bench_error($sformatf("both children: ERR_COUNT reads %08h, expected parity %0d after the even child",
+                                  apb_last_data, model.heap_parity_count));
+          end
+          reg_read(REG_HEAP_ERR_LOG, value);
+          apb_access(1'b0, REG_ERR_COUNT, 32'd0);
+          if (!model.counts_match(apb_last_data)) begin
+            bench_error($sformatf("both children: ERR_COUNT reads %08h after the log read, expected parity %0d, so the read did not fall between the two reports",
+                                  apb_last_data, model.heap_parity_count));
+          end
+
+          // the odd child is met when the rebuild reaches node 64
+          limit = edge_now + 5000;
+          while (int'(apb_last_data[23:16]) == parity_before + 1 && edge_now < limit) begin
+            apb_access(1'b0, REG_ERR_COUNT, 32'd0);
+          end
+          model.heap_parity_count++;
+          model.heap_report(s.entry + 32'd1, '1, 1'b0);
+          if (!model.counts_match(apb_last_data)) begin
+            bench_error($sformatf("both children: ERR_COUNT reads %08h, expected parity %0d after the odd child",
+                                  apb_last_data, model.heap_parity_count));
+          end
+          wait_idle();
+        end
+        HEAP_LOSE: model.remove_timer(2 * s.x + int'(s.timer));
+        HEAP_REPORT: begin
+          if (s.entry[11]) begin
+            model.heap_mismatch_count++;
+          end else begin
+            model.heap_parity_count++;
+          end
+          model.heap_report(s.entry, '1, 1'b0);
+        end
+        HEAP_CHECK: begin
+          settle_heap(model.armed_total);
+          wait_cycles(200);
+          reg_read(REG_HEAP_ERR_LOG, value);
+          reg_read(REG_ERR_COUNT, value);
+        end
+        HEAP_CLOSE_RANGE: begin
+          for (int x = HEAP_BASE; x < HEAP_BASE + s.x; x++) begin
+            send_command(plain_command(OP_CLOSE, x, 1'b0));
+          end
+          wait_idle(40000);
+          settle_heap(0);
+        end
+
+        // Either the report comes first and the clear removes it, or the clear comes first and the report is counted
+        // alone and logged, with the overrun bit for a step with both children. The odd child of such a step is
+        // reported later, in either order.
+        HEAP_CLEAR_RACE: begin
+          logic [31:0] count_value;
+          logic [31:0] odd_entry;
+          logic [31:0] early_count;
+          logic [31:0] early_log;
+          logic [31:0] late_count;
+          logic [31:0] late_log;
+          race_access(1'b1, REG_ERR_COUNT, s.offset, 4,
+                      {64'd0, plain_command((s.x == HEAP_BASE) ? OP_REARM : OP_CLOSE, s.x, 1'b0)}, s.lead);
+          wait_cycles(200);
+          apb_access(1'b0, REG_ERR_COUNT, 32'd0);
+          count_value = apb_last_data;
+          apb_access(1'b0, REG_HEAP_ERR_LOG, 32'd0);
+          value = apb_last_data;
+          model.clear_counts();
+          odd_entry = s.entry + 32'd1;
+          early_count = s.both_children ? 32'h0001_0000 : 32'd0;
+          early_log = s.both_children ? odd_entry : 32'd0;
+          late_count = s.both_children ? 32'h0002_0000 : 32'h0001_0000;
+          late_log = s.entry | (s.both_children ? HEAP_OVERRUN : 32'd0);
+          if (count_value === early_count && value === early_log) begin
+            race_result(s.offset, 1'b0);
+          end else if (count_value === late_count && value === late_log) begin
+            race_result(s.offset, 1'b1);
+            model.heap_parity_count = 1;
+            model.heap_report(s.entry, '1, s.both_children);
+          end else begin
+            bench_error($sformatf("clear and heap report at offset %0d: ERR_COUNT %08h and HEAP_ERR_LOG %08h, expected %08h and %08h, or %08h and %08h",
+                                  s.offset, count_value, value, early_count, early_log, late_count, late_log));
+          end
+          if (s.both_children) begin
+            model.heap_parity_count++;
+            model.heap_report(odd_entry, '1, 1'b0);
+          end
+        end
+
+        // a read served at or before the report's edge returns the log before it
+        HEAP_READ_RACE: begin
+          logic [31:0] previous;
+          previous = model.heap_log_value;
+          race_access(1'b0, REG_HEAP_ERR_LOG, s.offset, 4, {64'd0, plain_command(OP_CLOSE, s.x, 1'b0)}, s.lead);
+          value = apb_last_data;
+          wait_cycles(200);
+          model.heap_parity_count++;
+          model.heap_report(s.entry, '1, 1'b0);
+          if (value === previous) begin
+            race_result(s.offset, 1'b1);
+          end else if (value === model.heap_log_value) begin
+            race_result(s.offset, 1'b0);
+          end else begin
+            bench_error($sformatf("read and heap report at offset %0d: HEAP_ERR_LOG reads %08h, expected %08h or %08h",
+                                  s.offset, value, previous, model.heap_log_value));
+          end
+        end
+        HEAP_SWEEP_END: begin
+          $display("heap log: sweep %0d, the report first up to offset %0d, the access first from offset %0d", s.x,
+                   race_early, race_late);
+          if (race_early < 0 || race_late < 0 || race_early > race_late) begin
+            bench_error($sformatf("heap log sweep %0d: the offsets did not give the two orders, each on one side",
+                                  s.x));
+          end
+          if (s.x == 0) begin
+            clear_edge = race_late;
+          end
+          if (s.x == 1 && race_late != clear_edge) begin
+            bench_error($sformatf("heap log: reads return the log before the report from offset %0d, but the clear met the report's edge at offset %0d",
+                                  race_late, clear_edge));
+          end
+          race_early = -1;
+          race_late = -1;
+        end
+
+        // The APB reset keeps the held log, and the core reset clears it. Each comes in mid-traffic, with an
+        // access in the first APB cycle after it.
+        HEAP_RESETS: begin
+          for (int k = 0; k < 7; k++) begin
+            reg_write(REG_CLASS0 + 12'(4 * k), 32'(rng.range(200, 3000)));
+          end
+          traffic_low = 100;
+          traffic_high = 140;
+          for (int x = traffic_low; x < traffic_high; x++) begin
+            random_open(x);
+          end
+          wait_idle();
+          for (int k = 0; k < 4; k++) begin
+            stream_percent[k] = 60;
+          end
+          command_percent = 60;
+          set_links(80, 8, 70, 20);
+          for (int core = 0; core < 2; core++) begin
+            run_traffic(rng.range(300, 1500), 1'b0);
+            if (core == 0) begin
+              apb_reset(8);
+            end else begin
+              core_reset(16, 1'b0);
+            end
+            apb_access(1'b0, REG_HEAP_ERR_LOG, 32'd0);
+            if (!apb_last_completed || (apb_last_error && core == 0) ||
+                (!apb_last_error && apb_last_data !== model.heap_log_value)) begin
+              bench_error($sformatf("first access after a reset: HEAP_ERR_LOG completed %b pslverr %b data %08h, expected %08h",
+                                    apb_last_completed, apb_last_error, apb_last_data, model.heap_log_value));
+            end
+            if (core == 1) begin
+              recount_inflight();
+              wait_ready();
+              calibrate_read();
+            end
+            wait_idle();
+            reg_read(REG_HEAP_ERR_LOG, value);
+          end
+          set_links(100, 0, 100, 0);
+          reg_read(REG_ID, value);
+        end
+        default: bench_error($sformatf("heap log step %0d has no action %0d", i, s.action));
+      endcase
+    end
+    heap_steps.delete();
+  endtask
+
+  task automatic test_heaplog();
+    logic [31:0] value;
+    watchdog_edges = 400000;
+    power_up();
+    set_links(100, 0, 100, 0);
+    reg_write(REG_CLASS0 + 12'h4, 32'd400);
+    reg_write(REG_CLASS0 + 12'h1C, 32'(CLASS_MAX));
+    reg_expect(REG_ID, 32'h5843_4D03, '1);
+    reg_write(REG_HEAP_ERR_LOG, 32'hFFFF_FFFF);
+    plan_heap_log();
+    run_heap_steps();
+  endtask
+
   // every exchange open with both timers, then the reserved exchange
   task automatic test_full();
     logic [31:0] value;
@@ -3028,7 +3583,7 @@
     wait_idle();
     settle_heap(1020);
     model.heap_parity_count++;
-    expect_heap_log(32'h8000_1400 | 32'd510, 32'h8000_1FFF);
+    expect_heap_report(32'h8000_1400 | 32'd510, 32'h8000_1FFF);
     open_exchange(510, 1'b0, 1'b0, 1'b0, 1'b1, 0, 1'b1, 0);
     wait_idle();
     settle_heap(1022);
@@ -3756,6 +4311,7 @@
       "ecc": test_ecc();
       "heap": test_heap();
       "full": test_full();
+      "heaplog": test_heaplog();
       "stall": test_stall();
       "meet": test_meet();
       default: bench_error($sformatf("unknown test %s", test_name));
