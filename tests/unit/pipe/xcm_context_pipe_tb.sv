`timescale 1ns / 1ps

module xcm_context_pipe_tb;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 grant_valid = 1'b0;
    logic [2:0]           grant_source = '0;
    logic [191:0]         grant_data = '0;
    logic                 result_room;
    logic [1:0]           credit_return;
    logic [1:0]           op_push;
    logic [1:0]           op_insert;
    logic [1:0][9:0]      op_timer;
    logic [1:0][19:0]     op_deadline;
    logic [3:0]           pending_delete_valid;
    logic [3:0][9:0]      pending_delete_timer;
    logic [19:0]          timebase = 20'hffff0;
    logic                 evt_valid = 1'b0;
    logic [31:0]          evt_data = '0;
    logic [7:0][17:0]     class_ticks;
    logic [3:0][31:0]     inject_ctx_mask = '0;
    logic                 inject_ctx_arm = 1'b0;
    logic                 inject_ctx_used;
    logic [1:0]           ctx_error_corrected;
    logic [1:0]           ctx_error_uncorrectable;
    logic [8:0]           ctx_error_xid;
    logic                 res_valid;
    logic                 res_ready = 1'b1;
    logic [63:0]          res_data;
    logic                 init_done;

    always #6.275 clk = !clk;

    xcm_context_pipe dut (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .scan_en                 (1'b0),
        .grant_valid             (grant_valid),
        .grant_source            (grant_source),
        .grant_data              (grant_data),
        .result_room             (result_room),
        .credit_return           (credit_return),
        .op_push                 (op_push),
        .op_insert               (op_insert),
        .op_timer                (op_timer),
        .op_deadline             (op_deadline),
        .pending_delete_valid    (pending_delete_valid),
        .pending_delete_timer    (pending_delete_timer),
        .timebase                (timebase),
        .evt_valid               (evt_valid),
        .evt_data                (evt_data),
        .class_ticks             (class_ticks),
        .inject_ctx_mask         (inject_ctx_mask),
        .inject_ctx_arm          (inject_ctx_arm),
        .inject_ctx_used         (inject_ctx_used),
        .ctx_error_corrected     (ctx_error_corrected),
        .ctx_error_uncorrectable (ctx_error_uncorrectable),
        .ctx_error_xid           (ctx_error_xid),
        .res_valid               (res_valid),
        .res_ready               (res_ready),
        .res_data                (res_data),
        .init_done               (init_done)
    );

    initial begin
        for (int k = 0; k < 8; k++) begin
            class_ticks[k] = (k == 7) ? 18'h3ffff : 18'(1000 * k + 7);
        end
    end

    // reference code, built from bit positions
    function automatic logic [63:0] encode(logic [56:0] data);
        logic [63:0] placed;
        logic [5:0]  check;
        int          index;
        placed = '0;
        index = 0;
        for (int position = 1; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                placed[position] = data[index];
                index++;
            end
        end
        check = '0;
        for (int position = 1; position < 64; position++) begin
            for (int k = 0; k < 6; k++) begin
                if (((position >> k) & 1) == 1) begin
                    check[k] ^= placed[position];
                end
            end
        end
        return {^{data, check}, check, data};
    endfunction

    function automatic void decode(input logic [63:0] word, output logic [56:0] data, output logic corrected,
                                   output logic uncorrectable);
        logic [63:0] placed;
        logic [5:0]  syndrome;
        int          index;
        placed = '0;
        index = 0;
        for (int position = 1; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                placed[position] = word[index];
                index++;
            end
        end
        for (int k = 0; k < 6; k++) begin
            placed[1 << k] = word[57 + k];
        end
        syndrome = '0;
        for (int position = 1; position < 64; position++) begin
            if (placed[position]) begin
                syndrome ^= 6'(position);
            end
        end
        corrected = ^word;
        uncorrectable = !corrected && syndrome != 0;
        if (corrected && syndrome != 0) begin
            placed[syndrome] = !placed[syndrome];
        end
        index = 0;
        for (int position = 1; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                data[index] = placed[position];
                index++;
            end
        end
    endfunction

    // model state
    logic [63:0] stored0 [512];
    logic [63:0] stored1 [512];
    logic        model_inject;
    logic [63:0] expected_result [$];
    logic [3:0]  expected_log [$];
    logic [13:0] expected_ops [$];
    logic [35:0] expected_ticks [$];
    int          errors = 0;
    int          results = 0;
    int          injections_used = 0;
    int          model_injections = 0;
    int          cycle = 0;
    int          status_seen [32];
    int          ecc_seen [4];
    int          flags_seen = 0;
    int          spacing_seen [8];
    int          last_grant [512];
    logic [19:0] timebase_before;

    task automatic fail(string message);
        errors++;
        if (errors < 20) begin
            $display("FAIL at cycle %0d: %s", cycle, message);
        end
    endtask

    function automatic void model_write(logic [8:0] exchange, logic [56:0] sequence_word, logic [56:0] exchange_word);
        logic [63:0] word0;
        logic [63:0] word1;
        word0 = encode(sequence_word);
        word1 = encode(exchange_word);
        if (model_inject) begin
            word0 ^= {inject_ctx_mask[1], inject_ctx_mask[0]};
            word1 ^= {inject_ctx_mask[3], inject_ctx_mask[2]};
            model_inject = 1'b0;
            model_injections++;
        end
        stored0[exchange] = word0;
        stored1[exchange] = word1;
    endfunction

    // The model takes each operation whole, in grant order, which is what the
    // forwarding must reproduce.
    task automatic model_operation(logic [2:0] source, logic [191:0] data);
        logic        command;
        logic [15:0] id_field;
        logic [8:0]  exchange;
        logic [3:0]  status;
        logic [1:0]  ecc;
        logic [56:0] sequence_word;
        logic [56:0] exchange_word;
        logic [1:0]  corrected;
        logic [1:0]  uncorrectable;
        logic        received;
        logic        originator;
        logic [23:0] remote;
        logic        write;
        logic [63:0] result;
        logic [1:0]  push;
        logic [1:0]  insert;
        logic [1:0]  timer;
        logic [1:0][17:0] ticks;
        logic [2:0]  opcode;
        logic        read;
        logic        flag;

        command = source == 3'd4;
        opcode = data[119:117];
        received = !source[0];
        originator = received == data[119];
        id_field = command ? data[116:101] : (originator ? data[63:48] : data[47:32]);
        exchange = id_field[8:0];
        remote = received ? data[151:128] : data[183:160];
        corrected = '0;
        uncorrectable = '0;
        write = 1'b0;
        push = '0;
        insert = '0;
        timer = 2'b10;
        ticks = '0;
        flag = 1'b0;
        read = !(command && (opcode == 0 || opcode > 4)) && id_field <= 510;
        sequence_word = '0;
        exchange_word = '0;
        if (read) begin
            decode(stored0[exchange], sequence_word, corrected[0], uncorrectable[0]);
            decode(stored1[exchange], exchange_word, corrected[1], uncorrectable[1]);
        end
        ecc = |uncorrectable ? 2'd2 : {1'b0, |corrected};

        if (!command) begin
            if (!read) status = 1;
            else if (|uncorrectable) status = 2;
            else if (exchange_word[1:0] != 1) status = 3;
            else if (source[1] != exchange_word[2]) status = 4;
            else if (originator != exchange_word[3]) status = 5;
            else if (remote != exchange_word[28:5]) status = 6;
            else if (sequence_word[56] && data[95:88] != sequence_word[55:48]) status = 7;
            else if (!sequence_word[56] && received == exchange_word[4]) status = 8;
            else if (data[79:64] != sequence_word[47:32]) status = 9;
            else if (data[31:0] != sequence_word[31:0]) status = 10;
            else status = 0;
            if (status == 0) begin
                if (data[115]) begin
                    sequence_word[56] = 1'b0;
                    sequence_word[31:0] = 0;
                    if (data[112]) begin
                        exchange_word[4] = received;
                    end
                end else begin
                    sequence_word[56] = 1'b1;
                    sequence_word[31:0] = data[31:0] + 32'(exchange_word[40:29]);
                end
                sequence_word[55:48] = data[95:88];
                sequence_word[47:32] = data[79:64] + 1;
            end
            write = read && !(|uncorrectable) && (status == 0 || |corrected);
            result = {1'b0, source[1:0], status, ecc, exchange, data[79:64], data[95:88], 22'd0};
        end else begin
            if (opcode == 0 || opcode > 4) status = 11;
            else if (!read) status = 1;
            else if (opcode == 4) status = (|uncorrectable || exchange_word[1:0] == 1) ? 4'd0 : 4'd3;
            else if (|uncorrectable) status = 2;
            else if (opcode == 1 ? exchange_word[1:0] != 0 : exchange_word[1:0] != 1) status = 3;
            else status = 0;
            if (status == 0) begin
                case (opcode)
                    1: begin
                        sequence_word = '0;
                        exchange_word = {10'd0, data[56:54], data[60:58], data[73:62], data[97:74], data[98], data[99], data[100], 2'd1};
                        push = {data[57], data[61]};
                        insert = 2'b11;
                        timer = 2'b10;
                        ticks[0] = class_ticks[data[60:58]];
                        ticks[1] = class_ticks[data[56:54]];
                    end
                    2: begin
                        push = 2'b11;
                        insert = 2'b10;
                        timer = {2{data[100]}};
                        ticks[1] = class_ticks[data[100] ? exchange_word[46:44] : exchange_word[43:41]];
                    end
                    default: begin
                        sequence_word = '0;
                        exchange_word = '0;
                        push = 2'b11;
                        insert = 2'b00;
                        timer = 2'b10;
                    end
                endcase
            end
            write = read && ((status == 0 && opcode != 2) || (|corrected && !(|uncorrectable)));
            if (evt_valid && evt_data[29:21] == exchange) begin
                for (int k = 0; k < 2; k++) begin
                    if (push[k] && !insert[k] && timer[k] == evt_data[20]) begin
                        flag = 1'b1;
                    end
                end
            end
            result = {1'b1, 2'd0, status, ecc, exchange, data[127:120], opcode, flag, flag ? evt_data[20:0] : 21'd0, 13'd0};
            expected_ops.push_back({push, insert, timer, 8'd0});
            expected_ticks.push_back({ticks[1], ticks[0]});
        end
        if (write) begin
            model_write(exchange, sequence_word, exchange_word);
        end
        expected_result.push_back(result);
        expected_log.push_back({corrected, uncorrectable});
    endtask

    // checks at each edge, on the values from before it
    logic [13:0] ops_front;
    logic [35:0] ticks_front;
    logic [3:0]  log_front;
    logic        command_in_c;

    always @(posedge clk) begin
        cycle++;
        if (rst_n && res_valid && res_ready) begin
            if (expected_result.size() == 0) begin
                fail("unexpected result");
            end else begin
                if (res_data !== expected_result[0]) begin
                    fail($sformatf("result %h, expected %h", res_data, expected_result[0]));
                end
                void'(expected_result.pop_front());
                results++;
                status_seen[{res_data[63], res_data[60:57]}]++;
                ecc_seen[res_data[56:55]]++;
                if (res_data[63] && res_data[34]) flags_seen++;
            end
        end
        if (rst_n && dut.c_valid) begin
            log_front = expected_log.pop_front();
            if ({ctx_error_corrected, ctx_error_uncorrectable} !== log_front) begin
                fail($sformatf("log %b %b, expected %b", ctx_error_corrected, ctx_error_uncorrectable, log_front));
            end
            if ((|log_front) && ctx_error_xid !== dut.c_exchange) begin
                fail("log exchange");
            end
        end else if (rst_n && (ctx_error_corrected !== 2'b00 || ctx_error_uncorrectable !== 2'b00)) begin
            fail("log without operation");
        end
        command_in_c = rst_n && dut.c_valid && dut.c_command;
        if (command_in_c) begin
            ops_front = (dut.w_valid && dut.w_command) ? expected_ops[1] : expected_ops[0];
            for (int k = 0; k < 2; k++) begin
                if (pending_delete_valid[k] !== (ops_front[12 + k] && !ops_front[10 + k])) begin
                    fail("pending delete in C");
                end
                if (pending_delete_valid[k] && pending_delete_timer[k] !== {dut.c_exchange, ops_front[8 + k]}) begin
                    fail("pending delete timer in C");
                end
            end
        end else if (rst_n && pending_delete_valid[1:0] !== 2'b00) begin
            fail("pending delete without command");
        end
        if (rst_n && dut.w_valid && dut.w_command) begin
            ops_front = expected_ops.pop_front();
            ticks_front = expected_ticks.pop_front();
            if (op_push !== ops_front[13:12]) begin
                fail($sformatf("push %b, expected %b", op_push, ops_front[13:12]));
            end
            if (credit_return !== 2'(2 - ops_front[13] - ops_front[12])) begin
                fail("credit return");
            end
            for (int k = 0; k < 2; k++) begin
                if (op_push[k]) begin
                    if (op_insert[k] !== ops_front[10 + k] || op_timer[k] !== {dut.w_address, ops_front[8 + k]}) begin
                        fail($sformatf("operation %0d: insert %b timer %h", k, op_insert[k], op_timer[k]));
                    end
                    if (op_insert[k] && op_deadline[k] !== 20'(timebase_before + ticks_front[18 * k +: 18])) begin
                        fail($sformatf("deadline %h, expected %h", op_deadline[k], 20'(timebase_before + ticks_front[18 * k +: 18])));
                    end
                end
                if (pending_delete_valid[2 + k] !== (op_push[k] && !op_insert[k]) ||
                    (pending_delete_valid[2 + k] && pending_delete_timer[2 + k] !== op_timer[k])) begin
                    fail("pending delete in W");
                end
            end
        end else if (rst_n && (op_push !== 2'b00 || credit_return !== 2'b00 || pending_delete_valid[3:2] !== 2'b00)) begin
            fail("operation without command");
        end
        if (rst_n && inject_ctx_used) begin
            injections_used++;
            inject_ctx_arm <= 1'b0;
        end
        if (rst_n && $isunknown({res_valid, result_room, op_push, credit_return, pending_delete_valid, inject_ctx_used,
                                  ctx_error_corrected, ctx_error_uncorrectable, init_done})) begin
            fail("unknown control output");
        end
        timebase_before = timebase;
    end

    // driving
    int gap = 0;
    logic [191:0] pending_data;

    task automatic send(logic [2:0] source, logic [191:0] data);
        while (!result_room) begin
            @(negedge clk);
        end
        grant_valid = 1'b1;
        grant_source = source;
        grant_data = data;
        @(posedge clk);
        model_operation(source, data);
        begin
            logic [15:0] id_field;
            id_field = source == 3'd4 ? data[116:101] : (((!source[0]) == data[119]) ? data[63:48] : data[47:32]);
            if (id_field <= 510) begin
                if (last_grant[id_field[8:0]] != 0 && cycle - last_grant[id_field[8:0]] < 8) begin
                    spacing_seen[cycle - last_grant[id_field[8:0]]]++;
                end
                last_grant[id_field[8:0]] = cycle;
            end
        end
        @(negedge clk);
        grant_valid = 1'b0;
        grant_data = {6{$urandom()}};
        grant_source = 3'($urandom());
    endtask

    task automatic idle(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic drain();
        while (expected_result.size() != 0) begin
            @(negedge clk);
        end
        idle(8);
    endtask

    function automatic logic [191:0] command_word(logic [2:0] opcode, logic [15:0] exchange, logic port, logic role,
                                                  logic initiative, logic [23:0] remote, logic [11:0] payload,
                                                  logic [1:0] arm, logic [2:0] class0, logic [2:0] class1);
        logic [191:0] word;
        word = {64'($urandom()), 64'($urandom()), 64'($urandom())};
        word[127:120] = 8'($urandom());
        word[119:117] = opcode;
        word[116:101] = exchange;
        word[100] = port;
        word[99] = role;
        word[98] = initiative;
        word[97:74] = remote;
        word[73:62] = payload;
        word[61] = arm[0];
        word[60:58] = class0;
        word[57] = arm[1];
        word[56:54] = class1;
        return word;
    endfunction

    task automatic send_command(logic [2:0] opcode, int exchange, logic port = 0, logic role = 1,
                                logic initiative = 1, logic [23:0] remote = 24'h010203, logic [11:0] payload = 12'd2048,
                                logic [1:0] arm = 2'b11, logic [2:0] class0 = 3'd1, logic [2:0] class1 = 3'd2);
        send(3'd4, command_word(opcode, 16'(exchange), port, role, initiative, remote, payload, arm, class0, class1));
    endtask

    // A header that passes against the model's current context, then one
    // field spoiled when asked.
    function automatic logic [191:0] header_word(int exchange, output logic [2:0] source, input int spoil = 0,
                                                 input logic end_sequence = 0, input logic pass_initiative = 0);
        logic [191:0] word;
        logic [56:0]  sequence_word;
        logic [56:0]  exchange_word;
        logic         corrected;
        logic         uncorrectable;
        logic         sent;
        logic         exchange_context;
        word = {64'($urandom()), 64'($urandom()), 64'($urandom())};
        decode(stored0[exchange], sequence_word, corrected, uncorrectable);
        decode(stored1[exchange], exchange_word, corrected, uncorrectable);
        sent = sequence_word[56] ? 1'($urandom()) : exchange_word[4];
        if (spoil == 5) begin
            sent = !sent;
        end
        source = {1'b0, exchange_word[2], sent};
        exchange_context = sent ? !exchange_word[3] : exchange_word[3];
        word[119] = exchange_context;
        word[115] = end_sequence;
        word[112] = pass_initiative;
        if (exchange_word[3]) begin
            word[63:48] = 16'(exchange);
        end else begin
            word[47:32] = 16'(exchange);
        end
        if (sent) begin
            word[183:160] = exchange_word[28:5];
        end else begin
            word[151:128] = exchange_word[28:5];
        end
        word[95:88] = sequence_word[56] ? sequence_word[55:48] : 8'($urandom());
        word[79:64] = sequence_word[47:32];
        word[31:0] = sequence_word[31:0];
        case (spoil)
            1: source[1] = !source[1];
            2: begin
                word[119] = !word[119];
                word[63:48] = 16'(exchange);
                word[47:32] = 16'(exchange);
            end
            3: begin
                if (sent) word[183:160] ^= 24'h1000; else word[151:128] ^= 24'h1000;
            end
            4: word[95:88] ^= 8'h10;
            6: word[79:64] ^= 16'h8;
            7: word[31:0] ^= 32'h100;
            8: begin
                word[63:48] = 16'd511 + 16'($urandom_range(0, 2));
                word[47:32] = word[63:48];
            end
            default: ;
        endcase
        return word;
    endfunction

    task automatic send_header(int exchange, int spoil = 0, logic end_sequence = 0, logic pass_initiative = 0);
        logic [191:0] word;
        logic [2:0]   source;
        word = header_word(exchange, source, spoil, end_sequence, pass_initiative);
        send(source, word);
    endtask

    int open_exchanges [$];

    task automatic open_exchange(int exchange);
        send_command(3'd1, exchange, 1'($urandom()), 1'($urandom()), 1'($urandom()), 24'($urandom()),
                     12'($urandom_range(1, 4095)), 2'($urandom()), 3'($urandom()), 3'($urandom()));
    endtask

    logic random_ready = 1'b0;
    logic hold_results = 1'b0;

    always @(negedge clk) begin
        res_ready <= !hold_results && (!random_ready || $urandom_range(0, 3) != 0);
    end

    initial begin
        int start_cycle;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        start_cycle = cycle;
        repeat (100) @(negedge clk);
        // an injection armed during the sweep waits for the first operation's write
        inject_ctx_mask = '0;
        inject_ctx_mask[2][3] = 1'b1;
        inject_ctx_arm = 1'b1;
        while (!init_done) begin
            @(negedge clk);
        end
        $display("init_done after %0d cycles", cycle - start_cycle);
        for (int x = 0; x < 512; x++) begin
            stored0[x] = encode('0);
            stored1[x] = encode(x == 511 ? 57'd2 : 57'd0);
        end
        model_inject = 1'b1;

        // free contexts and reserved IDs
        send_command(3'd2, 5);
        send_command(3'd3, 6);
        send_command(3'd4, 7);
        send_command(3'd1, 511);
        send_command(3'd1, 600);
        send_command(3'd0, 5);
        send_command(3'd6, 700);
        send_header(8);
        send_header(9, 8);
        drain();

        // opens, then command state errors
        for (int x = 0; x < 12; x++) begin
            open_exchange(x);
        end
        send_command(3'd1, 3);
        send_command(3'd2, 3, 1'b0);
        send_command(3'd2, 4, 1'b1);
        send_command(3'd2, 20, 1'b1);
        send_command(3'd3, 11);
        send_command(3'd4, 10);
        send_command(3'd4, 10);
        send_command(3'd3, 10);
        open_exchange(10);
        open_exchange(11);
        drain();

        // one exchange at every spacing, with other exchanges or bubbles between
        for (int spacing = 1; spacing <= 7; spacing++) begin
            for (int round = 0; round < 12; round++) begin
                send_header(0, (round % 5 == 3) ? 6 : 0, round % 4 == 3, round % 8 == 7);
                for (int k = 1; k < spacing; k++) begin
                    if (round % 2 == 0) begin
                        send_header(1 + k);
                    end else begin
                        idle(1);
                    end
                end
            end
        end
        drain();

        // two exchanges interleaved at spacing 1 with commands among them
        for (int round = 0; round < 40; round++) begin
            send_header(0, 0, round % 3 == 2);
            send_header(1);
            if (round % 10 == 9) begin
                send_command(3'd2, 0, 1'(round));
            end
        end
        drain();

        // rearm straight after open, so the class comes through the bypass
        for (int spacing = 1; spacing <= 6; spacing++) begin
            send_command(3'd3, 9);
            open_exchange(9);
            idle(spacing - 1);
            send_command(3'd2, 9, 1'b0);
            send_command(3'd2, 9, 1'b1);
            drain();
        end

        // every check in turn
        for (int spoil = 1; spoil <= 8; spoil++) begin
            send_header(2, spoil);
            send_header(2);
        end
        drain();

        // single-bit errors in each word, then a double error and its abort
        for (int k = 0; k < 4; k++) begin
            inject_ctx_mask = '0;
            inject_ctx_mask[k][$urandom_range(0, 31)] = 1'b1;
            inject_ctx_arm = 1'b1;
            model_inject = 1'b1;
            send_header(3);
            drain();
            send_header(3);
            send_header(3);
            drain();
        end
        inject_ctx_mask = '0;
        inject_ctx_mask[0][4] = 1'b1;
        inject_ctx_mask[1][9] = 1'b1;
        inject_ctx_arm = 1'b1;
        model_inject = 1'b1;
        send_header(4);
        drain();
        send_header(4);
        send_command(3'd2, 4, 1'b0);
        send_command(3'd1, 4);
        send_command(3'd4, 4);
        send_header(4);
        open_exchange(4);
        drain();
        inject_ctx_mask = '0;
        inject_ctx_mask[1][7] = 1'b1;
        inject_ctx_mask[1][9] = 1'b1;
        inject_ctx_arm = 1'b1;
        model_inject = 1'b1;
        send_command(3'd2, 4, 1'b1);
        send_header(5);
        drain();
        send_command(3'd4, 5);
        send_command(3'd4, 4);
        send_header(4);
        open_exchange(4);
        drain();
        inject_ctx_mask = '0;
        inject_ctx_mask[3][14] = 1'b1;
        inject_ctx_arm = 1'b1;
        model_inject = 1'b1;
        send_header(6);
        drain();
        inject_ctx_mask = '0;
        inject_ctx_mask[2][0] = 1'b1;
        inject_ctx_mask[3][31] = 1'b1;
        inject_ctx_arm = 1'b1;
        model_inject = 1'b1;
        send_header(6, 0, 1'b1);
        drain();
        send_header(6);
        send_command(3'd3, 6);
        send_command(3'd4, 6);
        drain();
        open_exchange(6);
        drain();
        send_command(3'd3, 6);
        send_header(6);
        open_exchange(6);
        drain();

        // an expiry on the event link as its timer is deleted
        evt_valid = 1'b1;
        evt_data = {2'b00, 9'd7, 1'b1, 20'h12345};
        send_command(3'd2, 7, 1'b0);
        send_command(3'd2, 7, 1'b1);
        send_command(3'd3, 7);
        send_command(3'd3, 8);
        drain();
        evt_valid = 1'b0;
        open_exchange(7);
        drain();

        // random traffic over a few exchanges, with the result link stalling
        random_ready = 1'b1;
        for (int round = 0; round < 3000; round++) begin
            int exchange;
            int choice;
            exchange = $urandom_range(0, 11);
            choice = $urandom_range(0, 99);
            if (round % 400 == 399) begin
                hold_results = 1'b1;
                idle(30);
                hold_results = 1'b0;
            end
            if (choice < 70) begin
                send_header(exchange, ($urandom_range(0, 9) == 0) ? $urandom_range(1, 8) : 0,
                            $urandom_range(0, 3) == 0, 1'($urandom()));
            end else if (choice < 78) begin
                open_exchange(exchange);
            end else if (choice < 86) begin
                send_command(3'd2, exchange, 1'($urandom()));
            end else if (choice < 90) begin
                send_command(3'd3, exchange);
            end else if (choice < 93) begin
                send_command(3'd4, exchange);
            end else if (choice < 95) begin
                send_command(3'($urandom()), $urandom_range(0, 515));
            end else begin
                idle($urandom_range(1, 3));
            end
            if (round % 25 == 0) begin
                timebase = timebase + 20'd1;
            end
        end
        random_ready = 1'b0;
        drain();

        if (injections_used != model_injections) begin
            fail($sformatf("%0d injections used, model has %0d", injections_used, model_injections));
        end
        if (expected_result.size() != 0 || expected_ops.size() != 0 || expected_log.size() != 0) begin
            fail("leftover expectations");
        end
        $write("status (header 0-10, command 16-27):");
        for (int k = 0; k < 32; k++) if (status_seen[k] != 0) $write(" %0d:%0d", k, status_seen[k]);
        $display("");
        $display("ecc fields %0d %0d %0d, event flags %0d", ecc_seen[0], ecc_seen[1], ecc_seen[2], flags_seen);
        $write("same exchange at spacing:");
        for (int k = 1; k < 8; k++) $write(" %0d:%0d", k, spacing_seen[k]);
        $display("");
        $display("%0d results checked, %0d injections, %0d errors", results, injections_used, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #200us;
        $display("BENCH FAIL watchdog: %0d results, %0d expected, room %b valid %b", results, expected_result.size(), result_room, res_valid);
        $finish;
    end

endmodule
