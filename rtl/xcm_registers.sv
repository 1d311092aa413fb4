module xcm_registers (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            reg_request,
    input  logic            reg_write,
    input  logic [11:0]     reg_address,
    input  logic [31:0]     reg_write_data,
    output logic [31:0]     reg_read_data,
    output logic            reg_error,

    input  logic            init_done,
    input  logic [10:0]     armed_count,
    input  logic [19:0]     timebase,
    output logic [19:0]     tick_div,
    output logic [7:0][17:0] class_ticks,

    output logic [3:0][31:0] inject_ctx_mask,
    output logic            inject_ctx_arm,
    input  logic            inject_ctx_used,
    output logic [31:0]     inject_heap_mask,
    output logic            inject_heap_arm,
    input  logic            inject_heap_used,
    output logic [31:0]     inject_pos_mask,
    output logic            inject_pos_arm,
    input  logic            inject_pos_used,

    input  logic [1:0]      ctx_error_corrected,
    input  logic [1:0]      ctx_error_uncorrectable,
    input  logic [8:0]      ctx_error_xid,
    input  logic            heap_error_valid,
    input  logic            heap_error_parity,
    input  logic            heap_error_mismatch,
    input  logic [12:0]     heap_error_info
);

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_STATUS = 12'h004;
    localparam logic [11:0] ADDRESS_TICK_DIV = 12'h008;
    localparam logic [11:0] ADDRESS_TIMEBASE = 12'h00C;
    localparam logic [11:0] ADDRESS_CLASS = 12'h020;
    localparam logic [11:0] ADDRESS_ERR_COUNT = 12'h040;
    localparam logic [11:0] ADDRESS_CTX_ERR_LOG = 12'h044;
    localparam logic [11:0] ADDRESS_HEAP_ERR_LOG = 12'h048;
    localparam logic [11:0] ADDRESS_INJ_CTX = 12'h060;
    localparam logic [11:0] ADDRESS_INJ_HEAP = 12'h070;
    localparam logic [11:0] ADDRESS_INJ_POS = 12'h074;
    localparam logic [11:0] ADDRESS_INJ_ARM = 12'h078;
    localparam logic [31:0] BLOCK_ID = 32'h58434D02;

    logic        write;
    logic        class_hit;
    logic        inject_ctx_hit;
    logic [2:0]  word_index;
    logic        clear_errors;
    logic [7:0]  corrected_count;
    logic [7:0]  uncorrectable_count;
    logic [7:0]  parity_count;
    logic [7:0]  mismatch_count;
    logic [31:0] ctx_error_log;
    logic [31:0] heap_error_log;
    logic        ctx_error_seen;
    logic        ctx_error_held;
    logic        ctx_error_elsewhere;
    logic        uncorrectable_seen;
    logic        error_codeword;
    logic [1:0]  corrected_increment;
    logic [1:0]  uncorrectable_increment;
    logic [7:0]  corrected_base;
    logic [7:0]  uncorrectable_base;
    logic [7:0]  parity_base;
    logic [7:0]  mismatch_base;

    function automatic logic [7:0] saturating_add(input logic [7:0] count, input logic [1:0] increment);
        logic [8:0] sum;
        sum = {1'b0, count} + {7'd0, increment};
        if (sum[8]) begin
            return 8'hFF;
        end
        return sum[7:0];
    endfunction

    // decode
    assign write = reg_request & reg_write;
    assign class_hit = (reg_address[11:5] == ADDRESS_CLASS[11:5]) & (reg_address[1:0] == 2'b00);
    assign inject_ctx_hit = (reg_address[11:4] == ADDRESS_INJ_CTX[11:4]) & (reg_address[1:0] == 2'b00);
    assign word_index = reg_address[4:2];
    assign clear_errors = write & (reg_address == ADDRESS_ERR_COUNT);

    always_comb begin
        reg_error = 1'b0;
        reg_read_data = 32'd0;
        if (class_hit) begin
            reg_read_data = {14'd0, class_ticks[word_index]};
        end else if (inject_ctx_hit) begin
            reg_read_data = inject_ctx_mask[word_index[1:0]];
        end else begin
            case (reg_address)
                ADDRESS_ID: reg_read_data = BLOCK_ID;
                ADDRESS_STATUS: reg_read_data = {5'd0, armed_count, 15'd0, init_done};
                ADDRESS_TICK_DIV: reg_read_data = {12'd0, tick_div};
                ADDRESS_TIMEBASE: reg_read_data = {12'd0, timebase};
                ADDRESS_ERR_COUNT: reg_read_data = {mismatch_count, parity_count, uncorrectable_count, corrected_count};
                ADDRESS_CTX_ERR_LOG: reg_read_data = ctx_error_log;
                ADDRESS_HEAP_ERR_LOG: reg_read_data = heap_error_log;
                ADDRESS_INJ_HEAP: reg_read_data = inject_heap_mask;
                ADDRESS_INJ_POS: reg_read_data = inject_pos_mask;
                ADDRESS_INJ_ARM: reg_read_data = {29'd0, inject_pos_arm, inject_heap_arm, inject_ctx_arm};
                default: reg_error = 1'b1;
            endcase
        end
    end

    // settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_div <= '0;
            class_ticks <= {8{18'd1}};
            inject_ctx_mask <= '0;
            inject_heap_mask <= '0;
            inject_pos_mask <= '0;
        end else if (write) begin
            if (reg_address == ADDRESS_TICK_DIV) begin
                tick_div <= reg_write_data[19:0];
            end
            // a class of 0 ticks would give a rearmed timer the deadline of an event that may still wait on the
            // link, so the least class is 1
            if (class_hit) begin
                class_ticks[word_index] <= (reg_write_data[17:0] == 18'd0) ? 18'd1 : reg_write_data[17:0];
            end
            if (inject_ctx_hit) begin
                inject_ctx_mask[word_index[1:0]] <= reg_write_data;
            end
            if (reg_address == ADDRESS_INJ_HEAP) begin
                inject_heap_mask <= reg_write_data;
            end
            if (reg_address == ADDRESS_INJ_POS) begin
                inject_pos_mask <= reg_write_data;
            end
        end
    end

    // injection arm bits, a write wins over a use in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_ctx_arm <= 1'b0;
            inject_heap_arm <= 1'b0;
            inject_pos_arm <= 1'b0;
        end else if (write & (reg_address == ADDRESS_INJ_ARM)) begin
            inject_ctx_arm <= reg_write_data[0];
            inject_heap_arm <= reg_write_data[1];
            inject_pos_arm <= reg_write_data[2];
        end else begin
            inject_ctx_arm <= inject_ctx_arm & ~inject_ctx_used;
            inject_heap_arm <= inject_heap_arm & ~inject_heap_used;
            inject_pos_arm <= inject_pos_arm & ~inject_pos_used;
        end
    end

    // error counts and logs
    assign ctx_error_seen = |{ctx_error_corrected, ctx_error_uncorrectable};
    assign uncorrectable_seen = |ctx_error_uncorrectable;
    assign error_codeword = uncorrectable_seen ? ctx_error_uncorrectable[1] : ctx_error_corrected[1];
    assign corrected_increment = {1'b0, ctx_error_corrected[0]} + {1'b0, ctx_error_corrected[1]};
    assign uncorrectable_increment = {1'b0, ctx_error_uncorrectable[0]} + {1'b0, ctx_error_uncorrectable[1]};
    assign corrected_base = clear_errors ? 8'd0 : corrected_count;
    assign uncorrectable_base = clear_errors ? 8'd0 : uncorrectable_count;
    assign parity_base = clear_errors ? 8'd0 : parity_count;
    assign mismatch_base = clear_errors ? 8'd0 : mismatch_count;

    // an error reported in the cycle of a clearing write is counted after the clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_count <= '0;
            uncorrectable_count <= '0;
            parity_count <= '0;
            mismatch_count <= '0;
        end else if (clear_errors | ctx_error_seen | heap_error_valid) begin
            corrected_count <= saturating_add(corrected_base, corrected_increment);
            uncorrectable_count <= saturating_add(uncorrectable_base, uncorrectable_increment);
            parity_count <= saturating_add(parity_base, {1'b0, heap_error_valid & heap_error_parity});
            mismatch_count <= saturating_add(mismatch_base, {1'b0, heap_error_valid & heap_error_mismatch});
        end
    end

    // The log holds an uncorrectable error until a clearing write. An error reported meanwhile on another exchange
    // sets the overrun bit [30]; the held exchange's own repeats leave it alone. A clearing write at the same edge
    // comes first, so the error reported with it is logged.
    assign ctx_error_held = ctx_error_log[31] & ctx_error_log[10];
    assign ctx_error_elsewhere = ctx_error_xid != ctx_error_log[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_error_log <= '0;
        end else if (ctx_error_seen & ctx_error_held & ~clear_errors) begin
            ctx_error_log[30] <= ctx_error_log[30] | ctx_error_elsewhere;
        end else if (ctx_error_seen) begin
            ctx_error_log <= {1'b1, 20'd0, uncorrectable_seen, error_codeword, ctx_error_xid};
        end else if (clear_errors) begin
            ctx_error_log <= '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            heap_error_log <= '0;
        end else if (heap_error_valid) begin
            heap_error_log <= {1'b1, 18'd0, heap_error_info};
        end else if (clear_errors) begin
            heap_error_log <= '0;
        end
    end

endmodule
