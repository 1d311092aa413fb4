module xcm_reset_sync (
    input  logic clk,
    input  logic raw_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge raw_rst_n) begin
        if (!raw_rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // the raw pin takes over in test mode so that shifting never resets a register
    assign rst_n = test_mode ? raw_rst_n : second_stage;

endmodule
