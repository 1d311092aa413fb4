`timescale 1ns / 1ps

module top_tb;

    logic clk = 1'b0;
    logic apb_pclk = 1'b0;
    logic rst_n = 1'b1;
    logic apb_presetn = 1'b1;

    logic [3:0]        header_valid = '0;
    logic [3:0]        header_ready;
    logic [3:0][191:0] header_data = '0;
    logic              cmd_valid = 1'b0;
    logic              cmd_ready;
    logic [127:0]      cmd_data = '0;
    logic              res_valid;
    logic              res_ready = 1'b1;
    logic [63:0]       res_data;
    logic              evt_valid;
    logic              evt_ready = 1'b1;
    logic [31:0]       evt_data;
    logic              apb_psel = 1'b0;
    logic              apb_penable = 1'b0;
    logic              apb_pwrite = 1'b0;
    logic [11:0]       apb_paddr = '0;
    logic [31:0]       apb_pwdata = '0;
    logic [31:0]       apb_prdata;
    logic              apb_pready;
    logic              apb_pslverr;
    logic [7:0]        scan_out;

    int errors = 0;
    int cycle = 0;
    int results = 0;
    int events = 0;

    always #6.275 clk = ~clk;

    initial begin
        #3.3;
        forever #10 apb_pclk = ~apb_pclk;
    end

    xcm dut (
        .hdr_rx0_valid (header_valid[0]),
        .hdr_rx0_ready (header_ready[0]),
        .hdr_rx0_data  (header_data[0]),
        .hdr_tx0_valid (header_valid[1]),
        .hdr_tx0_ready (header_ready[1]),
        .hdr_tx0_data  (header_data[1]),
        .hdr_rx1_valid (header_valid[2]),
        .hdr_rx1_ready (header_ready[2]),
        .hdr_rx1_data  (header_data[2]),
        .hdr_tx1_valid (header_valid[3]),
        .hdr_tx1_ready (header_ready[3]),
        .hdr_tx1_data  (header_data[3]),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_data      (cmd_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .evt_valid     (evt_valid),
        .evt_ready     (evt_ready),
        .evt_data      (evt_data),
        .apb_pclk      (apb_pclk),
        .apb_presetn   (apb_presetn),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        while (!apb_pready) begin
            @(negedge apb_pclk);
        end
        read_data = apb_prdata;
        if (apb_pslverr) begin
            $display("ERROR: slave error at %h", address);
            errors++;
        end
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic send_command(input logic [127:0] data);
        @(negedge clk);
        cmd_data = data;
        cmd_valid = 1'b1;
        @(posedge clk);
        while (!cmd_ready) begin
            @(posedge clk);
        end
        #1;
        cmd_valid = 1'b0;
    endtask

    task automatic send_header(input int stream, input logic [191:0] data);
        @(negedge clk);
        header_data[stream] = data;
        header_valid[stream] = 1'b1;
        @(posedge clk);
        while (!header_ready[stream]) begin
            @(posedge clk);
        end
        #1;
        header_valid[stream] = 1'b0;
    endtask

    // ready and valid outputs stay low in reset and during initialization
    bit init_seen = 1'b0;
    bit reset_seen = 1'b0;
    always @(posedge clk) begin
        cycle++;
        if (!rst_n && !reset_seen) begin
            reset_seen = 1'b1;
            cycle = 0;
        end
        if (reset_seen && cycle > 1 && !init_seen && (header_ready != 0 || cmd_ready || res_valid || evt_valid)) begin
            if (cycle < 512) begin
                $display("ERROR: ready or valid high at cycle %0d, before initialization ends: headers %b cmd %b res %b evt %b", cycle, header_ready, cmd_ready, res_valid, evt_valid);
                errors++;
            end
            init_seen = 1'b1;
            $display("ports open %0d cycles after rst_n asserts (20 cycles long)", cycle);
        end
        if (reset_seen && cycle > 1 && $isunknown({header_ready, cmd_ready, res_valid, evt_valid, apb_pready, apb_pslverr, scan_out})) begin
            $display("ERROR: control output unknown at cycle %0d", cycle);
            errors++;
        end
        if (res_valid && res_ready) begin
            results++;
            $display("result %h: source %0d stream %0d status %0d ecc %0d exchange %0d", res_data, res_data[63], res_data[62:61], res_data[60:57], res_data[56:55], res_data[54:46]);
            if (res_data[60:57] != 4'd0) begin
                $display("ERROR: result status %0d", res_data[60:57]);
                errors++;
            end
        end
        if (evt_valid && evt_ready) begin
            events++;
            $display("event %h: exchange %0d timer %0d deadline %0d at cycle %0d", evt_data, evt_data[29:21], evt_data[20], evt_data[19:0], cycle);
        end
    end

    initial begin
        logic [31:0] read_data;
        logic [127:0] command;
        logic [191:0] header;

        #1;
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        header_valid = 4'b1111;
        cmd_valid = 1'b1;
        repeat (10) @(posedge clk);
        header_valid = 4'b0000;
        cmd_valid = 1'b0;

        apb(1'b0, 12'h000, 0, read_data);
        if (read_data != 32'h58434D01) begin
            $display("ERROR: ID %h", read_data);
            errors++;
        end
        wait (init_seen);
        apb(1'b0, 12'h004, 0, read_data);
        if (read_data[0] != 1'b1) begin
            $display("ERROR: STATUS %h", read_data);
            errors++;
        end
        apb(1'b1, 12'h008, 32'd1, read_data);
        apb(1'b1, 12'h020, 32'd40, read_data);

        // open exchange 5 as originator on port 0, timer 0 in class 0
        command = '0;
        command[127:120] = 8'h3C;
        command[119:117] = 3'd1;
        command[116:101] = 16'd5;
        command[100] = 1'b0;
        command[99] = 1'b1;
        command[98] = 1'b1;
        command[97:74] = 24'h123456;
        command[73:62] = 12'd100;
        command[61] = 1'b1;
        command[60:58] = 3'd0;
        send_command(command);

        // a sent frame of that exchange on stream 1
        header = '0;
        header[183:160] = 24'h123456;
        header[151:128] = 24'h654321;
        header[119:96] = 24'h000000;
        header[95:88] = 8'd7;
        header[79:64] = 16'd0;
        header[63:48] = 16'd5;
        header[47:32] = 16'hFFFF;
        header[31:0] = 32'd0;
        send_header(1, header);
        header[79:64] = 16'd1;
        header[31:0] = 32'd100;
        send_header(1, header);

        repeat (200) @(posedge clk);
        apb(1'b0, 12'h00C, 0, read_data);
        $display("timebase %0d", read_data);
        apb(1'b0, 12'h040, 0, read_data);
        if (read_data != 0) begin
            $display("ERROR: ERR_COUNT %h", read_data);
            errors++;
        end
        if (results != 3 || events != 1) begin
            $display("ERROR: %0d results, %0d events", results, events);
            errors++;
        end
        if (errors == 0) begin
            $display("UNIT PASS top");
        end else begin
            $display("UNIT FAIL top, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #1ms;
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
