--- a/tb/xcm_model.sv
+++ b/tb/xcm_model.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] REG_INJ_HEAP = 12'h070;
   localparam logic [11:0] REG_INJ_POS = 12'h074;
   localparam logic [11:0] REG_INJ_ARM = 12'h078;
-  localparam logic [31:0] ID_VALUE = 32'h58434D01;
+  localparam logic [31:0] ID_VALUE = 32'h58434D02;
 
   localparam longint TIMEBASE_SPAN = 64'd1 << 20;
   localparam longint HALF_SPAN = 64'd1 << 19;
@@ -936,8 +936,34 @@
       end else begin
         named = (effective[1] == CODEWORD_SINGLE) ? 1 : 0;
       end
-      ctx_log_candidates.delete();
-      ctx_log_candidates.push_back({1'b1, 20'd0, doubles > 0, 1'(named), 9'(x)});
+      log_report({1'b1, 20'd0, doubles > 0, 1'(named), 9'(x)});
+    endfunction
+
+    // an uncorrectable entry is held until a clear, and a report on another exchange meanwhile sets the overrun bit
+    function void log_report(logic [31:0] entry);
+      logic [31:0] next[$];
+      foreach (ctx_log_candidates[i]) begin
+        logic [31:0] value;
+        bit seen;
+        value = ctx_log_candidates[i];
+        if (value[31] && value[10]) begin
+          if (value[8:0] != entry[8:0]) begin
+            value[30] = 1'b1;
+          end
+        end else begin
+          value = entry;
+        end
+        seen = 1'b0;
+        foreach (next[j]) begin
+          if (next[j] === value) begin
+            seen = 1'b1;
+          end
+        end
+        if (!seen) begin
+          next.push_back(value);
+        end
+      end
+      ctx_log_candidates = next;
     endfunction
 
     // a passing operation other than rearm writes its update, and a used read with a corrected error is written back
--- a/tb/xcm_tb.sv
+++ b/tb/xcm_tb.sv
@@ -7,6 +7,7 @@
   real clk_period;
   real apb_period;
   real apb_phase;
+  realtime clk_rise_time;
   string test_name;
   int seed;
   longint edge_now;
@@ -164,6 +165,7 @@
     forever begin
       #(clk_period / 2.0);
       edge_now = edge_now + 1;
+      clk_rise_time = $realtime;
       clk = 1'b1;
       #(clk_period / 2.0);
       clk = 1'b0;
@@ -1953,6 +1955,624 @@
     wait_timers_gone(8000);
     wait_cycles(100);
     expect_armed(0);
