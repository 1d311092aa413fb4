module xcm #(
    parameter int HDR_QUEUE_DEPTH = 3
) (
    input  logic         hdr_rx0_valid,
    output logic         hdr_rx0_ready,
    input  logic [191:0] hdr_rx0_data,
    input  logic         hdr_tx0_valid,
    output logic         hdr_tx0_ready,
    input  logic [191:0] hdr_tx0_data,
    input  logic         hdr_rx1_valid,
    output logic         hdr_rx1_ready,
    input  logic [191:0] hdr_rx1_data,
    input  logic         hdr_tx1_valid,
    output logic         hdr_tx1_ready,
    input  logic [191:0] hdr_tx1_data,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [127:0] cmd_data,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [63:0]  res_data,

    output logic         evt_valid,
    input  logic         evt_ready,
    output logic [31:0]  evt_data,

    input  logic         apb_pclk,
    input  logic         apb_presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         clk,
    input  logic         rst_n,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int OP_QUEUE_DEPTH = 8;

    logic              core_rst_n;
    logic              apb_rst_n;
    logic              core_rst_apb_n;
    logic              core_ready;
    logic              pipe_init_done;
    logic              heap_init_done;

    logic [3:0]        header_valid;
    logic [3:0]        header_ready;
    logic [3:0][191:0] header_data;
    logic [3:0]        header_head_valid;
    logic [3:0][191:0] header_head_data;
    logic              command_head_valid;
    logic [127:0]      command_head_data;
    logic [4:0]        pop;

    logic              grant_valid;
    logic [2:0]        grant_source;
    logic [191:0]      grant_data;
    logic              result_room;
    logic [1:0]        credit_return;
    logic              op_dequeue;

    logic [1:0]        op_push;
    logic [1:0]        op_insert;
    logic [1:0][9:0]   op_timer;
    logic [1:0][19:0]  op_deadline;
    logic [3:0]        pending_delete_valid;
    logic [3:0][9:0]   pending_delete_timer;
    logic [8:0]        root_exchange;
    logic              root_arming;
    logic [19:0]       timebase;
    logic [10:0]       armed_count;

    logic              reg_request;
    logic              reg_write;
    logic [11:0]       reg_address;
    logic [31:0]       reg_write_data;
    logic [31:0]       reg_read_data;
    logic              reg_error;

    logic [19:0]       tick_div;
    logic [7:0][17:0]  class_ticks;
    logic [3:0][31:0]  inject_ctx_mask;
    logic              inject_ctx_arm;
    logic              inject_ctx_used;
    logic [31:0]       inject_heap_mask;
    logic              inject_heap_arm;
    logic              inject_heap_used;
    logic [31:0]       inject_pos_mask;
    logic              inject_pos_arm;
    logic              inject_pos_used;
    logic [1:0]        ctx_error_corrected;
    logic [1:0]        ctx_error_uncorrectable;
    logic [8:0]        ctx_error_xid;
    logic              heap_error_valid;
    logic              heap_error_parity;
    logic              heap_error_mismatch;
    logic [12:0]       heap_error_info;

    // resets
    xcm_reset_sync u_reset_core (
        .clk       (clk),
        .raw_rst_n (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    xcm_reset_sync u_reset_apb (
        .clk       (apb_pclk),
        .raw_rst_n (apb_presetn),
        .test_mode (test_mode),
        .rst_n     (apb_rst_n)
    );

    xcm_reset_sync u_reset_core_apb (
        .clk       (apb_pclk),
        .raw_rst_n (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_apb_n)
    );

    assign core_ready = pipe_init_done & heap_init_done;

    // header and command queues
    assign header_valid = {hdr_tx1_valid, hdr_rx1_valid, hdr_tx0_valid, hdr_rx0_valid};
    assign header_data = {hdr_tx1_data, hdr_rx1_data, hdr_tx0_data, hdr_rx0_data};
    assign hdr_rx0_ready = header_ready[0];
    assign hdr_tx0_ready = header_ready[1];
    assign hdr_rx1_ready = header_ready[2];
    assign hdr_tx1_ready = header_ready[3];

    xcm_link_queue #(
        .WIDTH (192),
        .DEPTH (HDR_QUEUE_DEPTH)
    ) u_hdr_rx0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .core_ready (core_ready),
        .in_valid   (header_valid[0]),
        .in_ready   (header_ready[0]),
        .in_data    (header_data[0]),
        .head_valid (header_head_valid[0]),
        .head_data  (header_head_data[0]),
        .pop        (pop[0])
    );

    xcm_link_queue #(
        .WIDTH (192),
        .DEPTH (HDR_QUEUE_DEPTH)
    ) u_hdr_tx0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .core_ready (core_ready),
        .in_valid   (header_valid[1]),
        .in_ready   (header_ready[1]),
        .in_data    (header_data[1]),
        .head_valid (header_head_valid[1]),
        .head_data  (header_head_data[1]),
        .pop        (pop[1])
    );

    xcm_link_queue #(
        .WIDTH (192),
        .DEPTH (HDR_QUEUE_DEPTH)
    ) u_hdr_rx1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .core_ready (core_ready),
        .in_valid   (header_valid[2]),
        .in_ready   (header_ready[2]),
        .in_data    (header_data[2]),
        .head_valid (header_head_valid[2]),
        .head_data  (header_head_data[2]),
        .pop        (pop[2])
    );

    xcm_link_queue #(
        .WIDTH (192),
        .DEPTH (HDR_QUEUE_DEPTH)
    ) u_hdr_tx1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .core_ready (core_ready),
        .in_valid   (header_valid[3]),
        .in_ready   (header_ready[3]),
        .in_data    (header_data[3]),
        .head_valid (header_head_valid[3]),
        .head_data  (header_head_data[3]),
        .pop        (pop[3])
    );

    xcm_link_queue #(
        .WIDTH (128),
        .DEPTH (2)
    ) u_cmd_queue (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .core_ready (core_ready),
        .in_valid   (cmd_valid),
        .in_ready   (cmd_ready),
        .in_data    (cmd_data),
        .head_valid (command_head_valid),
        .head_data  (command_head_data),
        .pop        (pop[4])
    );

    xcm_arbiter #(
        .OP_QUEUE_DEPTH (OP_QUEUE_DEPTH)
    ) u_arbiter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .core_ready    (core_ready),
        .result_room   (result_room),
        .header_valid  (header_head_valid),
        .header_data   (header_head_data),
        .command_valid (command_head_valid),
        .command_data  (command_head_data),
        .pop           (pop),
        .grant_valid   (grant_valid),
        .grant_source  (grant_source),
        .grant_data    (grant_data),
        .credit_return (credit_return),
        .op_dequeue    (op_dequeue)
    );

    // context pipeline
    xcm_context_pipe u_pipe (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .grant_valid             (grant_valid),
        .grant_source            (grant_source),
        .grant_data              (grant_data),
        .result_room             (result_room),
        .credit_return           (credit_return),
        .op_push                 (op_push),
        .op_insert               (op_insert),
        .op_timer                (op_timer),
        .op_deadline             (op_deadline),
        .pending_delete_valid    (pending_delete_valid),
        .pending_delete_timer    (pending_delete_timer),
        .timebase                (timebase),
        .evt_valid               (evt_valid),
        .evt_data                (evt_data),
        .class_ticks             (class_ticks),
        .inject_ctx_mask         (inject_ctx_mask),
        .inject_ctx_arm          (inject_ctx_arm),
        .inject_ctx_used         (inject_ctx_used),
        .ctx_error_corrected     (ctx_error_corrected),
        .ctx_error_uncorrectable (ctx_error_uncorrectable),
        .ctx_error_xid           (ctx_error_xid),
        .res_valid               (res_valid),
        .res_ready               (res_ready),
        .res_data                (res_data),
        .root_exchange           (root_exchange),
        .root_arming             (root_arming),
        .init_done               (pipe_init_done)
    );

    // timer heap
    xcm_timer_heap u_heap (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .op_push              (op_push),
        .op_insert            (op_insert),
        .op_timer             (op_timer),
        .op_deadline          (op_deadline),
        .op_dequeue           (op_dequeue),
        .pending_delete_valid (pending_delete_valid),
        .pending_delete_timer (pending_delete_timer),
        .root_exchange        (root_exchange),
        .root_arming          (root_arming),
        .tick_div             (tick_div),
        .timebase             (timebase),
        .armed_count          (armed_count),
        .inject_heap_mask     (inject_heap_mask),
        .inject_heap_arm      (inject_heap_arm),
        .inject_heap_used     (inject_heap_used),
        .inject_pos_mask      (inject_pos_mask),
        .inject_pos_arm       (inject_pos_arm),
        .inject_pos_used      (inject_pos_used),
        .heap_error_valid     (heap_error_valid),
        .heap_error_parity    (heap_error_parity),
        .heap_error_mismatch  (heap_error_mismatch),
        .heap_error_info      (heap_error_info),
        .evt_valid            (evt_valid),
        .evt_ready            (evt_ready),
        .evt_data             (evt_data),
        .init_done            (heap_init_done)
    );

    // registers and their bus
    xcm_apb_bridge u_apb (
        .apb_pclk       (apb_pclk),
        .apb_rst_n      (apb_rst_n),
        .core_rst_apb_n (core_rst_apb_n),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data),
        .reg_error      (reg_error)
    );

    xcm_registers u_regs (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .reg_request             (reg_request),
        .reg_write               (reg_write),
        .reg_address             (reg_address),
        .reg_write_data          (reg_write_data),
        .reg_read_data           (reg_read_data),
        .reg_error               (reg_error),
        .init_done               (core_ready),
        .armed_count             (armed_count),
        .timebase                (timebase),
        .tick_div                (tick_div),
        .class_ticks             (class_ticks),
        .inject_ctx_mask         (inject_ctx_mask),
        .inject_ctx_arm          (inject_ctx_arm),
        .inject_ctx_used         (inject_ctx_used),
        .inject_heap_mask        (inject_heap_mask),
        .inject_heap_arm         (inject_heap_arm),
        .inject_heap_used        (inject_heap_used),
        .inject_pos_mask         (inject_pos_mask),
        .inject_pos_arm          (inject_pos_arm),
        .inject_pos_used         (inject_pos_used),
        .ctx_error_corrected     (ctx_error_corrected),
        .ctx_error_uncorrectable (ctx_error_uncorrectable),
        .ctx_error_xid           (ctx_error_xid),
        .heap_error_valid        (heap_error_valid),
        .heap_error_parity       (heap_error_parity),
        .heap_error_mismatch     (heap_error_mismatch),
        .heap_error_info         (heap_error_info)
    );

    // chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
