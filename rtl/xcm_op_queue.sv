module xcm_op_queue #(
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [1:0]       push,
    input  logic [1:0]       push_insert,
    input  logic [1:0][9:0]  push_timer,
    input  logic [1:0][19:0] push_deadline,

    input  logic             pop,
    output logic             head_valid,
    output logic             head_insert,
    output logic [9:0]       head_timer,
    output logic [19:0]      head_deadline,

    input  logic [9:0]       probe_timer,
    output logic             probe_delete
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [DEPTH-1:0]         valid;
    logic [DEPTH-1:0]         insert;
    logic [9:0]               timer [DEPTH];
    logic [19:0]              deadline [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] second_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [DEPTH-1:0]         probe_hits;

    // op 1 follows op 0 when both are pushed
    assign second_pointer = write_pointer + POINTER_WIDTH'(push[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if ((push[0] && write_pointer == POINTER_WIDTH'(i)) || (push[1] && second_pointer == POINTER_WIDTH'(i))) begin
                    valid[i] <= 1'b1;
                end else if (pop && read_pointer == POINTER_WIDTH'(i)) begin
                    valid[i] <= 1'b0;
                end
            end
            write_pointer <= write_pointer + POINTER_WIDTH'(push[0]) + POINTER_WIDTH'(push[1]);
            read_pointer <= read_pointer + POINTER_WIDTH'(pop);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push[0] && write_pointer == POINTER_WIDTH'(i)) begin
                insert[i] <= push_insert[0];
                timer[i] <= push_timer[0];
                deadline[i] <= push_deadline[0];
            end else if (push[1] && second_pointer == POINTER_WIDTH'(i)) begin
                insert[i] <= push_insert[1];
                timer[i] <= push_timer[1];
                deadline[i] <= push_deadline[1];
            end
        end
    end

    assign head_valid = valid[read_pointer];
    assign head_insert = insert[read_pointer];
    assign head_timer = timer[read_pointer];
    assign head_deadline = deadline[read_pointer];

    // waiting deletes of one timer, for the expiry check
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            probe_hits[i] = valid[i] & ~insert[i] & (timer[i] == probe_timer);
        end
    end

    assign probe_delete = |probe_hits;

endmodule
