module xcm_link_queue #(
    parameter int WIDTH = 192,
    parameter int DEPTH = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             core_ready,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             pop
);

    logic [DEPTH-1:0]            entry_valid;
    logic [DEPTH-1:0][WIDTH-1:0] entry_data;
    logic [DEPTH-1:0]            shifted_valid;
    logic [DEPTH-1:0]            write_entry;
    logic [DEPTH-1:0]            next_valid;
    logic                        accept;
    logic                        remove;

    assign accept = in_valid & in_ready;
    assign remove = pop & entry_valid[0];

    // entry 0 is always the head, so the arbiter sees a register
    always_comb begin
        if (remove) begin
            shifted_valid = entry_valid >> 1;
        end else begin
            shifted_valid = entry_valid;
        end
    end

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (i == 0) begin
                write_entry[i] = accept & ~shifted_valid[i];
            end else begin
                write_entry[i] = accept & ~shifted_valid[i] & shifted_valid[i-1];
            end
        end
    end

    assign next_valid = shifted_valid | write_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            in_ready <= 1'b0;
        end else begin
            entry_valid <= next_valid;
            in_ready <= core_ready & ~next_valid[DEPTH-1];
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        if (i == DEPTH - 1) begin : g_last
            always_ff @(posedge clk) begin
                if (write_entry[i]) begin
                    entry_data[i] <= in_data;
                end
            end
        end else begin : g_inner
            always_ff @(posedge clk) begin
                if (write_entry[i]) begin
                    entry_data[i] <= in_data;
                end else if (remove) begin
                    entry_data[i] <= entry_data[i+1];
                end
            end
        end
    end

    assign head_valid = entry_valid[0];
    assign head_data = entry_data[0];

endmodule
