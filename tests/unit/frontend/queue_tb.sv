`timescale 1ns / 1ps

module queue_tb;

    parameter int DEPTH = 2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic core_ready = 1'b0;
    logic result_room = 1'b0;

    logic [4:0]        in_valid = '0;
    logic [4:0]        in_ready;
    logic [3:0][191:0] header_in;
    logic [127:0]      command_in;
    logic [3:0]        header_head_valid;
    logic [3:0][191:0] header_head_data;
    logic              command_head_valid;
    logic [127:0]      command_head_data;
    logic [4:0]        pop;
    logic              grant_valid;
    logic [2:0]        grant_source;
    logic [191:0]      grant_data;
    logic [1:0]        credit_return = '0;
    logic              op_dequeue = 1'b0;

    int errors = 0;
    int sent [5];
    int granted [5];
    int last_source = 4;
    int credits = 8;
    int heap_queue = 0;
    int cycle = 0;
    int command_delay [$];
    int pushes_left [$];
    bit drain_enable = 1'b1;
    int drain_percent = 50;

    always #6.275 clk = ~clk;

    for (genvar s = 0; s < 4; s++) begin : g_header
        xcm_link_queue #(
            .WIDTH (192),
            .DEPTH (DEPTH)
        ) u_queue (
            .clk        (clk),
            .rst_n      (rst_n),
            .core_ready (core_ready),
            .in_valid   (in_valid[s]),
            .in_ready   (in_ready[s]),
            .in_data    (header_in[s]),
            .head_valid (header_head_valid[s]),
            .head_data  (header_head_data[s]),
            .pop        (pop[s])
        );
    end

    xcm_link_queue #(
        .WIDTH (128),
        .DEPTH (2)
    ) u_command (
        .clk        (clk),
        .rst_n      (rst_n),
        .core_ready (core_ready),
        .in_valid   (in_valid[4]),
        .in_ready   (in_ready[4]),
        .in_data    (command_in),
        .head_valid (command_head_valid),
        .head_data  (command_head_data),
        .pop        (pop[4])
    );

    xcm_arbiter u_arbiter (
        .clk           (clk),
        .rst_n         (rst_n),
        .core_ready    (core_ready),
        .result_room   (result_room),
        .header_valid  (header_head_valid),
        .header_data   (header_head_data),
        .command_valid (command_head_valid),
        .command_data  (command_head_data),
        .pop           (pop),
        .grant_valid   (grant_valid),
        .grant_source  (grant_source),
        .grant_data    (grant_data),
        .credit_return (credit_return),
        .op_dequeue    (op_dequeue)
    );

    function automatic logic [191:0] payload(int source, int number);
        logic [191:0] word;
        word = {6{32'(source * 1000003 + number * 7919)}};
        word[191:176] = 16'(source);
        word[15:0] = 16'(number);
        if (source == 4) begin
            word[191:128] = '0;
        end
        return word;
    endfunction

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            header_in[s] = payload(s, sent[s]);
        end
        command_in = payload(4, sent[4])[127:0];
    end

    // reference arbiter
    function automatic int expected_winner();
        logic [4:0] request;
        request = {command_head_valid & (credits >= 2), header_head_valid};
        for (int k = 1; k <= 5; k++) begin
            int source;
            source = (last_source + k) % 5;
            if (request[source]) begin
                return source;
            end
        end
        return -1;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            int winner;
            cycle++;
            if (u_arbiter.credits != 4'(credits)) begin
                $display("ERROR cycle %0d: credits %0d, arbiter %0d", cycle, credits, u_arbiter.credits);
                errors++;
            end
            winner = (core_ready && result_room) ? expected_winner() : -1;
            if (winner < 0) begin
                if (grant_valid || (pop != 0)) begin
                    $display("ERROR cycle %0d: grant with no eligible source", cycle);
                    errors++;
                end
            end else begin
                if (!grant_valid || (grant_source != 3'(winner)) || (pop != 5'(1 << winner))) begin
                    $display("ERROR cycle %0d: granted %0d (valid %0b, pop %b), expected %0d", cycle, grant_source, grant_valid, pop, winner);
                    errors++;
                end else if (grant_data != payload(winner, granted[winner])) begin
                    $display("ERROR cycle %0d: source %0d item %0d data mismatch", cycle, winner, granted[winner]);
                    errors++;
                end
                granted[winner]++;
                last_source = winner;
                if (winner == 4) begin
                    credits -= 2;
                    command_delay.push_back(5);
                end
            end
            for (int s = 0; s < 5; s++) begin
                if (in_valid[s] && in_ready[s]) begin
                    sent[s]++;
                end
            end
            credits += int'(credit_return) + int'(op_dequeue);
            heap_queue -= int'(op_dequeue);
            if (credits < 0 || credits > 8) begin
                $display("ERROR cycle %0d: credits %0d", cycle, credits);
                errors++;
            end
        end
    end

    // pipe and heap queue stand-ins
    always @(negedge clk) begin
        credit_return = 2'd0;
        op_dequeue = 1'b0;
        if (rst_n) begin
            for (int i = 0; i < command_delay.size(); i++) begin
                command_delay[i]--;
            end
            if (command_delay.size() > 0 && command_delay[0] == 0) begin
                int pushed;
                void'(command_delay.pop_front());
                pushed = $urandom_range(0, 2);
                credit_return = 2'(2 - pushed);
                heap_queue += pushed;
                if (heap_queue > 8) begin
                    $display("ERROR cycle %0d: heap operation queue holds %0d", cycle, heap_queue);
                    errors++;
                end
            end
            if (drain_enable && heap_queue > 0 && $urandom_range(0, 99) < drain_percent) begin
                op_dequeue = 1'b1;
            end
        end
    end

    // ready must be low one cycle after core_ready falls and while it is low
    logic core_ready_q;
    always @(posedge clk) begin
        core_ready_q <= core_ready;
        if (rst_n && !core_ready && !core_ready_q && (in_ready != 0)) begin
            $display("ERROR cycle %0d: in_ready %b while core_ready is low", cycle, in_ready);
            errors++;
        end
    end

    task automatic offer(input logic [4:0] mask, input int cycles, input int percent);
        for (int c = 0; c < cycles; c++) begin
            @(negedge clk);
            for (int s = 0; s < 5; s++) begin
                // valid stays up until the transfer
                if (!(in_valid[s] && !in_ready_seen[s])) begin
                    in_valid[s] = mask[s] && ($urandom_range(0, 99) < percent);
                end
            end
        end
    endtask

    logic [4:0] in_ready_seen;
    always @(posedge clk) begin
        in_ready_seen <= in_ready;
    end

    task automatic quiesce();
        @(negedge clk);
        in_valid = '0;
        repeat (40) @(negedge clk);
    endtask

    int accepted;
    int window;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // no ready start_count core_ready
        in_valid = 5'b11111;
        repeat (20) @(negedge clk);
        if (sent[0] + sent[1] + sent[2] + sent[3] + sent[4] != 0) begin
            $display("ERROR: transfers accepted start_count core_ready");
            errors++;
        end
        // every source starts at once, stream 0 goes first
        core_ready = 1'b1;
        result_room = 1'b1;
        repeat (10) @(negedge clk);
        quiesce();

        // one stream alone
        for (int s = 0; s < 5; s++) begin
            int start_count;
            start_count = sent[s];
            @(negedge clk);
            in_valid = 5'(1 << s);
            repeat (4) @(negedge clk);
            start_count = sent[s];
            window = 200;
            repeat (window) @(negedge clk);
            accepted = sent[s] - start_count;
            $display("stream %0d alone: %0d accepted in %0d cycles", s, accepted, window);
            if (s < 4 && DEPTH >= 2 && accepted != window) begin
                $display("ERROR: stream %0d not at full rate", s);
                errors++;
            end
            if (s < 4 && DEPTH == 1 && accepted < window / 2) begin
                $display("ERROR: stream %0d below half rate", s);
                errors++;
            end
            quiesce();
        end

        // all sources, strict turns
        drain_percent = 100;
        begin
            int start_count;
            @(negedge clk);
            in_valid = 5'b11111;
            repeat (10) @(negedge clk);
            start_count = granted[0] + granted[1] + granted[2] + granted[3] + granted[4];
            window = 500;
            repeat (window) @(negedge clk);
            accepted = granted[0] + granted[1] + granted[2] + granted[3] + granted[4] - start_count;
            $display("all sources: %0d grants in %0d cycles", accepted, window);
            if (accepted != window) begin
                $display("ERROR: grants below one per cycle");
                errors++;
            end
        end
        quiesce();

        // credits run out while the heap queue does not drain
        drain_enable = 1'b0;
        begin
            int start_count;
            int header_count;
            start_count = granted[4];
            header_count = granted[0] + granted[1] + granted[2] + granted[3];
            @(negedge clk);
            in_valid = 5'b11111;
            repeat (200) @(negedge clk);
            header_count = granted[0] + granted[1] + granted[2] + granted[3] - header_count;
            $display("credit stall: %0d commands and %0d headers granted with the heap queue held", granted[4] - start_count, header_count);
            if (header_count < 180) begin
                $display("ERROR: headers held up behind commands");
                errors++;
            end
            drain_enable = 1'b1;
            start_count = granted[4];
            repeat (100) @(negedge clk);
            if (granted[4] == start_count) begin
                $display("ERROR: commands did not resume");
                errors++;
            end
        end
        quiesce();

        // random traffic, room and drain
        drain_percent = 30;
        fork
            offer(5'b11111, 4000, 60);
            begin
                repeat (4000) begin
                    @(negedge clk);
                    result_room = ($urandom_range(0, 99) < 80);
                end
            end
        join
        result_room = 1'b1;
        quiesce();

        for (int s = 0; s < 5; s++) begin
            if (sent[s] != granted[s]) begin
                $display("ERROR: source %0d sent %0d, granted %0d", s, sent[s], granted[s]);
                errors++;
            end
        end
        $display("sent %0d %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3], sent[4]);

        if (errors == 0) begin
            $display("UNIT PASS queue depth %0d", DEPTH);
        end else begin
            $display("UNIT FAIL queue depth %0d, %0d errors", DEPTH, errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
