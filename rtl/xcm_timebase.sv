module xcm_timebase (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [19:0] tick_div,
    input  logic        hold,
    output logic [19:0] timebase
);

    logic [19:0] divider;
    logic        tick;

    // the divider reloads at each tick, so a new tick_div applies from the next tick on
    assign tick = (divider == 20'd0) & ~hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider <= '0;
            timebase <= '0;
        end else if (tick) begin
            divider <= tick_div;
            timebase <= timebase + 20'd1;
        end else if (divider != 20'd0) begin
            divider <= divider - 20'd1;
        end
    end

endmodule
