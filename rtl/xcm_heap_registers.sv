module xcm_heap_registers (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        write_enable,
    input  logic [6:0]  write_node,
    input  logic [29:0] write_entry,

    input  logic [5:0]  read_pair,
    output logic [29:0] even_entry,
    output logic [29:0] odd_entry,
    output logic [29:0] root
);

    logic [29:0] even_bank [64];
    logic [29:0] odd_bank [64];

    // nodes are numbered from 1, so node 2k sits in the even bank and node 2k + 1 in the odd bank at index k
    for (genvar node = 1; node < 128; node++) begin : g_node
        logic        write_this;
        logic        gated_clk;
        logic [29:0] entry;

        assign write_this = write_enable & (write_node == 7'(node));

        xcm_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (write_this),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            entry <= write_entry;
        end

        if (node % 2 == 0) begin : g_even
            assign even_bank[node / 2] = entry;
        end else begin : g_odd
            assign odd_bank[node / 2] = entry;
        end
    end

    assign even_bank[0] = '0;

    assign even_entry = even_bank[read_pair];
    assign odd_entry = odd_bank[read_pair];
    assign root = odd_bank[0];

endmodule
