module xcm_result_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         reserve,
    output logic         room,

    input  logic         push,
    input  logic [63:13] push_data,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [63:0]  res_data,

    input  logic [8:0]   probe_exchange,
    output logic         probe_arming
);

    logic [2:0]       write_pointer;
    logic [2:0]       read_pointer;
    logic [3:0]       count;
    logic [3:0]       count_next;
    logic [3:0]       reserved;
    logic [3:0]       reserved_next;
    logic             pop;
    logic [7:0]       entry_clk;
    logic [7:0][50:0] entry;

    assign pop = res_valid && res_ready;

    // entry storage
    for (genvar k = 0; k < 8; k++) begin : g_entry
        xcm_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_pointer == k)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[k])
        );

        logic [50:0] stored;

        always_ff @(posedge entry_clk[k]) begin
            stored <= push_data;
        end

        assign entry[k] = stored;
    end

    // result bits 12 to 0 are reserved and always zero
    assign res_data = {entry[read_pointer], 13'd0};

    // results of opens and rearms of one exchange that wait for the host
    logic [7:0] arming_hits;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            arming_hits[k] = (3'(k - read_pointer) < count[2:0] || count[3])
                & entry[k][50]
                & (entry[k][47:44] == 4'd0)
                & (entry[k][24:22] == 3'd1 || entry[k][24:22] == 3'd2)
                & (entry[k][41:33] == probe_exchange);
        end
    end

    assign probe_arming = |arming_hits;

    // pointers and fill
    assign count_next = count + {3'd0, push} - {3'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            res_valid <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count_next;
            res_valid <= count_next != 4'd0;
        end
    end

    // An entry is reserved at the grant, five cycles before its push, so the
    // queue can never overflow while the pipeline runs without stalls.
    assign reserved_next = reserved + {3'd0, reserve} - {3'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
            room <= 1'b1;
        end else begin
            reserved <= reserved_next;
            room <= reserved_next < 4'd8;
        end
    end

endmodule
