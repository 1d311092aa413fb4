`timescale 1ns/1ps

module xcm_xprop_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         apb_pclk = 1'b0;
    logic         apb_presetn = 1'b0;
    logic [191:0] header_data = '0;
    logic [127:0] command_data = '0;
    logic         hdr_rx0_ready;
    logic         hdr_tx0_ready;
    logic         hdr_rx1_ready;
    logic         hdr_tx1_ready;
    logic         cmd_ready;
    logic         res_valid;
    logic [63:0]  res_data;
    logic         evt_valid;
    logic [31:0]  evt_data;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [7:0]   scan_out;
    int           unknown = 0;
    int           checked = 0;

    always #6.275 clk = ~clk;
    always #10.0 apb_pclk = ~apb_pclk;

    xcm dut (
        .hdr_rx0_valid (1'b0),
        .hdr_rx0_ready (hdr_rx0_ready),
        .hdr_rx0_data  (header_data),
        .hdr_tx0_valid (1'b0),
        .hdr_tx0_ready (hdr_tx0_ready),
        .hdr_tx0_data  (header_data),
        .hdr_rx1_valid (1'b0),
        .hdr_rx1_ready (hdr_rx1_ready),
        .hdr_rx1_data  (header_data),
        .hdr_tx1_valid (1'b0),
        .hdr_tx1_ready (hdr_tx1_ready),
        .hdr_tx1_data  (header_data),
        .cmd_valid     (1'b0),
        .cmd_ready     (cmd_ready),
        .cmd_data      (command_data),
        .res_valid     (res_valid),
        .res_ready     (1'b1),
        .res_data      (res_data),
        .evt_valid     (evt_valid),
        .evt_ready     (1'b1),
        .evt_data      (evt_data),
        .apb_pclk      (apb_pclk),
        .apb_presetn   (apb_presetn),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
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

    // control outputs, one bit each
    wire [9:0] control = {hdr_rx0_ready, hdr_tx0_ready, hdr_rx1_ready, hdr_tx1_ready, cmd_ready, res_valid,
        evt_valid, apb_pready, apb_pslverr, ^scan_out};

    // from the first falling edge after both resets are asserted, no control output may be unknown
    initial begin
        #1;
        repeat (2) @(negedge apb_pclk);
        forever begin
            @(negedge clk);
            checked++;
            if ($isunknown(control)) begin
                unknown++;
                if (unknown <= 10) begin
                    $display("XPROP unknown control output at %0t ns: %b", $time, control);
                end
            end
        end
    end

    initial begin
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
        repeat (700) @(posedge clk);
        if (!hdr_rx0_ready || !cmd_ready) begin
            $error("the ports did not open after initialization");
        end
        if (unknown != 0 || checked < 700) begin
            $error("%0d of %0d cycles had an unknown control output", unknown, checked);
        end else begin
            $display("XPROP PASS: %0d cycles, no unknown control output", checked);
        end
        $finish;
    end

endmodule