+    error_log_cases();
+    close_all();
+    wait_cycles(100);
+    expect_armed(0);
+  endtask
+
+  // context error log
+  localparam logic [31:0] LOG_OVERRUN = 32'h4000_0000;
+
+  function automatic logic [31:0] log_entry(int x, bit codeword, bit uncorrectable);
+    return {1'b1, 20'd0, uncorrectable, codeword, 9'(x)};
+  endfunction
+
+  // the value a case expects, which the model must predict too
+  task automatic expect_error_log(logic [31:0] value);
+    if (model.ctx_log_candidates.size() != 1 || model.ctx_log_candidates[0] !== value) begin
+      bench_error($sformatf("the model predicts CTX_ERR_LOG %08h, the case %08h", model.ctx_log_candidates[0],
+                            value));
+    end
+    reg_expect(REG_CTX_ERR_LOG, value, '1);
+  endtask
+
+  task automatic expect_error_counts(int corrected, int uncorrectable);
+    logic [31:0] value;
+    value = {16'd0, 8'(uncorrectable), 8'(corrected)};
+    if (!model.counts_match(value)) begin
+      bench_error($sformatf("the model predicts %0d corrected and %0d uncorrectable errors, the case %0d and %0d",
+                            model.corrected_low, model.uncorrectable_low, corrected, uncorrectable));
+    end
+    reg_expect(REG_ERR_COUNT, value, '1);
+  endtask
+
+  function automatic int stream_of(int x);
+    return int'(model.contexts[x].port) * 2 + int'(model.contexts[x].initiative);
+  endfunction
+
+  task automatic open_plain(int x);
+    open_exchange(x, 1'(x % 2), 1'(x / 2 % 2), 1'(x / 4 % 2), 1'b0, 0, 1'b0, 0);
+    wait_idle();
+  endtask
+
+  task automatic send_request(int source, logic [191:0] request);
+    if (source == 4) begin
+      send_command(request[127:0]);
+    end else begin
+      send_frame(source, request);
+    end
+  endtask
+
+  // The access starts RACE_LEAD + 1 falling edges of apb_pclk after the one that this task waits for, at a phase
+  // midway between clk edges, so that a request sent offset clk cycles after that edge always meets the same edge
+  // of the access. The offsets of a sweep therefore step the report over the access one edge at a time.
+  localparam int RACE_LEAD = 9;
+  bit race_access_done;
+
+  task automatic race_access(bit write, logic [11:0] address, int offset, int source, logic [191:0] request);
+    realtime phase;
+    realtime aligned;
+    bit started;
+    do begin
+      @(negedge apb_pclk);
+      phase = $realtime - clk_rise_time + (RACE_LEAD + 1) * apb_period;
+      phase = phase - clk_period * $floor(phase / clk_period);
+    end while (phase < 0.3 * clk_period || phase >= 0.5 * clk_period);
+    aligned = $realtime;
+    started = 1'b0;
+    race_access_done = 1'b0;
+    for (int k = 0; !started || k <= offset; k++) begin
+      if (k == offset) begin
+        send_request(source, request);
+      end
+      if (!started && $realtime > aligned + RACE_LEAD * apb_period) begin
+        fork
+          begin
+            apb_access(write, address, 32'd0);
+            race_access_done = 1'b1;
+          end
+        join_none
+        started = 1'b1;
+      end
+      @(posedge clk);
+    end
+    wait (race_access_done);
+    if (!apb_last_completed || apb_last_error) begin
+      bench_error($sformatf("access to %03h against a report: completed %b pslverr %b", address, apb_last_completed,
+                            apb_last_error));
+    end
+    wait_idle();
+  endtask
+
+  // One header a cycle on all four streams. The first rounds write nothing, so the mask armed meanwhile lands on the
+  // first write after them, on exchange 100. Every other of those rounds reports the broken exchange from all
+  // four streams. Passing frames over each stream's own exchanges follow.
+  task automatic full_rate_burst(int quiet, int busy, int broken, bit arm);
+    longint accepted_before [4];
+
+    // a command first, so that the turn starts at stream 0
+    send_command(plain_command(0, 0, 1'b0));
+    wait_idle();
+    for (int s = 0; s < 4; s++) begin
+      stream_percent[s] = 0;
+      accepted_before[s] = accepted_total[s];
+    end
+    planner.contexts = model.contexts;
+    for (int n = 0; n < 4 * quiet; n++) begin
+      int s;
+      int x;
+      logic [191:0] frame;
+      s = n % 4;
+      x = 100 + s * 8 + 2 + (n / 4) % 4;
+      frame = build_frame(s, x, planner.contexts[x], 1'b0, 1'b0, 8'(rng.bits32()));
+      if (broken >= 0 && (n / 4) % 2 == 0) begin
+        frame = set_frame_id(s, frame, 16'(broken));
+      end else begin
+        frame[79:64] = frame[79:64] + 16'd1;
+      end
+      send_frame(s, frame);
+    end
+    for (int n = 0; n < 4 * busy; n++) begin
+      int s;
+      int x;
+      logic [191:0] frame;
+      context_t updated;
+      s = n % 4;
+      x = 100 + s * 8 + (n / 4) % 8;
+      frame = build_frame(s, x, planner.contexts[x], rng.chance(20), 1'b0, 8'(rng.bits32()));
+      void'(planner.header_status(s, frame, planner.contexts[x], 0, updated));
+      planner.contexts[x] = updated;
+      send_frame(s, frame);
+    end
+
+    // streams start with the arm write
+    fork
+      begin
+        if (arm) begin
+          wait (apb_started);
+        end
+        for (int s = 0; s < 4; s++) begin
+          stream_percent[s] = 100;
+        end
+      end
+    join_none
+    if (arm) begin
+      reg_write(REG_INJ_ARM, 32'd1);
+      for (int s = 0; s < 4; s++) begin
+        if (accepted_total[s] - accepted_before[s] > quiet) begin
+          bench_error($sformatf("full rate: stream %0d passed its quiet rounds before the arm write ended", s));
+        end
+      end
+    end
+    wait_idle();
+    if (arm) begin
+      inject_arm_value[0] = 1'b0;
+      if (model.inject_ctx_armed) begin
+        bench_error("full rate: no context write took the mask");
+      end
+      reg_expect(REG_INJ_ARM, 32'd0, 32'd1);
+    end
+  endtask
+
+  // The cases below are lists of steps that one task runs. The compiled bench expands every task call where it is
+  // made, and the list keeps that to one copy of each access and check.
+  localparam int LOG_OPEN = 0;
+  localparam int LOG_INJECT = 1;
+  localparam int LOG_UNCORRECTABLE = 2;
+  localparam int LOG_FRAME = 3;
+  localparam int LOG_REPEAT = 4;
+  localparam int LOG_ABORT = 5;
+  localparam int LOG_CLEAR = 6;
+  localparam int LOG_EXPECT = 7;
+  localparam int LOG_CHECK = 8;
+  localparam int LOG_CLEAR_RACE = 9;
+  localparam int LOG_READ_RACE = 10;
+  localparam int LOG_SWEEP_END = 11;
+  localparam int LOG_STREAMS = 12;
+  localparam int LOG_MASKS = 13;
+  localparam int LOG_BURST = 14;
+  localparam int LOG_APB_RESET = 15;
+  localparam int LOG_CORE_RESET = 16;
+
+  typedef struct packed {
+    int action;
+    int x;
+    int offset;
+    int corrected;
+    int uncorrectable;
+    int quiet;
+    int busy;
+    bit abort;
+    bit arm;
+    logic [31:0] value;
+    logic [31:0] new_value;
+    logic [127:0] masks;
+  } log_step_t;
+
+  log_step_t log_steps [$];
+
+  // offsets of a sweep: the last at which the report came before the access, the first at which the access came
+  // at or before the report, and that first offset in the sweep of a clear against a frame
+  int race_early;
+  int race_late;
+  int race_clear_edge;
+
+  function automatic void race_result(int offset, bit late);
+    if (late && (race_late < 0 || offset < race_late)) begin
+      race_late = offset;
+    end
+    if (!late && offset > race_early) begin
+      race_early = offset;
+    end
+  endfunction
+
+  function automatic void step(int action, int x);
+    log_step_t s;
+    s = '0;
+    s.action = action;
+    s.x = x;
+    log_steps.push_back(s);
+  endfunction
+
+  function automatic void step_inject(int x, logic [31:0] word0, logic [31:0] word1, logic [31:0] word2,
+                                      logic [31:0] word3);
+    log_step_t s;
+    s = '0;
+    s.action = (x < 0) ? LOG_MASKS : LOG_INJECT;
+    s.x = x;
+    s.masks = {word3, word2, word1, word0};
+    log_steps.push_back(s);
+  endfunction
+
+  function automatic void step_clear(logic [31:0] data);
+    log_step_t s;
+    s = '0;
+    s.action = LOG_CLEAR;
+    s.value = data;
+    log_steps.push_back(s);
+  endfunction
+
+  function automatic void step_expect(logic [31:0] value, int corrected, int uncorrectable);
+    log_step_t s;
+    s = '0;
+    s.action = LOG_EXPECT;
+    s.value = value;
+    s.corrected = corrected;
+    s.uncorrectable = uncorrectable;
+    log_steps.push_back(s);
+  endfunction
+
+  // A clear or a read against a report on x, from a frame or the abort of x. For a clear, value and new_value are
+  // the entry and the counts when the report is logged, and for a read, the log before and after the report.
+  function automatic void step_race(bit read, int offset, int x, bit abort, logic [31:0] value,
+                                    logic [31:0] new_value);
+    log_step_t s;
+    s = '0;
+    s.action = read ? LOG_READ_RACE : LOG_CLEAR_RACE;
+    s.offset = offset;
+    s.x = x;
+    s.abort = abort;
+    s.value = value;
+    s.new_value = new_value;
+    log_steps.push_back(s);
+  endfunction
+
+  function automatic void step_burst(int quiet, int busy, int broken, bit arm);
+    log_step_t s;
+    s = '0;
+    s.action = LOG_BURST;
+    s.quiet = quiet;
+    s.busy = busy;
+    s.x = broken;
+    s.arm = arm;
+    log_steps.push_back(s);
+  endfunction
+
+  // 72 and 73 uncorrectable, and the log holding 72 with the overrun bit set by 73
+  function automatic void step_hold();
+    step(LOG_UNCORRECTABLE, 72);
+    step(LOG_UNCORRECTABLE, 73);
+    step_clear(32'd0);
+    step(LOG_FRAME, 72);
+    step(LOG_FRAME, 73);
+  endfunction
+
+  task automatic run_log_steps();
+    for (int i = 0; i < log_steps.size(); i++) begin
+      log_step_t s;
+      int source;
+      logic [191:0] request;
+      s = log_steps[i];
+      source = 0;
+      request = '0;
+      if (s.action == LOG_ABORT || s.abort) begin
+        source = 4;
+        request = {64'd0, plain_command(OP_ABORT, s.x, 1'b0)};
+      end else if (s.action == LOG_FRAME || s.action == LOG_CLEAR_RACE || s.action == LOG_READ_RACE) begin
+        source = stream_of(s.x);
+        request = build_frame(source, s.x, model.contexts[s.x], 1'b0, 1'b0, 8'(s.x));
+      end
+      case (s.action)
+        LOG_OPEN, LOG_INJECT, LOG_UNCORRECTABLE: begin
+          bit broken;
+          broken = model.codeword_state[s.x][0] == CODEWORD_DOUBLE;
+          if (s.action == LOG_UNCORRECTABLE) begin
+            s.masks = {64'd0, 32'h0000_0900, 32'd0};
+          end
+          if (s.action == LOG_OPEN ||
+              (s.action == LOG_UNCORRECTABLE && !broken && model.contexts[s.x].state != 2'(CONTEXT_OPEN))) begin
+            open_plain(s.x);
+          end
+          if (s.action == LOG_INJECT || (s.action == LOG_UNCORRECTABLE && !broken)) begin
+            inject_context(s.x, s.masks[31:0], s.masks[63:32], s.masks[95:64], s.masks[127:96]);
+          end
+        end
+        LOG_FRAME, LOG_ABORT: begin
+          send_request(source, request);
+          wait_idle();
+        end
+
+        // every stream and every command but abort
+        LOG_REPEAT: begin
+          for (int k = 0; k < 4; k++) begin
+            send_frame(k, set_frame_id(k, build_frame(k, s.x, model.contexts[s.x], 1'b0, 1'b0, 8'h11), 16'(s.x)));
+          end
+          send_command(open_command(s.x, 1'b0, 1'b0, 1'b0, 24'd1, 12'd1, 1'b0, 0, 1'b0, 0));
+          send_command(plain_command(OP_REARM, s.x, 1'b0));
+          send_command(plain_command(OP_CLOSE, s.x, 1'b0));
+          wait_idle();
+        end
+        LOG_CLEAR: reg_write(REG_ERR_COUNT, s.value);
+        LOG_EXPECT: begin
+          expect_error_log(s.value);
+          expect_error_counts(s.corrected, s.uncorrectable);
+        end
+        LOG_CHECK: check_error_registers();
+
+        // a clear after the report leaves both registers 0, and one at or before it leaves the report alone
+        LOG_CLEAR_RACE: begin
+          logic [31:0] count_value;
+          race_access(1'b1, REG_ERR_COUNT, s.offset, source, request);
+          apb_access(1'b0, REG_ERR_COUNT, 32'd0);
+          count_value = apb_last_data;
+          apb_access(1'b0, REG_CTX_ERR_LOG, 32'd0);
+          model.clear_counts();
+          if (count_value === 32'd0 && apb_last_data === 32'd0) begin
+            race_result(s.offset, 1'b0);
+          end else if (count_value === s.new_value && apb_last_data === s.value) begin
+            race_result(s.offset, 1'b1);
+            model.learn_counts(s.new_value);
+            model.ctx_log_candidates[0] = s.value;
+          end else begin
+            bench_error($sformatf("clear and report at offset %0d: ERR_COUNT %08h and CTX_ERR_LOG %08h, expected both 0, or %08h and %08h",
+                                  s.offset, count_value, apb_last_data, s.new_value, s.value));
+          end
+        end
+
+        // a read served at or before the report's edge returns the log before it
+        LOG_READ_RACE: begin
+          race_access(1'b0, REG_CTX_ERR_LOG, s.offset, source, request);
+          if (apb_last_data === s.value) begin
+            race_result(s.offset, 1'b1);
+          end else if (apb_last_data === s.new_value) begin
+            race_result(s.offset, 1'b0);
+          end else begin
+            bench_error($sformatf("read and report at offset %0d: CTX_ERR_LOG reads %08h, expected %08h or %08h",
+                                  s.offset, apb_last_data, s.value, s.new_value));
+          end
+          expect_error_log(s.new_value);
+        end
+
+        // A write and a read take the same path through the bridge, so the read that meets the report's edge is the
+        // one at the offset at which the clear first met it.
+        LOG_SWEEP_END: begin
+          $display("log: sweep %0d, the report first up to offset %0d, the access first from offset %0d", s.x,
+                   race_early, race_late);
+          if (race_early < 0 || race_late < 0 || race_early > race_late) begin
+            bench_error($sformatf("log sweep %0d: the offsets did not give the two orders, each on one side", s.x));
+          end
+          if (s.x == 0) begin
+            race_clear_edge = race_late;
+          end
+          if (s.x >= 3 && race_late != race_clear_edge) begin
+            bench_error($sformatf("log sweep %0d: reads return the log before the report from offset %0d, but the clear met the report's edge at offset %0d",
+                                  s.x, race_late, race_clear_edge));
+          end
+          race_early = -1;
+          race_late = -1;
+        end
+
+        // eight exchanges of each stream's own
+        LOG_STREAMS: begin
+          for (int k = 0; k < 32; k++) begin
+            send_command(open_command(100 + k, 1'(k / 16), 1'(rng.range(0, 1)), 1'(k / 8 % 2), 24'(rng.bits32()),
+                                      12'(rng.bits32()), 1'b0, 0, 1'b0, 0));
+          end
+          wait_idle();
+        end
+        LOG_MASKS: begin
+          reg_write(REG_INJ_CTX0, s.masks[31:0]);
+          reg_write(REG_INJ_CTX0 + 12'h4, s.masks[63:32]);
+          reg_write(REG_INJ_CTX0 + 12'h8, s.masks[95:64]);
+          reg_write(REG_INJ_CTX0 + 12'hC, s.masks[127:96]);
+        end
+        LOG_BURST: full_rate_burst(s.quiet, s.busy, s.x, s.arm);
+
+        // an access in the first APB cycle after each reset
+        LOG_APB_RESET: begin
+          apb_reset(8);
+          apb_access(1'b0, REG_CTX_ERR_LOG, 32'd0);
+          if (!apb_last_completed || apb_last_error || apb_last_data !== model.ctx_log_candidates[0]) begin
+            bench_error($sformatf("first access after an APB reset: CTX_ERR_LOG completed %b pslverr %b data %08h, expected %08h",
+                                  apb_last_completed, apb_last_error, apb_last_data, model.ctx_log_candidates[0]));
+          end
+        end
+        LOG_CORE_RESET: begin
+          core_reset(16, s.x != 0);
+          apb_access(1'b0, REG_CTX_ERR_LOG, 32'd0);
+          if (!apb_last_completed || (!apb_last_error && apb_last_data !== 32'd0)) begin
+            bench_error($sformatf("first access after a core reset: CTX_ERR_LOG completed %b pslverr %b data %08h",
+                                  apb_last_completed, apb_last_error, apb_last_data));
+          end
+          recount_inflight();
+          wait_ready();
+          calibrate_read();
+        end
+        default: bench_error($sformatf("log step %0d has no action %0d", i, s.action));
+      endcase
+    end
+    log_steps.delete();
+  endtask
+
+  function automatic void plan_error_log();
+    logic [31:0] held;
+
+    // each row of the table in turn, from an empty log
+    step_clear(32'd0);
+    for (int x = 60; x < 75; x++) begin
+      step(LOG_OPEN, x);
+    end
+    step(LOG_FRAME, 60);
+    step_expect(32'd0, 0, 0);
+    step_inject(60, 32'h0000_0020, 32'd0, 32'd0, 32'd0);
+    step(LOG_FRAME, 60);
+    step_expect(log_entry(60, 1'b0, 1'b0), 1, 0);
+    step_inject(60, 32'd0, 32'd0, 32'h0000_0100, 32'd0);
+    step(LOG_FRAME, 60);
+    step_expect(log_entry(60, 1'b1, 1'b0), 2, 0);
+    step_inject(61, 32'd0, 32'h0010_0000, 32'd0, 32'd0);
+    step(LOG_FRAME, 61);
+    step_expect(log_entry(61, 1'b0, 1'b0), 3, 0);
+    step(LOG_FRAME, 60);
+    step_expect(log_entry(61, 1'b0, 1'b0), 3, 0);
+    step_inject(62, 32'h0000_0003, 32'd0, 32'd0, 32'd0);
+    step(LOG_FRAME, 62);
+    held = log_entry(62, 1'b0, 1'b1);
+    step_expect(held, 3, 1);
+
+    // repeats on the held exchange leave the overrun bit clear
+    step(LOG_REPEAT, 62);
+    step_expect(held, 3, 8);
+
+    // no error elsewhere changes nothing, and an error elsewhere sets the overrun bit
+    step(LOG_FRAME, 63);
+    step_expect(held, 3, 8);
+    step_inject(63, 32'd0, 32'h0000_0400, 32'd0, 32'd0);
+    step(LOG_FRAME, 63);
+    step_expect(LOG_OVERRUN | held, 4, 8);
+    step(LOG_FRAME, 62);
+    step_expect(LOG_OVERRUN | held, 4, 9);
+    step_inject(64, 32'd0, 32'd0, 32'h0000_0030, 32'd0);
+    step(LOG_FRAME, 64);
+    step_expect(LOG_OVERRUN | held, 4, 10);
+
+    // clear alone, after which the next uncorrectable error is held
+    step_clear(32'd0);
+    step_expect(32'd0, 0, 0);
+    step(LOG_FRAME, 64);
+    step_expect(log_entry(64, 1'b1, 1'b1), 0, 1);
+    step(LOG_FRAME, 62);
+    step_expect(LOG_OVERRUN | log_entry(64, 1'b1, 1'b1), 0, 2);
+    step_clear(32'hFFFF_FFFF);
+    step_expect(32'd0, 0, 0);
+
+    // codeword 0 corrected with codeword 1 uncorrectable, then the reverse
+    step_inject(65, 32'h0000_0004, 32'd0, 32'h0000_0001, 32'h0000_0002);
+    step(LOG_FRAME, 65);
+    step_expect(log_entry(65, 1'b1, 1'b1), 1, 1);
+    step_inject(66, 32'h0000_0001, 32'h8000_0000, 32'd0, 32'h0000_0400);
+    step(LOG_FRAME, 66);
+    step_expect(LOG_OVERRUN | log_entry(65, 1'b1, 1'b1), 2, 2);
+    step_clear(32'd0);
+    step(LOG_FRAME, 66);
+    step_expect(log_entry(66, 1'b0, 1'b1), 1, 1);
+
+    // one kind in both codewords, then aborts that report both codewords again
+    step_clear(32'd0);
+    step_inject(67, 32'h0000_0010, 32'd0, 32'h0000_0010, 32'd0);
+    step(LOG_FRAME, 67);
+    step_expect(log_entry(67, 1'b1, 1'b0), 2, 0);
+    step_inject(68, 32'h0000_0006, 32'd0, 32'h0000_0006, 32'd0);
+    step(LOG_FRAME, 68);
+    step_expect(log_entry(68, 1'b1, 1'b1), 2, 2);
+    step(LOG_ABORT, 65);
+    step(LOG_ABORT, 66);
+    step(LOG_ABORT, 68);
+    step_expect(LOG_OVERRUN | log_entry(68, 1'b1, 1'b1), 4, 6);
+
+    // the host's order: read, abort, result, clear
+    step_clear(32'd0);
+    step_inject(69, 32'h0000_0300, 32'd0, 32'd0, 32'd0);
+    step(LOG_FRAME, 69);
+    step_expect(log_entry(69, 1'b0, 1'b1), 0, 1);
+    step(LOG_ABORT, 69);
+    step_expect(log_entry(69, 1'b0, 1'b1), 0, 2);
+    step_clear(32'd0);
+    step_expect(32'd0, 0, 0);
+    step_inject(70, 32'h0000_0800, 32'd0, 32'd0, 32'd0);
+    step(LOG_FRAME, 70);
+    step_expect(log_entry(70, 1'b0, 1'b0), 1, 0);
+
+    // A clear before the abort's result lets the abort log the error again, so the entry names a free exchange. A
+    // corrected error on the reopened exchange leaves it as it is, since the exchange ID is the same.
+    step(LOG_OPEN, 69);
+    step_inject(69, 32'd0, 32'd0, 32'd0, 32'h0003_0000);
+    step(LOG_FRAME, 69);
+    step_clear(32'd0);
+    step_expect(32'd0, 0, 0);
+    step(LOG_ABORT, 69);
+    step_expect(log_entry(69, 1'b1, 1'b1), 0, 1);
+    step(LOG_FRAME, 69);
+    step(LOG_OPEN, 69);
+    step_inject(69, 32'h0000_0001, 32'd0, 32'd0, 32'd0);
+    step(LOG_FRAME, 69);
+    step_expect(log_entry(69, 1'b1, 1'b1), 1, 1);
+    step_inject(70, 32'd0, 32'd0, 32'h0000_0002, 32'd0);
+    step(LOG_FRAME, 70);
+    step_expect(LOG_OVERRUN | log_entry(69, 1'b1, 1'b1), 2, 1);
+    step_clear(32'd0);
+    step_inject(71, 32'h0000_0040, 32'd0, 32'd0, 32'd0);
+    step(LOG_FRAME, 71);
+    step_expect(log_entry(71, 1'b0, 1'b0), 1, 0);
+
+    // A clearing write and a report at about one edge, with 72 held and its overrun bit set. The report is one on
+    // 73, a corrected one on 74 or the abort of 72. Either the clear comes later and both registers read 0, or the
+    // report is logged with the overrun bit clear and counted alone.
+    for (int sweep = 0; sweep < 3; sweep++) begin
+      for (int offset = 0; offset < 25; offset++) begin
+        step_hold();
+        case (sweep)
+          0: step_race(1'b0, offset, 73, 1'b0, log_entry(73, 1'b0, 1'b1), 32'h0000_0100);
+          1: begin
+            step_inject(74, 32'd0, 32'd0, 32'd0, 32'h0000_0100);
+            step_race(1'b0, offset, 74, 1'b0, log_entry(74, 1'b1, 1'b0), 32'h0000_0001);
+          end
+          default: step_race(1'b0, offset, 72, 1'b1, log_entry(72, 1'b0, 1'b1), 32'h0000_0100);
+        endcase
+      end
+      step(LOG_SWEEP_END, sweep);
+    end
+
+    // a read of the log against a report on 73, from an empty log and with 72 held
+    for (int sweep = 3; sweep < 5; sweep++) begin
+      for (int offset = 0; offset < 25; offset++) begin
+        step(LOG_UNCORRECTABLE, 72);
+        step(LOG_UNCORRECTABLE, 73);
+        step_clear(32'd0);
+        if (sweep == 3) begin
+          step_race(1'b1, offset, 73, 1'b0, 32'd0, log_entry(73, 1'b0, 1'b1));
+        end else begin
+          step(LOG_FRAME, 72);
+          step_race(1'b1, offset, 73, 1'b0, log_entry(72, 1'b0, 1'b1), LOG_OVERRUN | log_entry(72, 1'b0, 1'b1));
+        end
+      end
+      step(LOG_SWEEP_END, sweep);
+    end
+
+    // corrected errors at full rate on consecutive grants, and one from the mask on exchange 100
+    step(LOG_STREAMS, 0);
+    step_clear(32'd0);
+    step_inject(101, 32'd0, 32'd0, 32'h0000_0040, 32'd0);
+    step_inject(109, 32'h0000_4000, 32'd0, 32'd0, 32'd0);
+    step_inject(117, 32'h0000_0001, 32'd0, 32'h0000_0001, 32'd0);
+    step_inject(-1, 32'd0, 32'h0000_0080, 32'd0, 32'd0);
+    step_burst(10, 24, -1, 1'b1);
+    step_expect(log_entry(100, 1'b0, 1'b0), 5, 0);
+
+    // then an uncorrectable error on up to four grants in a row
+    step_inject(125, 32'h0000_0003, 32'd0, 32'd0, 32'd0);
+    step_burst(12, 8, 125, 1'b0);
+    step_expect(log_entry(125, 1'b0, 1'b1), 5, 25);
+
+    // then errors elsewhere while it is held, one of them uncorrectable from the mask
+    step_inject(101, 32'h0000_0100, 32'd0, 32'd0, 32'd0);
+    step_inject(122, 32'd0, 32'd0, 32'd0, 32'h0000_0001);
+    step_inject(-1, 32'd0, 32'd0, 32'h0000_0005, 32'd0);
+    step_burst(10, 24, 125, 1'b1);
+    step(LOG_CHECK, 0);
+    step_expect(LOG_OVERRUN | log_entry(125, 1'b0, 1'b1), 7, 50);
+    step(LOG_ABORT, 100);
+    step(LOG_ABORT, 125);
+
+    // the APB reset alone keeps the held entry and its overrun bit, and a core reset clears them
+    step_hold();
+    step(LOG_APB_RESET, 0);
+    step_expect(LOG_OVERRUN | log_entry(72, 1'b0, 1'b1), 0, 2);
+    for (int with_apb = 0; with_apb < 2; with_apb++) begin
+      step_hold();
+      step_expect(LOG_OVERRUN | log_entry(72, 1'b0, 1'b1), 0, 2);
+      step(LOG_CORE_RESET, with_apb);
+      step_expect(32'd0, 0, 0);
+    end
+  endfunction
+
+  task automatic error_log_cases();
+    race_early = -1;
+    race_late = -1;
+    race_clear_edge = -1;
+    plan_error_log();
+    run_log_steps();
   endtask
 
   // heap
