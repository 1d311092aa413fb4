`timescale 1ns / 1ps

module apb_tb;

    localparam real CLK_HALF = 6.275;
    localparam real PCLK_HALF = 10.0;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int APB_RESET_CYCLES = 8;

    logic clk = 1'b0;
    logic apb_pclk = 1'b0;
    logic rst_n = 1'b1;
    logic apb_presetn = 1'b1;

    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic        core_rst_n;
    logic        apb_rst_n;
    logic        core_rst_apb_n;
    logic        reg_request;
    logic        reg_write;
    logic [11:0] reg_address;
    logic [31:0] reg_write_data;
    logic [31:0] reg_read_data;
    logic        reg_error;

    logic             init_done = 1'b0;
    logic [10:0]      armed_count = 11'd0;
    logic [19:0]      timebase = 20'd0;
    logic [19:0]      tick_div;
    logic [7:0][17:0] class_ticks;
    logic [3:0][31:0] inject_ctx_mask;
    logic             inject_ctx_arm;
    logic             inject_ctx_used = 1'b0;
    logic [31:0]      inject_heap_mask;
    logic             inject_heap_arm;
    logic             inject_heap_used = 1'b0;
    logic [31:0]      inject_pos_mask;
    logic             inject_pos_arm;
    logic             inject_pos_used = 1'b0;
    logic [1:0]       ctx_error_corrected = '0;
    logic [1:0]       ctx_error_uncorrectable = '0;
    logic [8:0]       ctx_error_xid = '0;
    logic             heap_error_valid = 1'b0;
    logic             heap_error_parity = 1'b0;
    logic             heap_error_mismatch = 1'b0;
    logic [12:0]      heap_error_info = '0;

    int errors = 0;
    int transfers = 0;
    int shortest_access = 1000;
    int longest_access = 0;
    int idle_shortest = 1000;
    int idle_longest = 0;
    bit from_idle = 1'b0;
    int core_accesses = 0;
    bit trace = 1'b0;

    // clocks, the apb clock with a random phase
    real pclk_offset;
    initial begin
        pclk_offset = real'($urandom_range(0, 19999)) / 1000.0;
        if ($value$plusargs("pclk_offset=%f", pclk_offset)) begin
        end
        $display("apb_pclk offset %0.3f ns", pclk_offset);
        #(pclk_offset);
        forever #(PCLK_HALF) apb_pclk = ~apb_pclk;
    end

    always #(CLK_HALF) clk = ~clk;

    xcm_reset_sync u_reset_core (
        .clk       (clk),
        .raw_rst_n (rst_n),
        .test_mode (1'b0),
        .rst_n     (core_rst_n)
    );

    xcm_reset_sync u_reset_apb (
        .clk       (apb_pclk),
        .raw_rst_n (apb_presetn),
        .test_mode (1'b0),
        .rst_n     (apb_rst_n)
    );

    xcm_reset_sync u_reset_core_apb (
        .clk       (apb_pclk),
        .raw_rst_n (rst_n),
        .test_mode (1'b0),
        .rst_n     (core_rst_apb_n)
    );

    xcm_apb_bridge u_apb (
        .apb_pclk       (apb_pclk),
        .apb_rst_n      (apb_rst_n),
        .core_rst_apb_n (core_rst_apb_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        .reg_error      (reg_error)
    );

    xcm_registers u_regs (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .reg_request             (reg_request),
        .reg_write               (reg_write),
        .reg_address             (reg_address),
        .reg_write_data          (reg_write_data),
        .reg_read_data           (reg_read_data),
        .reg_error               (reg_error),
        .init_done               (init_done),
        .armed_count             (armed_count),
        .timebase                (timebase),
        .tick_div                (tick_div),
        .class_ticks             (class_ticks),
        .inject_ctx_mask         (inject_ctx_mask),
        .inject_ctx_arm          (inject_ctx_arm),
        .inject_ctx_used         (inject_ctx_used),
        .inject_heap_mask        (inject_heap_mask),
        .inject_heap_arm         (inject_heap_arm),
        .inject_heap_used        (inject_heap_used),
        .inject_pos_mask         (inject_pos_mask),
        .inject_pos_arm          (inject_pos_arm),
        .inject_pos_used         (inject_pos_used),
        .ctx_error_corrected     (ctx_error_corrected),
        .ctx_error_uncorrectable (ctx_error_uncorrectable),
        .ctx_error_xid           (ctx_error_xid),
        .heap_error_valid        (heap_error_valid),
        .heap_error_parity       (heap_error_parity),
        .heap_error_mismatch     (heap_error_mismatch),
        .heap_error_info         (heap_error_info)
    );

    // register model
    logic [19:0] model_tick_div;
    logic [17:0] model_class [8];
    logic [31:0] model_inject_ctx [4];
    logic [31:0] model_inject_heap;
    logic [31:0] model_inject_pos;
    logic [2:0]  model_arm;
    logic [7:0]  model_count [4];
    logic [31:0] model_ctx_log;
    logic [31:0] model_heap_log;

    task automatic model_reset();
        model_tick_div = '0;
        model_inject_heap = '0;
        model_inject_pos = '0;
        model_arm = '0;
        model_ctx_log = '0;
        model_heap_log = '0;
        for (int k = 0; k < 8; k++) begin
            model_class[k] = 18'd1;
        end
        for (int k = 0; k < 4; k++) begin
            model_inject_ctx[k] = '0;
            model_count[k] = '0;
        end
    endtask

    function automatic bit mapped(logic [11:0] address);
        if (address[1:0] != 2'b00) begin
            return 1'b0;
        end
        if (address <= 12'h00C) begin
            return 1'b1;
        end
        if (address >= 12'h020 && address <= 12'h03C) begin
            return 1'b1;
        end
        if (address >= 12'h040 && address <= 12'h048) begin
            return 1'b1;
        end
        if (address >= 12'h060 && address <= 12'h078) begin
            return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic logic [31:0] model_read(logic [11:0] address);
        if (!mapped(address)) begin
            return 32'd0;
        end
        if (address >= 12'h020 && address <= 12'h03C) begin
            return {14'd0, model_class[address[4:2]]};
        end
        if (address >= 12'h060 && address <= 12'h06C) begin
            return model_inject_ctx[address[3:2]];
        end
        case (address)
            12'h000: return 32'h58434D01;
            12'h004: return {5'd0, armed_count, 15'd0, init_done};
            12'h008: return {12'd0, model_tick_div};
            12'h00C: return {12'd0, timebase};
            12'h040: return {model_count[3], model_count[2], model_count[1], model_count[0]};
            12'h044: return model_ctx_log;
            12'h048: return model_heap_log;
            12'h070: return model_inject_heap;
            12'h074: return model_inject_pos;
            12'h078: return {29'd0, model_arm};
            default: return 32'd0;
        endcase
    endfunction

    task automatic model_write(logic [11:0] address, logic [31:0] data);
        if (address >= 12'h020 && address <= 12'h03C && address[1:0] == 2'b00) begin
            model_class[address[4:2]] = (data[17:0] == 18'd0) ? 18'd1 : data[17:0];
        end
        if (address >= 12'h060 && address <= 12'h06C && address[1:0] == 2'b00) begin
            model_inject_ctx[address[3:2]] = data;
        end
        case (address)
            12'h008: model_tick_div = data[19:0];
            12'h040: begin
                for (int k = 0; k < 4; k++) begin
                    model_count[k] = '0;
                end
                model_ctx_log = '0;
                model_heap_log = '0;
            end
            12'h070: model_inject_heap = data;
            12'h074: model_inject_pos = data;
            12'h078: model_arm = data[2:0];
            default: begin
            end
        endcase
    endtask

    // the core performs an access: check it against the transfer that raised it, update the model
    logic [11:0] issued_address;
    logic [31:0] issued_data;
    logic        issued_write;
    bit          issued;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            model_reset();
        end else if (reg_request) begin
            core_accesses++;
            if (!issued || reg_address != issued_address || reg_write != issued_write || (issued_write && reg_write_data != issued_data)) begin
                $display("ERROR %0t: core access %h write %0b does not match the transfer issued", $time, reg_address, reg_write);
                errors++;
            end
            if (reg_write && mapped(reg_address)) begin
                model_write(reg_address, reg_write_data);
            end
            issued = 1'b0;
        end
    end

    // outputs toward the pipe and heap follow the model
    always @(negedge clk) begin
        #1;
        if (core_rst_n && !reg_request) begin
            if (tick_div != model_tick_div || inject_heap_mask != model_inject_heap || inject_pos_mask != model_inject_pos
                || {inject_pos_arm, inject_heap_arm, inject_ctx_arm} != model_arm) begin
                $display("ERROR %0t: register outputs differ from the model", $time);
                errors++;
            end
            for (int k = 0; k < 8; k++) begin
                if (class_ticks[k] != model_class[k]) begin
                    $display("ERROR %0t: class %0d output %h, model %h", $time, k, class_ticks[k], model_class[k]);
                    errors++;
                end
            end
            for (int k = 0; k < 4; k++) begin
                if (inject_ctx_mask[k] != model_inject_ctx[k]) begin
                    $display("ERROR %0t: context mask %0d output differs", $time, k);
                    errors++;
                end
            end
        end
    end

    // apb master; drives on the falling edge, pready is seen before the rising edge that samples it
    bit aborted;

    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error, output int access_cycles);
        aborted = 1'b0;
        read_data = '0;
        slave_error = 1'b0;
        access_cycles = 0;
        @(negedge apb_pclk);
        if (!apb_presetn) begin
            aborted = 1'b1;
            return;
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        issued_address = address;
        issued_write = write;
        issued_data = data;
        issued = 1'b1;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        access_cycles = 1;
        while (!apb_pready) begin
            @(negedge apb_pclk);
            access_cycles++;
            if (!apb_presetn) begin
                aborted = 1'b1;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                return;
            end
            if (access_cycles > 40) begin
                $display("ERROR %0t: transfer to %h hangs", $time, address);
                errors++;
                break;
            end
        end
        read_data = apb_prdata;
        slave_error = apb_pslverr;
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        transfers++;
    endtask

    // a transfer checked against the model
    task automatic checked(input bit write, input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        logic [31:0] expected;
        bit          slave_error;
        int          access_cycles;
        expected = model_read(address);
        transfer(write, address, data, read_data, slave_error, access_cycles);
        if (access_cycles < shortest_access) begin
            shortest_access = access_cycles;
        end
        if (access_cycles > longest_access) begin
            longest_access = access_cycles;
        end
        if (from_idle && access_cycles < idle_shortest) begin
            idle_shortest = access_cycles;
        end
        if (from_idle && access_cycles > idle_longest) begin
            idle_longest = access_cycles;
        end
        if (slave_error != !mapped(address)) begin
            $display("ERROR %0t: %h slave error %0b", $time, address, slave_error);
            errors++;
        end
        if (!write && read_data != expected) begin
            $display("ERROR %0t: read %h gave %h, expected %h", $time, address, read_data, expected);
            errors++;
        end
        if (!mapped(address) && read_data != 32'd0) begin
            $display("ERROR %0t: unmapped %h read data %h", $time, address, read_data);
            errors++;
        end
    endtask

    logic [11:0] all_addresses [$];
    logic [11:0] unmapped_addresses [$];

    task automatic read_all();
        foreach (all_addresses[k]) begin
            checked(1'b0, all_addresses[k], 32'd0);
        end
    endtask

    task automatic random_traffic(int count);
        for (int n = 0; n < count; n++) begin
            logic [11:0] address;
            int pick;
            pick = $urandom_range(0, 9);
            if (pick == 0) begin
                address = unmapped_addresses[$urandom_range(0, unmapped_addresses.size() - 1)];
            end else if (pick == 1) begin
                address = 12'($urandom);
            end else begin
                address = all_addresses[$urandom_range(0, all_addresses.size() - 1)];
            end
            if (address == 12'h040 && $urandom_range(0, 3) != 0) begin
                address = 12'h044;
            end
            from_idle = 1'($urandom);
            if (from_idle) begin
                repeat (8) @(negedge apb_pclk);
            end
            checked(1'($urandom), address, $urandom);
            from_idle = 1'b0;
        end
    endtask

    // wait until the apb side sees the core up
    task automatic settle();
        repeat (6) @(negedge apb_pclk);
    endtask

    task automatic core_reset(int cycles);
        rst_n = 1'b0;
        init_done = 1'b0;
        repeat (cycles) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
    endtask

    task automatic apb_reset(int cycles);
        apb_presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (cycles) @(posedge apb_pclk);
        #0.7;
        apb_presetn = 1'b1;
    endtask

    // error inputs, one clk cycle
    task automatic pulse_ctx_error(logic [1:0] corrected, logic [1:0] uncorrectable, logic [8:0] xid);
        @(negedge clk);
        ctx_error_corrected = corrected;
        ctx_error_uncorrectable = uncorrectable;
        ctx_error_xid = xid;
        @(negedge clk);
        ctx_error_corrected = '0;
        ctx_error_uncorrectable = '0;
        if (|{corrected, uncorrectable}) begin
            logic uncorrectable_seen;
            logic codeword;
            uncorrectable_seen = |uncorrectable;
            codeword = uncorrectable_seen ? uncorrectable[1] : corrected[1];
            model_ctx_log = {1'b1, 20'd0, uncorrectable_seen, codeword, xid};
            for (int k = 0; k < 2; k++) begin
                if (corrected[k] && model_count[0] != 8'hFF) begin
                    model_count[0]++;
                end
                if (uncorrectable[k] && model_count[1] != 8'hFF) begin
                    model_count[1]++;
                end
            end
        end
    endtask

    task automatic pulse_heap_error(logic parity, logic mismatch, logic [12:0] info);
        @(negedge clk);
        heap_error_valid = 1'b1;
        heap_error_parity = parity;
        heap_error_mismatch = mismatch;
        heap_error_info = info;
        @(negedge clk);
        heap_error_valid = 1'b0;
        model_heap_log = {1'b1, 18'd0, info};
        if (parity && model_count[2] != 8'hFF) begin
            model_count[2]++;
        end
        if (mismatch && model_count[3] != 8'hFF) begin
            model_count[3]++;
        end
    endtask

    // print the handshake of one transfer
    int pclk_count = 0;
    int clk_count = 0;
    always @(posedge apb_pclk) begin
        pclk_count++;
        if (trace) begin
            $display("%9.2f pclk %3d psel %0b penable %0b pready %0b request %0b ack_n_seen %0b core_down %0b", $realtime, pclk_count,
                     apb_psel, apb_penable, apb_pready, u_apb.request, u_apb.acknowledge_n_apb, u_apb.core_down);
        end
    end
    always @(posedge clk) begin
        clk_count++;
        if (trace) begin
            $display("%9.2f clk  %3d request_seen %0b reg_request %0b ack_n %0b", $realtime, clk_count,
                     u_apb.request_core, reg_request, u_apb.acknowledge_n);
        end
    end

    int refused;
    int completed;

    initial begin
        logic [31:0] read_data;
        bit          slave_error;
        int          access_cycles;

        for (int a = 0; a <= 12'h07C; a += 4) begin
            if (mapped(12'(a))) begin
                all_addresses.push_back(12'(a));
            end else begin
                unmapped_addresses.push_back(12'(a));
            end
        end
        unmapped_addresses.push_back(12'h001);
        unmapped_addresses.push_back(12'h022);
        unmapped_addresses.push_back(12'h063);
        unmapped_addresses.push_back(12'h080);
        unmapped_addresses.push_back(12'h420);
        unmapped_addresses.push_back(12'hFFC);
        model_reset();
        armed_count = 11'h5A5;
        timebase = 20'h9ABCD;

        // both resets from a random state, apb side released first
        #0.5;
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        #(37.1);
        apb_presetn = 1'b1;
        repeat (3) @(posedge apb_pclk);
        rst_n = 1'b1;
        settle();
        init_done = 1'b1;
        read_all();

        // one transfer traced
        trace = 1'b1;
        checked(1'b1, 12'h020, 32'h0001_2345);
        trace = 1'b0;

        random_traffic(400);
        read_all();

        // error counts and logs
        pulse_ctx_error(2'b01, 2'b00, 9'd17);
        pulse_ctx_error(2'b11, 2'b00, 9'd300);
        pulse_ctx_error(2'b01, 2'b10, 9'd511);
        pulse_heap_error(1'b1, 1'b0, 13'h1ABC);
        pulse_heap_error(1'b0, 1'b1, 13'h0401);
        read_all();
        for (int n = 0; n < 300; n++) begin
            pulse_ctx_error(2'($urandom), 2'($urandom), 9'($urandom));
            pulse_heap_error(1'($urandom), 1'($urandom), 13'($urandom));
        end
        read_all();
        checked(1'b1, 12'h040, 32'd0);
        read_all();

        // an error in the cycle of the clearing write is kept
        pulse_ctx_error(2'b10, 2'b00, 9'd5);
        fork
            checked(1'b1, 12'h040, 32'hFFFF_FFFF);
            begin
                @(posedge reg_request);
                @(negedge clk);
                ctx_error_corrected = 2'b01;
                ctx_error_xid = 9'd44;
                heap_error_valid = 1'b1;
                heap_error_parity = 1'b1;
                heap_error_mismatch = 1'b0;
                heap_error_info = 13'h0077;
                @(negedge clk);
                ctx_error_corrected = '0;
                heap_error_valid = 1'b0;
                heap_error_parity = 1'b0;
            end
        join
        model_count[0] = 8'd1;
        model_count[2] = 8'd1;
        model_ctx_log = {1'b1, 20'd0, 1'b0, 1'b0, 9'd44};
        model_heap_log = {1'b1, 18'd0, 13'h0077};
        read_all();

        // arm bits clear when used, and a write wins over a use in its cycle
        checked(1'b1, 12'h078, 32'h7);
        @(negedge clk);
        inject_heap_used = 1'b1;
        @(negedge clk);
        inject_heap_used = 1'b0;
        model_arm[1] = 1'b0;
        checked(1'b0, 12'h078, 32'd0);
        fork
            checked(1'b1, 12'h078, 32'h2);
            begin
                @(posedge reg_request);
                @(negedge clk);
                inject_ctx_used = 1'b1;
                inject_heap_used = 1'b1;
                @(negedge clk);
                inject_ctx_used = 1'b0;
                inject_heap_used = 1'b0;
            end
        join
        checked(1'b0, 12'h078, 32'd0);
        @(negedge clk);
        inject_heap_used = 1'b1;
        @(negedge clk);
        inject_heap_used = 1'b0;
        model_arm = 3'b000;
        checked(1'b0, 12'h078, 32'd0);

        // access while the core is held in reset: refused in the first access cycle, with no effect
        random_traffic(40);
        fork
            core_reset(60);
            begin
                repeat (4) @(negedge apb_pclk);
                for (int n = 0; n < 6; n++) begin
                    transfer(1'b1, 12'h024, 32'h3_0000 + n, read_data, slave_error, access_cycles);
                    if (!slave_error || access_cycles != 1 || read_data != 0) begin
                        $display("ERROR %0t: access in core reset: error %0b, %0d access cycles", $time, slave_error, access_cycles);
                        errors++;
                    end
                end
            end
        join
        settle();
        init_done = 1'b1;
        read_all();

        // first access after the core reset ends
        for (int phase = 0; phase < 6; phase++) begin
            random_traffic(10);
            core_reset(CORE_RESET_CYCLES);
            @(negedge apb_pclk);
            repeat (phase) @(negedge apb_pclk);
            transfer(1'b1, 12'h028, 32'h15, read_data, slave_error, access_cycles);
            $display("write %0d pclk cycles after the core reset ends: error %0b, %0d access cycles", phase, slave_error, access_cycles);
            if (phase >= 3 && slave_error) begin
                $display("ERROR: the apb side still sees the core in reset");
                errors++;
            end
            settle();
            init_done = 1'b1;
            read_all();
        end

        // core reset in each cycle of a transfer, at the minimum length
        refused = 0;
        completed = 0;
        for (int step = 0; step < 80; step++) begin
            logic [11:0] address;
            bit          write;
            random_traffic(3);
            address = all_addresses[$urandom_range(0, all_addresses.size() - 1)];
            write = 1'($urandom);
            fork
                transfer(write, address, $urandom, read_data, slave_error, access_cycles);
                begin
                    @(negedge apb_pclk);
                    #(real'(step) * 2.5 + 0.37);
                    core_reset(CORE_RESET_CYCLES);
                end
            join
            if (slave_error) begin
                refused++;
            end else begin
                completed++;
            end
            settle();
            init_done = 1'b1;
            // nothing of the dropped transfer may land after the reset
            read_all();
        end
        $display("core reset across a transfer: %0d refused, %0d completed", refused, completed);

        // apb reset in each cycle of a transfer
        for (int step = 0; step < 80; step++) begin
            logic [11:0] address;
            int          accesses_before;
            bit          reached;
            random_traffic(3);
            address = all_addresses[$urandom_range(0, all_addresses.size() - 1)];
            accesses_before = core_accesses;
            reached = 1'b0;
            fork
                transfer(1'b1, address, $urandom, read_data, slave_error, access_cycles);
                begin
                    @(negedge apb_pclk);
                    #(real'(step) * 2.5 + 0.61);
                    reached = u_apb.u_request_sync.first_stage | u_apb.request_core;
                    apb_reset(APB_RESET_CYCLES);
                end
            join
            if (!aborted && step < 40) begin
                $display("ERROR %0t: transfer finished across an apb reset", $time);
                errors++;
            end
            // check right after release, also through the first access cycle
            checked(1'b0, 12'h000, 32'd0);
            if (reached && core_accesses == accesses_before) begin
                $display("ERROR %0t: a request that had reached the core was not completed", $time);
                errors++;
            end
            if (core_accesses > accesses_before + 2) begin
                $display("ERROR %0t: one transfer gave several core accesses", $time);
                errors++;
            end
            read_all();
        end

        // both resets at their minimum lengths, in both orders and together
        for (int order = 0; order < 3; order++) begin
            random_traffic(5);
            fork
                begin
                    if (order == 2) begin
                        repeat (3) @(posedge apb_pclk);
                    end
                    core_reset(CORE_RESET_CYCLES);
                end
                begin
                    if (order == 1) begin
                        repeat (5) @(posedge clk);
                    end
                    apb_reset(APB_RESET_CYCLES);
                end
            join
            transfer(1'b1, 12'h030, 32'h2_2222, read_data, slave_error, access_cycles);
            $display("write right after both resets, order %0d: error %0b, %0d access cycles", order, slave_error, access_cycles);
            settle();
            init_done = 1'b1;
            read_all();
        end

        random_traffic(200);
        read_all();

        $display("%0d transfers, %0d core accesses, access phase %0d to %0d cycles of apb_pclk, %0d to %0d from idle",
                 transfers, core_accesses, shortest_access, longest_access, idle_shortest, idle_longest);
        if (errors == 0) begin
            $display("UNIT PASS apb");
        end else begin
            $display("UNIT FAIL apb, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
