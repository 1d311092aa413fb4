module xcm_apb_bridge (
    input  logic        apb_pclk,
    input  logic        apb_rst_n,
    input  logic        core_rst_apb_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_request,
    output logic        reg_write,
    output logic [11:0] reg_address,
    output logic [31:0] reg_write_data,
    input  logic [31:0] reg_read_data,
    input  logic        reg_error
);

    logic        request;
    logic        hold_write;
    logic [11:0] hold_address;
    logic [31:0] hold_write_data;
    logic        core_down;
    logic        acknowledge_n_apb;
    logic        waiting;
    logic        start;
    logic        refuse;
    logic        finish;
    logic        drop;

    logic        request_core;
    logic        acknowledge_n;
    logic [31:0] core_read_data;
    logic        core_error;

    // apb side
    // only this register reads core_rst_apb_n, which asserts asynchronously, and it has no reset
    // so that it already holds the core's state when apb_presetn releases
    always_ff @(posedge apb_pclk) begin
        core_down <= ~core_rst_apb_n;
    end

    // the acknowledge crosses active low, so after an apb reset the synchronizer reads it as still
    // raised and no request starts before the core's real level has been sampled
    xcm_sync u_acknowledge_sync (
        .clk      (apb_pclk),
        .rst_n    (apb_rst_n),
        .async_in (acknowledge_n),
        .sync_out (acknowledge_n_apb)
    );

    assign waiting = apb_psel & ~request & ~(apb_penable & apb_pready);
    assign start = waiting & ~core_down & acknowledge_n_apb;
    assign refuse = waiting & core_down;
    assign finish = request & ~acknowledge_n_apb;
    assign drop = request & core_down;

    always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (finish | drop) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge apb_pclk) begin
        if (start) begin
            hold_write <= apb_pwrite;
            hold_address <= apb_paddr;
            hold_write_data <= apb_pwdata;
        end
    end

    always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            apb_pready <= refuse | finish | drop;
            apb_pslverr <= refuse | drop | (finish & core_error);
            if (refuse | drop | (finish & core_error)) begin
                apb_prdata <= '0;
            end else if (finish) begin
                apb_prdata <= core_read_data;
            end
        end
    end

    // core side
    xcm_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_core)
    );

    assign reg_request = request_core & acknowledge_n;
    assign reg_write = hold_write;
    assign reg_address = hold_address;
    assign reg_write_data = hold_write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_n <= 1'b1;
        end else begin
            acknowledge_n <= ~request_core;
        end
    end

    always_ff @(posedge clk) begin
        if (reg_request) begin
            core_read_data <= reg_read_data;
            core_error <= reg_error;
        end
    end

endmodule
