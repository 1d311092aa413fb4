`timescale 1ns/1ps

module heap_tb;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic [1:0]       op_push = '0;
    logic [1:0]       op_insert = '0;
    logic [1:0][9:0]  op_timer = '0;
    logic [1:0][19:0] op_deadline = '0;
    logic             op_dequeue;
    logic [3:0]       pending_delete_valid = '0;
    logic [3:0][9:0]  pending_delete_timer = '0;
    logic [19:0]      timebase;
    logic             evt_valid;
    logic             evt_ready = 1'b1;
    logic [31:0]      evt_data;
    logic [19:0]      tick_div = 20'd0;
    logic [31:0]      inject_heap_mask = '0;
    logic             inject_heap_arm = 1'b0;
    logic             inject_heap_used;
    logic [31:0]      inject_pos_mask = '0;
    logic             inject_pos_arm = 1'b0;
    logic             inject_pos_used;
    logic             heap_error_valid;
    logic             heap_error_parity;
    logic             heap_error_mismatch;
    logic [12:0]      heap_error_info;
    logic [10:0]      armed_count;
    logic             init_done;

    always #6.275 clk = ~clk;

    xcm_timer_heap dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .op_push              (op_push),
        .op_insert            (op_insert),
        .op_timer             (op_timer),
        .op_deadline          (op_deadline),
        .op_dequeue           (op_dequeue),
        .pending_delete_valid (pending_delete_valid),
        .pending_delete_timer (pending_delete_timer),
        .timebase             (timebase),
        .evt_valid            (evt_valid),
        .evt_ready            (evt_ready),
        .evt_data             (evt_data),
        .tick_div             (tick_div),
        .inject_heap_mask     (inject_heap_mask),
        .inject_heap_arm      (inject_heap_arm),
        .inject_heap_used     (inject_heap_used),
        .inject_pos_mask      (inject_pos_mask),
        .inject_pos_arm       (inject_pos_arm),
        .inject_pos_used      (inject_pos_used),
        .heap_error_valid     (heap_error_valid),
        .heap_error_parity    (heap_error_parity),
        .heap_error_mismatch  (heap_error_mismatch),
        .heap_error_info      (heap_error_info),
        .armed_count          (armed_count),
        .init_done            (init_done)
    );

    // reference model
    int          model_deadline [1024];
    int          model_size;
    bit          stale_position [1024];
    int          pending_insert [$];
    int          pending_timer [$];
    int          pending_deadline [$];
    logic [29:0] expected_events [$];
    int          outstanding;
    int          errors;
    int          events_seen;
    int          cancels_seen;
    logic [12:0] last_log;
    int          logs_seen;
    int          cycle;
    int          busy_kind;
    int          busy_start;
    int          busy_max [4];
    int          busy_min [4];

    function automatic bit precedes(logic [29:0] a, logic [29:0] b);
        logic [19:0] difference;
        difference = a[19:0] - b[19:0];
        return difference[19] | ((a[19:0] == b[19:0]) && (a[29:20] < b[29:20]));
    endfunction

    function automatic logic [29:0] model_min();
        logic [29:0] best;
        bit          found;
        found = 0;
        best = '0;
        for (int t = 0; t < 1024; t++) begin
            if (model_deadline[t] >= 0) begin
                if (!found || precedes({10'(t), 20'(model_deadline[t])}, best)) begin
                    best = {10'(t), 20'(model_deadline[t])};
                    found = 1;
                end
            end
        end
        return best;
    endfunction

    function automatic void fail(string message);
        $display("BENCH FAIL at cycle %0d: %s", cycle, message);
        errors++;
    endfunction

    // stored state
    function automatic logic [31:0] node_word(int n);
        if (n < 128) begin
            logic [29:0] entry;
            entry = n[0] ? dut.u_registers.odd_bank[n / 2] : dut.u_registers.even_bank[n / 2];
            return {^entry[29:15], ^entry[14:0], entry};
        end else if (n < 256) begin
            return dut.u_level7.g_256.u_macro.mem[n - 128];
        end else if (n < 512) begin
            return dut.u_level8.g_256.u_macro.mem[n - 256];
        end
        return dut.u_level9.g_512.u_macro.mem[n - 512];
    endfunction

    function automatic logic [15:0] position_half(int t);
        logic [31:0] word;
        word = dut.u_position.g_512.u_macro.mem[t / 2];
        return t[0] ? word[31:16] : word[15:0];
    endfunction

    function automatic int find_node(int t);
        for (int n = 1; n <= int'(dut.size); n++) begin
            if (int'(node_word(n) >> 20 & 32'h3ff) == t) begin
                return n;
            end
        end
        return 0;
    endfunction

    function automatic void check_structure(string where);
        int seen [1024];
        int size;
        size = int'(dut.size);
        if (size != model_size) begin
            fail($sformatf("%s: size %0d, model %0d", where, size, model_size));
        end
        foreach (seen[t]) begin
            seen[t] = 0;
        end
        for (int n = 1; n <= size; n++) begin
            logic [31:0] word;
            int          t;
            word = node_word(n);
            t = int'(word[29:20]);
            if (word[31] != ^word[29:15] || word[30] != ^word[14:0]) begin
                fail($sformatf("%s: parity of node %0d", where, n));
            end
            if (model_deadline[t] != int'(word[19:0])) begin
                fail($sformatf("%s: node %0d holds timer %0d deadline %0d, model %0d", where, n, t, word[19:0], model_deadline[t]));
            end
            if (seen[t] != 0) begin
                fail($sformatf("%s: timer %0d twice", where, t));
            end
            seen[t] = n;
            if (n > 1 && precedes(word[29:0], node_word(n / 2) & 32'h3fffffff)) begin
                fail($sformatf("%s: order broken at node %0d", where, n));
            end
        end
        for (int t = 0; t < 1024; t++) begin
            logic [15:0] half;
            half = position_half(t);
            if (^half) begin
                fail($sformatf("%s: position parity of timer %0d", where, t));
            end
            if (seen[t] != 0) begin
                if (half[10] != 1'b1 || int'(half[9:0]) != seen[t] - 1) begin
                    fail($sformatf("%s: position of timer %0d is %h, node %0d", where, t, half, seen[t]));
                end
            end else if (half != 16'h0000 && !stale_position[t]) begin
                fail($sformatf("%s: position of unarmed timer %0d is %h", where, t, half));
            end
        end
    endfunction

    // monitor
    always @(negedge clk) begin
        #1;
        cycle++;
        if (rst_n && !$isunknown(init_done) && init_done) begin
            if ($isunknown({evt_valid, op_dequeue, heap_error_valid, inject_heap_used, inject_pos_used, armed_count, timebase})) begin
                fail("unknown control output");
            end
            if (evt_valid && $isunknown(evt_data)) begin
                fail("unknown event data");
            end
        end
        // occupancy: from the start of an operation to the cycle in which the next one could start
        if (busy_kind == 0 && dut.state == dut.SEARCH_CHECK) begin
            busy_kind = 3;
        end
        if (busy_kind >= 0 && dut.engine_free) begin
            busy_max[busy_kind] = (cycle - busy_start > busy_max[busy_kind]) ? cycle - busy_start : busy_max[busy_kind];
            busy_min[busy_kind] = (cycle - busy_start < busy_min[busy_kind]) ? cycle - busy_start : busy_min[busy_kind];
            busy_kind = -1;
        end
        if (rst_n && (dut.queue_pop || dut.take_expiry)) begin
            busy_kind = dut.take_expiry ? 2 : (dut.head_insert ? 1 : 0);
            busy_start = cycle;
        end
        if (rst_n && dut.queue_pop) begin
            int          insert;
            int          t;
            int          deadline;
            insert = pending_insert.pop_front();
            t = pending_timer.pop_front();
            deadline = pending_deadline.pop_front();
            if (insert != 0) begin
                if (model_deadline[t] >= 0) begin
                    fail($sformatf("insert of armed timer %0d", t));
                end
                model_deadline[t] = deadline;
                model_size++;
            end else if (model_deadline[t] >= 0) begin
                model_deadline[t] = -1;
                model_size--;
            end
        end
        if (rst_n && dut.take_expiry) begin
            logic [29:0] expected;
            bit          cancelled;
            expected = model_min();
            if (dut.root != expected) begin
                fail($sformatf("root %h, model minimum %h", dut.root, expected));
            end
            if (precedes({10'd0, timebase}, {10'd0, expected[19:0]}) && timebase != expected[19:0]) begin
                fail("expiry taken before its deadline");
            end
            cancelled = 0;
            foreach (pending_timer[i]) begin
                if (pending_insert[i] == 0 && pending_timer[i] == int'(expected[29:20])) begin
                    cancelled = 1;
                end
            end
            for (int i = 0; i < 4; i++) begin
                if (pending_delete_valid[i] && pending_delete_timer[i] == expected[29:20]) begin
                    cancelled = 1;
                end
            end
            if (cancelled != dut.root_cancelled) begin
                fail("cancel decision differs");
            end
            if (cancelled) begin
                cancels_seen++;
            end else begin
                expected_events.push_back(expected);
            end
            model_deadline[expected[29:20]] = -1;
            model_size--;
        end
        if (rst_n && evt_valid && evt_ready) begin
            if (expected_events.size() == 0) begin
                fail("unexpected event");
            end else begin
                logic [29:0] expected;
                expected = expected_events.pop_front();
                if (evt_data != {2'b00, expected}) begin
                    fail($sformatf("event %h, expected %h", evt_data, expected));
                end
            end
            events_seen++;
        end
        if (op_dequeue) begin
            outstanding--;
        end
        if (heap_error_valid) begin
            last_log = heap_error_info;
            logs_seen++;
        end
        if (dut.issue && dut.heap_write_valid) begin
            fail("heap read issued beside a heap write");
        end
        if (dut.heap_write_valid && dut.unarm) begin
            fail("two position writes");
        end
    end

    // the arm bits clear when used, as in the register file
    always @(posedge clk) begin
        if (inject_heap_used) begin
            inject_heap_arm <= 1'b0;
        end
        if (inject_pos_used) begin
            inject_pos_arm <= 1'b0;
        end
    end

    // stimulus
    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic push(bit insert0, int timer0, int deadline0, bit two = 0, bit insert1 = 0, int timer1 = 0, int deadline1 = 0);
        while (outstanding > 6) begin
            @(negedge clk);
        end
        op_push = {two, 1'b1};
        op_insert = {insert1, insert0};
        op_timer[0] = 10'(timer0);
        op_timer[1] = 10'(timer1);
        op_deadline[0] = 20'(deadline0);
        op_deadline[1] = 20'(deadline1);
        pending_insert.push_back(int'(insert0));
        pending_timer.push_back(timer0);
        pending_deadline.push_back(deadline0);
        outstanding++;
        if (two) begin
            pending_insert.push_back(int'(insert1));
            pending_timer.push_back(timer1);
            pending_deadline.push_back(deadline1);
            outstanding++;
        end
        @(negedge clk);
        op_push = '0;
    endtask

    // an upset word's timer is lost, and its position is left as it was
    task automatic drop_upset(int t);
        model_deadline[t] = -1;
        model_size--;
        stale_position[t] = 1;
    endtask

    task automatic settle();
        int quiet;
        quiet = 0;
        while (quiet < 4) begin
            @(negedge clk);
            if (outstanding == 0 && pending_timer.size() == 0 && dut.engine_free && !dut.take_expiry) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    int free_timers [$];
    int node;
    int victim;
    int start_cycle;
    int latency;
    int worst_latency;
    logic [19:0] reached;
    logic [19:0] held_at;
    int upset_node;
    int first_deadline;
    logic [31:0] upset_word;
    logic [31:0] kept_words [1024];

    initial begin
        foreach (model_deadline[t]) begin
            model_deadline[t] = -1;
        end
        busy_kind = -1;
        busy_max = '{0, 0, 0, 0};
        busy_min = '{1000000, 1000000, 1000000, 1000000};
        model_size = 0;
        outstanding = 0;
        errors = 0;
        tick_div = 20'd0;
        wait_cycles(20);
        rst_n = 1'b1;
        while (!init_done) begin
            @(negedge clk);
        end

        // the last sweep write lands at this falling edge
        @(negedge clk);
        check_structure("after init");

        // fill the heap with every timer, deadlines far away
        for (int t = 0; t < 1022; t++) begin
            free_timers.push_back(t);
        end
        free_timers.shuffle();
        while (free_timers.size() > 1) begin
            int a;
            int b;
            a = free_timers.pop_front();
            b = free_timers.pop_front();
            push(1, a, 20'd40000 + $urandom_range(0, 2000), 1, 1, b, 20'd40000 + $urandom_range(0, 2000));
        end
        settle();
        check_structure("full heap");
        $display("full heap: %0d entries, cycle %0d", armed_count, cycle);

        // deletes: the last node, then a hole in every level
        victim = int'(node_word(int'(dut.size)) >> 20 & 32'h3ff);
        push(0, victim, 0);
        settle();
        check_structure("delete of the last node");
        for (int level = 0; level < 10; level++) begin
            node = (1 << level) + $urandom_range(0, (1 << level) - 1);
            victim = int'(node_word(node) >> 20 & 32'h3ff);
            push(0, victim, 0);
            settle();
            check_structure($sformatf("delete at level %0d", level));
            // a deadline that sends the replacement up, then one that sends it down
            push(1, victim, 20'd39000);
            settle();
            check_structure($sformatf("early insert after level %0d", level));
            push(0, victim, 0);
            settle();
            push(0, victim, 0);
            settle();
            check_structure($sformatf("second delete at level %0d", level));
        end
        $display("deletes done, cycle %0d", cycle);

        // random traffic with expiries, evt_ready toggling
        while (timebase < 20'd30000) begin
            @(negedge clk);
        end
        fork
            begin
                repeat (40000) begin
                    @(negedge clk);
                    evt_ready = ($urandom_range(0, 3) != 0);
                end
                evt_ready = 1'b1;
            end
            begin
                repeat (3000) begin
                    int t;
                    t = $urandom_range(0, 1021);
                    if ($urandom_range(0, 2) == 0) begin
                        push(0, t, 0, 1, 1, t, int'(timebase) + $urandom_range(0, 20000));
                    end else if ($urandom_range(0, 1) == 0) begin
                        push(0, t, 0);
                    end else begin
                        bit armed;
                        armed = model_deadline[t] >= 0;
                        foreach (pending_timer[i]) begin
                            if (pending_timer[i] == t) begin
                                armed = pending_insert[i] != 0;
                            end
                        end
                        if (!armed) begin
                            push(1, t, int'(timebase) + $urandom_range(0, 20000));
                        end
                    end
                    wait_cycles($urandom_range(0, 12));
                end
            end
        join
        settle();
        check_structure("random traffic");
        $display("random traffic: %0d events, %0d cancelled, %0d armed, cycle %0d", events_seen, cancels_seen, armed_count, cycle);

        // drain everything through expiries
        while (dut.size != 0) begin
            @(negedge clk);
        end
        settle();
        check_structure("drained");

        // cancel by a pending delete from the pipe
        push(1, 77, int'(timebase) + 40);
        settle();
        pending_delete_valid = 4'b0100;
        pending_delete_timer[2] = 10'd77;
        while (dut.size != 0) begin
            @(negedge clk);
        end
        pending_delete_valid = '0;
        push(0, 77, 0);
        settle();
        check_structure("cancel");
        if (cancels_seen == 0) begin
            fail("no cancelled expiry");
        end

        // expiry latency with the heap idle
        worst_latency = 0;
        for (int trial = 0; trial < 6; trial++) begin
            tick_div = 20'(trial % 3);
            reached = timebase + 20'd25;
            push(1, 200 + trial, int'(reached));
            settle();
            while (timebase != reached) begin
                @(negedge clk);
            end
            latency = 0;
            while (!(evt_valid && evt_ready)) begin
                @(negedge clk);
                latency++;
            end
            latency++;
            if (latency > worst_latency) begin
                worst_latency = latency;
            end
            settle();
        end
        $display("FIGURE expiry_latency_cycles %0d", worst_latency);
        if (worst_latency > 3) begin
            fail("expiry latency above 3");
        end
        tick_div = 20'd0;

        // position parity error: the next position write is the insert's
        for (int t = 300; t < 340; t++) begin
            push(1, t, int'(timebase) + 100000 + t);
        end
        settle();
        inject_pos_mask = 32'h0001_0001;
        inject_pos_arm = 1'b1;
        push(1, 500, int'(timebase) + 150000);
        while (inject_pos_arm) begin
            @(negedge clk);
        end
        settle();
        logs_seen = 0;
        push(0, 500, 0);
        settle();
        check_structure("position parity error");
        if (logs_seen != 1 || last_log != {1'b1, 1'b0, 1'b1, 10'd250}) begin
            fail($sformatf("position parity log %h, %0d logs", last_log, logs_seen));
        end

        // position that names another slot with good parity: a mismatch
        inject_pos_mask = 32'h0003_0003;
        inject_pos_arm = 1'b1;
        push(1, 501, int'(timebase) + 150010);
        while (inject_pos_arm) begin
            @(negedge clk);
        end
        settle();
        node = find_node(501);
        logs_seen = 0;
        push(0, 501, 0);
        settle();
        check_structure("position mismatch");
        if (logs_seen != 1 || last_log[12:10] != 3'b110) begin
            fail($sformatf("mismatch log %h, %0d logs", last_log, logs_seen));
        end

        // heap word parity error in memory, found through the delete's slot check
        for (int t = 340; t < 500; t++) begin
            push(1, t, int'(timebase) + 100200 + t);
        end
        settle();
        inject_heap_mask = 32'h0000_0004;
        inject_heap_arm = 1'b1;
        push(1, 600, int'(timebase) + 150900);
        while (inject_heap_arm) begin
            @(negedge clk);
        end
        settle();
        node = find_node(600);
        logs_seen = 0;
        model_deadline[600] = int'(node_word(node) & 32'hfffff);
        push(0, 600, 0);
        settle();
        check_structure("heap parity error");
        if (logs_seen != 1 || last_log != {3'b000, 10'(node - 1)}) begin
            fail($sformatf("heap parity log %h, %0d logs, node %0d", last_log, logs_seen, node));
        end

        // timebase hold: the event that waits on the link stops the timebase 2^17 ticks after its deadline
        evt_ready = 1'b0;
        while (dut.size != 0 || evt_valid) begin
            evt_ready = 1'b1;
            @(negedge clk);
        end
        evt_ready = 1'b0;
        push(1, 700, int'(timebase) + 10);
        push(1, 701, int'(timebase) + 20);
        settle();
        while (!evt_valid) begin
            @(negedge clk);
        end
        reached = evt_data[19:0];
        wait_cycles(140000);
        held_at = timebase;
        if (held_at != reached + 20'h20000) begin
            fail($sformatf("timebase held at %0d, deadline %0d", held_at, reached));
        end
        evt_ready = 1'b1;
        wait_cycles(100);
        if (timebase == held_at) begin
            fail("timebase did not go on");
        end
        settle();
        check_structure("hold");

        // parity error met by a sift: the parent of the new node has a bad parity bit
        for (int t = 0; t < 127; t++) begin
            push(1, t, int'(timebase) + 100000 + t);
        end
        settle();
        inject_heap_mask = 32'h8000_0000;
        inject_heap_arm = 1'b1;
        push(1, 127, int'(timebase) + 100200);
        while (inject_heap_arm) begin
            @(negedge clk);
        end
        settle();
        drop_upset(127);
        for (int t = 128; t < 255; t++) begin
            push(1, t, int'(timebase) + 100300 + t);
        end
        settle();
        logs_seen = 0;
        push(1, 255, int'(timebase) + 1000);
        settle();
        check_structure("sift parity error");
        if (logs_seen != 1 || last_log != {3'b000, 10'd127}) begin
            fail($sformatf("sift parity log %h, %0d logs", last_log, logs_seen));
        end

        // a pop's sift-down meets an upset child beside the next timer to leave
        while (dut.size != 0) begin
            @(negedge clk);
        end
        settle();
        push(1, 0, int'(timebase) + 6000);
        for (int t = 1; t < 128; t++) begin
            push(1, t, int'(timebase) + 8000 + t);
        end
        settle();
        inject_heap_mask = 32'h0008_0000;
        inject_heap_arm = 1'b1;
        push(1, 128, int'(timebase) + 8128);
        while (inject_heap_arm) begin
            @(negedge clk);
        end
        settle();
        drop_upset(128);
        for (int t = 129; t < 257; t++) begin
            push(1, t, int'(timebase) + 20000 + t);
        end
        settle();
        logs_seen = 0;
        while (model_deadline[0] >= 0) begin
            @(negedge clk);
        end
        settle();
        check_structure("upset child");
        if (logs_seen != 1 || last_log != {3'b000, 10'd128}) begin
            fail($sformatf("upset child log %h, %0d logs", last_log, logs_seen));
        end

        // a delete takes an upset last word, which is dropped
        inject_heap_mask = 32'h0000_0001;
        inject_heap_arm = 1'b1;
        push(1, 300, int'(timebase) + 30000);
        while (inject_heap_arm) begin
            @(negedge clk);
        end
        settle();
        drop_upset(300);
        logs_seen = 0;
        push(0, 200, 0);
        settle();
        check_structure("upset last word");
        if (logs_seen != 1 || last_log != {3'b000, 10'd255}) begin
            fail($sformatf("upset last word log %h, %0d logs", last_log, logs_seen));
        end
        while (dut.size != 0) begin
            @(negedge clk);
        end
        settle();
        check_structure("drained");

        // a delete just before an upset last word leaves its hole as the last node
        upset_node = 512;
        first_deadline = int'(timebase) + 12000;
        for (int t = 0; t < upset_node - 1; t++) begin
            push(1, t, first_deadline + t);
        end
        settle();
        inject_heap_mask = 32'h0000_0001;
        inject_heap_arm = 1'b1;
        push(1, upset_node - 1, first_deadline + upset_node - 1);
        while (inject_heap_arm) begin
            @(negedge clk);
        end
        settle();
        drop_upset(upset_node - 1);

        // rising deadlines into an empty heap leave the insert of order k in node k
        victim = upset_node - 2;
        node = find_node(victim);
        upset_word = node_word(upset_node);
        $display("hole before an upset last word: timer %0d in node %0d, upset word in node %0d of %0d",
                 victim, node, upset_node, dut.size);
        if (node != upset_node - 1 || int'(dut.size) != upset_node) begin
            fail($sformatf("timer %0d in node %0d of %0d", victim, node, dut.size));
        end
        if (upset_word[30] == ^upset_word[14:0]) begin
            fail($sformatf("node %0d not upset", upset_node));
        end
        for (int n = 1; n < upset_node - 1; n++) begin
            kept_words[n] = node_word(n);
        end

        logs_seen = 0;
        push(0, victim, 0);
        settle();
        check_structure("hole left as the last node");
        if (int'(dut.size) != upset_node - 2) begin
            fail($sformatf("size %0d after the drop, expected %0d", dut.size, upset_node - 2));
        end
        for (int n = 1; n < upset_node - 1; n++) begin
            if (node_word(n) != kept_words[n]) begin
                fail($sformatf("node %0d moved to %h from %h", n, node_word(n), kept_words[n]));
            end
        end
        if (logs_seen != 1 || last_log != {3'b000, 10'(upset_node - 1)}) begin
            fail($sformatf("hole before upset word log %h, %0d logs", last_log, logs_seen));
        end
        while (dut.size != 0) begin
            @(negedge clk);
        end
        settle();
        check_structure("drained after the hole case");

        $display("events %0d, cancelled %0d, cycles %0d", events_seen, cancels_seen, cycle);
        $display("cycles per operation, fewest and most: delete %0d %0d, insert %0d %0d, expiry %0d %0d, search %0d %0d",
                 busy_min[0], busy_max[0], busy_min[1], busy_max[1], busy_min[2], busy_max[2], busy_min[3], busy_max[3]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #40ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
