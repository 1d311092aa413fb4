module xcm_arbiter #(
    parameter int OP_QUEUE_DEPTH = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  core_ready,
    input  logic                  result_room,

    input  logic [3:0]            header_valid,
    input  logic [3:0][191:0]     header_data,
    input  logic                  command_valid,
    input  logic [127:0]          command_data,
    output logic [4:0]            pop,

    output logic                  grant_valid,
    output logic [2:0]            grant_source,
    output logic [191:0]          grant_data,

    input  logic [1:0]            credit_return,
    input  logic                  op_dequeue
);

    localparam int CREDIT_WIDTH = $clog2(OP_QUEUE_DEPTH + 1);

    logic [CREDIT_WIDTH-1:0] credits;
    logic [2:0]              last_source;
    logic [4:0]              request;
    logic [4:0]              after_last;
    logic [4:0]              request_after_last;
    logic [4:0]              winner;
    logic                    grant_enable;
    logic [CREDIT_WIDTH-1:0] credits_taken;
    logic [CREDIT_WIDTH-1:0] credits_returned;

    // sources in turn
    assign request[3:0] = header_valid;
    assign request[4] = command_valid & (credits >= CREDIT_WIDTH'(2));

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            after_last[i] = (3'(i) > last_source);
        end
    end

    assign request_after_last = request & after_last;

    always_comb begin
        winner = '0;
        if (|request_after_last) begin
            for (int i = 4; i >= 0; i--) begin
                if (request_after_last[i]) begin
                    winner = 5'b00001 << i;
                end
            end
        end else begin
            for (int i = 4; i >= 0; i--) begin
                if (request[i]) begin
                    winner = 5'b00001 << i;
                end
            end
        end
    end

    assign grant_enable = core_ready & result_room;
    assign pop = grant_enable ? winner : 5'b00000;
    assign grant_valid = |pop;

    always_comb begin
        grant_source = 3'd0;
        for (int i = 0; i < 5; i++) begin
            if (winner[i]) begin
                grant_source = 3'(i);
            end
        end
    end

    always_comb begin
        grant_data = {64'd0, command_data & {128{winner[4]}}};
        for (int i = 0; i < 4; i++) begin
            grant_data = grant_data | (header_data[i] & {192{winner[i]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_source <= 3'd4;
        end else if (grant_valid) begin
            last_source <= grant_source;
        end
    end

    // heap operation credits
    assign credits_taken = pop[4] ? CREDIT_WIDTH'(2) : CREDIT_WIDTH'(0);
    assign credits_returned = CREDIT_WIDTH'(credit_return) + CREDIT_WIDTH'(op_dequeue);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= CREDIT_WIDTH'(OP_QUEUE_DEPTH);
        end else begin
            credits <= credits - credits_taken + credits_returned;
        end
    end

endmodule
