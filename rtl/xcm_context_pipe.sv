module xcm_context_pipe (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  grant_valid,
    input  logic [2:0]            grant_source,
    input  logic [191:0]          grant_data,
    output logic                  result_room,
    output logic [1:0]            credit_return,

    output logic [1:0]            op_push,
    output logic [1:0]            op_insert,
    output logic [1:0][9:0]       op_timer,
    output logic [1:0][19:0]      op_deadline,
    output logic [3:0]            pending_delete_valid,
    output logic [3:0][9:0]       pending_delete_timer,

    input  logic [19:0]           timebase,
    input  logic                  evt_valid,
    input  logic [31:0]           evt_data,

    input  logic [7:0][17:0]      class_ticks,
    input  logic [3:0][31:0]      inject_ctx_mask,
    input  logic                  inject_ctx_arm,
    output logic                  inject_ctx_used,
    output logic [1:0]            ctx_error_corrected,
    output logic [1:0]            ctx_error_uncorrectable,
    output logic [8:0]            ctx_error_xid,

    output logic                  res_valid,
    input  logic                  res_ready,
    output logic [63:0]           res_data,
    input  logic [8:0]            root_exchange,
    output logic                  root_arming,

    output logic                  init_done
);

    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] ERR_ID = 4'd1;
    localparam logic [3:0] ERR_ECC = 4'd2;
    localparam logic [3:0] ERR_STATE = 4'd3;
    localparam logic [3:0] ERR_PORT = 4'd4;
    localparam logic [3:0] ERR_ROLE = 4'd5;
    localparam logic [3:0] ERR_REMOTE = 4'd6;
    localparam logic [3:0] ERR_SEQ_ID = 4'd7;
    localparam logic [3:0] ERR_INITIATIVE = 4'd8;
    localparam logic [3:0] ERR_SEQ_CNT = 4'd9;
    localparam logic [3:0] ERR_OFFSET = 4'd10;
    localparam logic [3:0] ERR_OPCODE = 4'd11;

    localparam logic [2:0] OPEN = 3'd1;
    localparam logic [2:0] REARM = 3'd2;
    localparam logic [2:0] CLOSE = 3'd3;
    localparam logic [2:0] ABORT = 3'd4;

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] OPENED = 2'd1;
    localparam logic [1:0] RESERVED = 2'd2;

    // codeword 0 data
    typedef struct packed {
        logic        sequence_open;
        logic [7:0]  sequence_id;
        logic [15:0] sequence_count;
        logic [31:0] offset;
    } sequence_t;

    // codeword 1 data, bits 56 to 47 are always zero
    typedef struct packed {
        logic [1:0][2:0] timer_class;
        logic [11:0]     payload;
        logic [23:0]     remote;
        logic            initiative;
        logic            role;
        logic            port;
        logic [1:0]      state;
    } exchange_t;

    typedef struct packed {
        sequence_t sequence_state;
        exchange_t exchange;
    } context_t;

    typedef struct packed {
        logic        end_sequence;
        logic        pass_initiative;
        logic [7:0]  sequence_id;
        logic [15:0] sequence_count;
        logic [31:0] offset;
    } frame_t;

    typedef struct packed {
        logic [26:0]     spare;
        logic [7:0]      tag;
        logic [2:0]      opcode;
        logic [11:0]     payload;
        logic [1:0]      arm;
        logic [1:0][2:0] timer_class;
    } request_t;

    typedef union packed {
        frame_t   frame;
        request_t request;
    } detail_t;

    // Fields shared by headers and commands: port is the open's port or the
    // rearm's timer, role is the originator bit, and initiative says the
    // adapter holds the initiative (a sent frame, or an open that gives it).
    typedef struct packed {
        logic            command;
        logic [1:0]      stream;
        logic            bad_id;
        logic            bad_opcode;
        logic [8:0]      exchange;
        logic            port;
        logic            role;
        logic            initiative;
        logic [23:0]     remote;
        detail_t         detail;
    } operation_t;

    logic            a_valid;
    operation_t      a_operation;
    logic            r_valid;
    operation_t      r_operation;
    logic            m_valid;
    operation_t      m_operation;
    logic [3:0]      m_match;
    logic            d_valid;
    operation_t      d_operation;
    context_t        d_context;
    logic [1:0]      d_corrected;
    logic [1:0]      d_uncorrectable;
    logic            d_match_previous;

    logic            c_valid;
    logic            c_command;
    logic [1:0]      c_stream;
    logic [8:0]      c_exchange;
    logic [3:0]      c_status;
    logic [23:0]     c_report;
    context_t        c_context;
    logic            c_write;
    logic [1:0]      c_push;
    logic [1:0]      c_insert;
    logic [1:0]      c_timer_number;
    logic [1:0][2:0] c_timer_class;

    logic            w_valid;
    logic            w_command;
    logic            w_write;
    logic [8:0]      w_address;
    logic [3:0][31:0] w_word;
    context_t        w_context;

    logic            h1_write;
    logic [8:0]      h1_exchange;
    context_t        h1_context;
    logic            h2_write;
    context_t        h2_context;

    logic            sweeping;
    logic [8:0]      sweep_address;

    // grant decode
    operation_t grant_operation;
    logic       received;
    logic       originator;
    logic [15:0] id_field;

    assign received = !grant_source[0];
    assign originator = received == grant_data[119];

    always_comb begin
        grant_operation.command = grant_source[2];
        grant_operation.stream = grant_source[1:0];
        if (grant_source[2]) begin
            grant_operation.detail.request.spare = '0;
            grant_operation.detail.request.tag = grant_data[127:120];
            grant_operation.detail.request.opcode = grant_data[119:117];
            grant_operation.detail.request.payload = grant_data[73:62];
            grant_operation.detail.request.arm = {grant_data[57], grant_data[61]};
            grant_operation.detail.request.timer_class = {grant_data[56:54], grant_data[60:58]};
            id_field = grant_data[116:101];
            grant_operation.port = grant_data[100];
            grant_operation.role = grant_data[99];
            grant_operation.initiative = grant_data[98];
            grant_operation.remote = grant_data[97:74];
            grant_operation.bad_opcode = (grant_data[119:117] == 3'd0) || (grant_data[119:117] > ABORT);
        end else begin
            grant_operation.detail.frame.end_sequence = grant_data[115];
            grant_operation.detail.frame.pass_initiative = grant_data[112];
            grant_operation.detail.frame.sequence_id = grant_data[95:88];
            grant_operation.detail.frame.sequence_count = grant_data[79:64];
            grant_operation.detail.frame.offset = grant_data[31:0];
            id_field = originator ? grant_data[63:48] : grant_data[47:32];
            grant_operation.port = grant_source[1];
            grant_operation.role = originator;
            grant_operation.initiative = !received;
            grant_operation.remote = received ? grant_data[151:128] : grant_data[183:160];
            grant_operation.bad_opcode = 1'b0;
        end
        grant_operation.exchange = id_field[8:0];
        grant_operation.bad_id = id_field > 16'd510;
    end

    // operation through A, R and M
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            r_valid <= 1'b0;
            m_valid <= 1'b0;
            d_valid <= 1'b0;
        end else begin
            a_valid <= grant_valid;
            r_valid <= a_valid;
            m_valid <= r_valid;
            d_valid <= m_valid;
        end
    end

    always_ff @(posedge clk) begin
        a_operation <= grant_operation;
        r_operation <= a_operation;
        m_operation <= r_operation;
    end

    // Exchange matches are taken a stage early against the operations that
    // will sit in C, W and the history when this one is decoded.
    always_ff @(posedge clk) begin
        m_match[0] <= r_operation.exchange == d_operation.exchange;
        m_match[1] <= r_operation.exchange == c_exchange;
        m_match[2] <= r_operation.exchange == w_address;
        m_match[3] <= r_operation.exchange == h1_exchange;
    end

    // context memories
    logic [3:0][31:0] read_word;
    logic [3:0][31:0] write_word;
    logic             inject;

    assign inject = inject_ctx_arm && w_valid && w_write;
    assign inject_ctx_used = inject;

    for (genvar k = 0; k < 4; k++) begin : g_word
        assign write_word[k] = w_word[k] ^ (inject_ctx_mask[k] & {32{inject}});

        xcm_sram #(
            .DEPTH      (512),
            .PORT0_READ (1'b0)
        ) u_sram (
            .clk              (clk),
            .port0_write      (w_write),
            .port0_read       (1'b0),
            .port0_mask       (4'hf),
            .port0_address    (w_address),
            .port0_write_data (write_word[k]),
            .port0_read_data  (),
            .port1_read       (a_valid && !a_operation.bad_id && !a_operation.bad_opcode),
            .port1_address    (a_operation.exchange),
            .port1_read_data  (read_word[k])
        );
    end

    // stage D: decode and forward
    logic [1:0][56:0] decoded;
    logic [1:0]       decode_corrected;
    logic [1:0]       decode_uncorrectable;

    for (genvar k = 0; k < 2; k++) begin : g_decode
        xcm_secded_decode u_decode (
            .codeword      ({read_word[2 * k + 1], read_word[2 * k]}),
            .data          (decoded[k]),
            .corrected     (decode_corrected[k]),
            .uncorrectable (decode_uncorrectable[k])
        );
    end

    logic [3:0] hit;
    logic       forward;
    context_t   forward_context;
    context_t   memory_context;
    logic       used_read;

    assign hit[0] = m_match[0] && c_write;
    assign hit[1] = m_match[1] && w_write;
    assign hit[2] = m_match[2] && h1_write;
    assign hit[3] = m_match[3] && h2_write;
    assign forward = |hit;
    assign w_context = {w_word[1][24:0], w_word[0], w_word[3][14:0], w_word[2]};

    always_comb begin
        if (hit[0]) begin
            forward_context = c_context;
        end else if (hit[1]) begin
            forward_context = w_context;
        end else if (hit[2]) begin
            forward_context = h1_context;
        end else begin
            forward_context = h2_context;
        end
    end

    assign memory_context = {decoded[0], decoded[1][46:0]};
    assign used_read = m_valid && !m_operation.bad_id && !m_operation.bad_opcode && !forward;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_corrected <= '0;
            d_uncorrectable <= '0;
        end else begin
            d_corrected <= decode_corrected & {2{used_read}};
            d_uncorrectable <= decode_uncorrectable & {2{used_read}};
        end
    end

    always_ff @(posedge clk) begin
        d_operation <= m_operation;
        d_context <= forward ? forward_context : memory_context;
        d_match_previous <= m_operation.exchange == d_operation.exchange;
    end

    // stage C: the exchange loop
    frame_t     frame;
    request_t   request;
    logic       bypass;
    context_t   current;
    logic [1:0] corrected;
    logic [1:0] uncorrectable;
    logic       ecc_error;
    logic       is_open;
    logic       is_rearm;
    logic       is_free;
    logic       state_open;
    logic       state_free;
    logic [3:0] header_status;
    logic [3:0] command_status;
    logic [3:0] status;
    logic       pass;
    logic       write;
    sequence_t  header_sequence;
    exchange_t  header_exchange;
    exchange_t  open_exchange;
    context_t   next_context;

    assign frame = d_operation.detail.frame;
    assign request = d_operation.detail.request;
    assign bypass = d_match_previous && c_write;
    assign current = bypass ? c_context : d_context;
    assign corrected = d_corrected & {2{!bypass}};
    assign uncorrectable = d_uncorrectable & {2{!bypass}};
    assign ecc_error = |uncorrectable;
    assign state_open = current.exchange.state == OPENED;
    assign state_free = current.exchange.state == FREE;

    // header checks
    always_comb begin
        if (d_operation.bad_id) begin
            header_status = ERR_ID;
        end else if (ecc_error) begin
            header_status = ERR_ECC;
        end else if (!state_open) begin
            header_status = ERR_STATE;
        end else if (d_operation.port != current.exchange.port) begin
            header_status = ERR_PORT;
        end else if (d_operation.role != current.exchange.role) begin
            header_status = ERR_ROLE;
        end else if (d_operation.remote != current.exchange.remote) begin
            header_status = ERR_REMOTE;
        end else if (current.sequence_state.sequence_open && (frame.sequence_id != current.sequence_state.sequence_id)) begin
            header_status = ERR_SEQ_ID;
        end else if (d_operation.initiative != current.exchange.initiative) begin
            header_status = ERR_INITIATIVE;
        end else if (frame.sequence_count != current.sequence_state.sequence_count) begin
            header_status = ERR_SEQ_CNT;
        end else if (frame.offset != current.sequence_state.offset) begin
            header_status = ERR_OFFSET;
        end else begin
            header_status = STATUS_OK;
        end
    end

    // command checks
    assign is_open = request.opcode == OPEN;
    assign is_rearm = request.opcode == REARM;
    assign is_free = (request.opcode == CLOSE) || (request.opcode == ABORT);

    always_comb begin
        if (d_operation.bad_opcode) begin
            command_status = ERR_OPCODE;
        end else if (d_operation.bad_id) begin
            command_status = ERR_ID;
        end else if (request.opcode == ABORT) begin
            command_status = (ecc_error || state_open) ? STATUS_OK : ERR_STATE;
        end else if (ecc_error) begin
            command_status = ERR_ECC;
        end else if (is_open ? !state_free : !state_open) begin
            command_status = ERR_STATE;
        end else begin
            command_status = STATUS_OK;
        end
    end

    assign status = d_operation.command ? command_status : header_status;
    assign pass = status == STATUS_OK;

    // The frame's offset equals the expected one whenever this update is
    // taken, so it feeds the adder and keeps the stored offset out of the sum.
    always_comb begin
        header_sequence.sequence_open = !frame.end_sequence;
        header_sequence.sequence_id = frame.sequence_id;
        header_sequence.sequence_count = frame.sequence_count + 16'd1;
        header_sequence.offset = frame.end_sequence ? 32'd0 : frame.offset + {20'd0, current.exchange.payload};
        header_exchange = current.exchange;
        if (frame.end_sequence && frame.pass_initiative) begin
            header_exchange.initiative = !d_operation.initiative;
        end
    end

    always_comb begin
        open_exchange.timer_class = request.timer_class;
        open_exchange.payload = request.payload;
        open_exchange.remote = d_operation.remote;
        open_exchange.initiative = d_operation.initiative;
        open_exchange.role = d_operation.role;
        open_exchange.port = d_operation.port;
        open_exchange.state = OPENED;
    end

    // The sweep runs through this stage so that it gets its check bits from
    // the same encoder. No operation is granted while it runs.
    always_comb begin
        if (sweeping) begin
            next_context = '0;
            next_context.exchange.state = (sweep_address == 9'd511) ? RESERVED : FREE;
        end else if (pass && d_operation.command && is_open) begin
            next_context = {57'd0, open_exchange};
        end else if (pass && d_operation.command && is_free) begin
            next_context = '0;
        end else if (pass && !d_operation.command) begin
            next_context = {header_sequence, header_exchange};
        end else begin
            next_context = current;
        end
    end

    // A passing rearm leaves the context as it was, so only a correction
    // writes it back.
    assign write = d_valid && !d_operation.bad_id && !d_operation.bad_opcode
                   && ((pass && !(d_operation.command && is_rearm)) || (|corrected && !ecc_error));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
            c_write <= 1'b0;
            c_push <= '0;
            ctx_error_corrected <= '0;
            ctx_error_uncorrectable <= '0;
        end else begin
            c_valid <= d_valid;
            c_write <= sweeping || write;
            c_push[0] <= d_valid && d_operation.command && pass && (is_open ? request.arm[0] : 1'b1);
            c_push[1] <= d_valid && d_operation.command && pass && (is_open ? request.arm[1] : 1'b1);
            ctx_error_corrected <= corrected;
            ctx_error_uncorrectable <= uncorrectable;
        end
    end

    always_ff @(posedge clk) begin
        c_command <= d_operation.command;
        c_stream <= d_operation.stream;
        c_exchange <= sweeping ? sweep_address : d_operation.exchange;
        c_status <= status;
        c_report <= d_operation.command ? {request.tag, request.opcode, 13'd0} : {frame.sequence_count, frame.sequence_id};
        c_context <= next_context;
        c_insert[0] <= is_open;
        c_insert[1] <= is_open || is_rearm;
        c_timer_number[0] <= is_rearm ? d_operation.port : 1'b0;
        c_timer_number[1] <= is_rearm ? d_operation.port : 1'b1;
        c_timer_class[0] <= request.timer_class[0];
        c_timer_class[1] <= is_rearm ? current.exchange.timer_class[d_operation.port] : request.timer_class[1];
    end

    assign ctx_error_xid = c_exchange;

    // stage W: encode, deadlines and result
    logic [1:0][63:0] encoded;
    logic [1:0]       event_match;
    logic             event_flag;
    logic [63:13]     result;

    xcm_secded_encode u_encode0 (
        .data     (c_context.sequence_state),
        .codeword (encoded[0])
    );

    xcm_secded_encode u_encode1 (
        .data     ({10'd0, c_context.exchange}),
        .codeword (encoded[1])
    );

    assign event_match[0] = c_push[0] && !c_insert[0] && (evt_data[20] == c_timer_number[0]);
    assign event_match[1] = c_push[1] && !c_insert[1] && (evt_data[20] == c_timer_number[1]);
    assign event_flag = evt_valid && (evt_data[29:21] == c_exchange) && (|event_match);

    assign result[63] = c_command;
    assign result[62:61] = c_stream;
    assign result[60:57] = c_status;
    assign result[56] = |ctx_error_uncorrectable;
    assign result[55] = |ctx_error_corrected && !(|ctx_error_uncorrectable);
    assign result[54:46] = c_exchange;
    assign result[45:22] = c_report | {11'd0, event_flag, evt_data[20:9] & {12{event_flag}}};
    assign result[21:13] = evt_data[8:0] & {9{event_flag}};

    xcm_result_queue u_result_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .reserve   (grant_valid),
        .room      (result_room),
        .push      (c_valid),
        .push_data (result),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data),
        .probe_exchange (root_exchange),
        .probe_arming   (root_arming)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
            w_write <= 1'b0;
            op_push <= '0;
        end else begin
            w_valid <= c_valid;
            w_write <= c_write;
            op_push <= c_push;
        end
    end

    always_ff @(posedge clk) begin
        w_command <= c_command;
        w_address <= c_exchange;
        w_word <= encoded;
        op_insert <= c_insert;
        for (int k = 0; k < 2; k++) begin
            op_timer[k] <= {c_exchange, c_timer_number[k]};
            op_deadline[k] <= timebase + {2'd0, class_ticks[c_timer_class[k]]};
        end
    end

    assign credit_return[0] = w_valid && w_command && (op_push[0] != op_push[1]);
    assign credit_return[1] = w_valid && w_command && (op_push == 2'b00);

    // deletes not yet in the heap's queue
    assign pending_delete_valid[0] = c_push[0] && !c_insert[0];
    assign pending_delete_valid[1] = c_push[1] && !c_insert[1];
    assign pending_delete_valid[2] = op_push[0] && !op_insert[0];
    assign pending_delete_valid[3] = op_push[1] && !op_insert[1];
    assign pending_delete_timer[0] = {c_exchange, c_timer_number[0]};
    assign pending_delete_timer[1] = {c_exchange, c_timer_number[1]};
    assign pending_delete_timer[2] = op_timer[0];
    assign pending_delete_timer[3] = op_timer[1];

    // write history
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h1_write <= 1'b0;
            h2_write <= 1'b0;
        end else begin
            h1_write <= w_write;
            h2_write <= h1_write;
        end
    end

    always_ff @(posedge clk) begin
        h1_exchange <= w_address;
        h1_context <= w_context;
        h2_context <= h1_context;
    end

    // initialization sweep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            sweep_address <= '0;
            init_done <= 1'b0;
        end else begin
            if (sweeping) begin
                sweep_address <= sweep_address + 9'd1;
                if (sweep_address == 9'd511) begin
                    sweeping <= 1'b0;
                end
            end
            init_done <= !sweeping;
        end
    end

endmodule
