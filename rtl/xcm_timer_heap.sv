module xcm_timer_heap (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [1:0]       op_push,
    input  logic [1:0]       op_insert,
    input  logic [1:0][9:0]  op_timer,
    input  logic [1:0][19:0] op_deadline,
    output logic             op_dequeue,
    input  logic [3:0]       pending_delete_valid,
    input  logic [3:0][9:0]  pending_delete_timer,
    output logic [8:0]       root_exchange,
    input  logic             root_arming,

    output logic [19:0]      timebase,
    output logic             evt_valid,
    input  logic             evt_ready,
    output logic [31:0]      evt_data,

    input  logic [19:0]      tick_div,
    input  logic [31:0]      inject_heap_mask,
    input  logic             inject_heap_arm,
    output logic             inject_heap_used,
    input  logic [31:0]      inject_pos_mask,
    input  logic             inject_pos_arm,
    output logic             inject_pos_used,

    output logic             heap_error_valid,
    output logic             heap_error_parity,
    output logic             heap_error_mismatch,
    output logic [12:0]      heap_error_info,
    output logic [10:0]      armed_count,
    output logic             init_done
);

    typedef enum logic [3:0] {
        INIT,
        IDLE,
        POSITION_CHECK,
        SLOT_CHECK,
        SEARCH_CHECK,
        TAKE_LAST,
        UP_STEP,
        DOWN_STEP,
        FINISH,
        REMOVE_UPSET,
        REMOVE_TAKE,
        REBUILD,
        REBUILD_TAKE
    } state_t;

    typedef enum logic [1:0] {
        FROM_REGISTERS,
        FROM_LEVEL7,
        FROM_LEVEL8,
        FROM_LEVEL9
    } source_t;

    // a precedes b: deadline earlier in serial order, or equal with the lower timer ID
    function automatic logic precedes(input logic [29:0] a, input logic [29:0] b);
        logic [19:0] difference;
        difference = a[19:0] - b[19:0];
        return difference[19] | ((a[19:0] == b[19:0]) & (a[29:20] < b[29:20]));
    endfunction

    function automatic logic [1:0] heap_parity(input logic [29:0] entry);
        return {^entry[29:15], ^entry[14:0]};
    endfunction

    function automatic logic heap_parity_error(input logic [31:0] word);
        return (word[31] ^ (^word[29:15])) | (word[30] ^ (^word[14:0]));
    endfunction

    // pair k holds nodes 2k and 2k + 1
    function automatic source_t source_of(input logic [8:0] pair);
        if (pair[8]) begin
            return FROM_LEVEL9;
        end else if (pair[7]) begin
            return FROM_LEVEL8;
        end else if (pair[6]) begin
            return FROM_LEVEL7;
        end
        return FROM_REGISTERS;
    endfunction

    state_t      state;
    state_t      state_next;
    logic        loading;
    logic        loading_next;
    logic [8:0]  init_address;
    logic [10:0] size;
    logic [10:0] size_next;
    logic [9:0]  hole;
    logic [9:0]  hole_next;
    logic [29:0] moving;
    logic [29:0] moving_next;
    logic        first_compare;
    logic        first_compare_next;
    logic [9:0]  delete_timer;
    logic [9:0]  delete_timer_next;
    logic [8:0]  search_pair;
    logic [8:0]  search_pair_next;
    logic        rebuilding;
    logic        rebuilding_next;
    logic [9:0]  upset_node;
    logic [9:0]  upset_node_next;
    logic [8:0]  rebuild_node;
    logic [8:0]  rebuild_node_next;

    logic        error_position;
    logic        error_mismatch;
    logic        error_named_slot;
    logic        error_named_slot_next;
    logic [9:0]  error_index;
    logic        error_position_next;
    logic        error_mismatch_next;
    logic [9:0]  error_index_next;

    logic        log_valid;
    logic        log_parity;
    logic        log_mismatch;
    logic [12:0] log_info;

    // read issue
    logic        issue;
    logic [8:0]  issue_pair;
    logic        issue_even;
    logic        issue_odd;
    source_t     issue_source;
    logic [8:0]  read_pair;
    logic [3:0]  even_from;
    logic [3:0]  odd_from;
    logic [29:0] even_read;
    logic [29:0] odd_read;
    logic [29:0] bank_even;
    logic [29:0] bank_odd;
    logic [29:0] root;

    // write register
    logic        heap_write;
    logic [9:0]  heap_write_node_next;
    logic [29:0] heap_write_entry_next;
    logic        unarm;
    logic [9:0]  unarm_timer;
    logic        heap_write_valid;
    logic [9:0]  heap_write_node;
    logic [29:0] heap_write_entry;
    logic        position_write_valid;
    logic        position_write_armed;
    logic [9:0]  position_write_timer;

    // operation queue and expiry
    logic        queue_pop;
    logic        head_valid;
    logic        head_insert;
    logic [9:0]  head_timer;
    logic [19:0] head_deadline;
    logic        queued_delete;
    logic [3:0]  pending_hits;
    logic [1:0]  push_hits;
    logic        root_cancelled;
    logic [19:0] root_lateness;
    logic        root_due;
    logic        root_overdue;
    logic [19:0] event_lateness;
    logic        event_overdue;
    logic        root_hold;
    logic        engine_free;
    logic        take_expiry;
    logic        take_operation;
    logic        event_load;
    logic [29:0] event_entry;
    logic        hold;
    logic        hold_kept;

    // memories
    logic        level7_write;
    logic        level8_write;
    logic        level9_write;
    logic        registers_write;
    logic [31:0] heap_word;
    logic [31:0] level7_data0;
    logic [31:0] level7_data1;
    logic [31:0] level8_data0;
    logic [31:0] level8_data1;
    logic [31:0] level9_data0;
    logic [31:0] level9_data1;
    logic        position_read;
    logic        position_port_write;
    logic [8:0]  position_write_address;
    logic [3:0]  position_mask;
    logic [9:0]  position_slot;
    logic [15:0] position_field;
    logic [31:0] position_word;
    logic [31:0] position_data;

    // words in use
    logic [31:0] even_word;
    logic [31:0] odd_word;
    logic [29:0] even_entry;
    logic [29:0] odd_entry;
    logic        even_parity_error;
    logic        odd_parity_error;
    logic        odd_before_even;
    logic        even_before_moving;
    logic        odd_before_moving;

    // sift reads
    logic        step_state;
    logic        step_up_read;
    logic        step_turn_read;
    logic        step_down_read;
    source_t     up_source;
    source_t     children_source;
    source_t     down_source;
    logic [2:0]  read_even;
    logic [2:0]  read_odd;

    // step decisions
    logic [15:0] position_half;
    logic [10:0] position_node;
    logic [9:0]  parent_node;
    logic [9:0]  last_node;
    logic        odd_present;
    logic        odd_first;
    logic [9:0]  best_node;
    logic        even_child_has_children;
    logic        odd_child_has_children;
    logic        hole_has_children;
    logic        search_even_found;
    logic        search_odd_found;
    logic        last_upset;
    logic        parent_upset;
    logic        child_upset;
    logic        rebuild_upset;
    logic        take_upset;

    // storage
    xcm_heap_registers u_registers (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (registers_write),
        .write_node   (heap_write_node[6:0]),
        .write_entry  (heap_write_entry),
        .read_pair    (read_pair[5:0]),
        .even_entry   (bank_even),
        .odd_entry    (bank_odd),
        .root         (root)
    );

    assign registers_write = heap_write_valid & (heap_write_node[9:7] == 3'b000);
    assign level7_write = heap_write_valid & (heap_write_node[9:7] == 3'b001);
    assign level8_write = heap_write_valid & (heap_write_node[9:8] == 2'b01);
    assign level9_write = heap_write_valid & heap_write_node[9];
    assign heap_word = {heap_parity(heap_write_entry), heap_write_entry} ^ (inject_heap_arm ? inject_heap_mask : 32'd0);
    assign inject_heap_used = inject_heap_arm & (level7_write | level8_write | level9_write);
    assign issue_source = source_of(issue_pair);

    // A sift step enables the macro of its next read before its compare settles, because the enables would
    // otherwise follow the compare into the macros' setup time. A read that the step then does not take is
    // dropped, and the addresses still come from the step.
    assign step_state = ((state == UP_STEP) | (state == DOWN_STEP)) & ~loading;
    assign step_up_read = (state == UP_STEP) & ~loading & (parent_node != 10'd1);
    assign step_turn_read = (state == UP_STEP) & ~loading & first_compare & hole_has_children;
    assign step_down_read = (state == DOWN_STEP) & ~loading & (even_child_has_children | odd_child_has_children);
    assign up_source = source_of({1'b0, parent_node[9:2]});
    assign children_source = source_of(hole[8:0]);
    assign down_source = source_of({hole[7:0], 1'b0});

    always_comb begin
        for (int level = 0; level < 3; level++) begin
            read_even[level] = (issue & issue_even & ~step_state & (issue_source == source_t'(level + 1)))
                | (step_up_read & ~parent_node[1] & (up_source == source_t'(level + 1)))
                | (step_turn_read & (children_source == source_t'(level + 1)))
                | (step_down_read & (down_source == source_t'(level + 1)));
            read_odd[level] = (issue & issue_odd & ~step_state & (issue_source == source_t'(level + 1)))
                | (step_up_read & parent_node[1] & (up_source == source_t'(level + 1)))
                | (step_turn_read & (children_source == source_t'(level + 1)))
                | (step_down_read & (down_source == source_t'(level + 1)));
        end
    end

    xcm_sram #(
        .DEPTH (256)
    ) u_level7 (
        .clk              (clk),
        .port0_write      (level7_write),
        .port0_read       (read_even[0]),
        .port0_mask       (4'b1111),
        .port0_address    (level7_write ? {1'b0, heap_write_node[6:0]} : {1'b0, issue_pair[5:0], 1'b0}),
        .port0_write_data (heap_word),
        .port0_read_data  (level7_data0),
        .port1_read       (read_odd[0]),
        .port1_address    ({1'b0, issue_pair[5:0], 1'b1}),
        .port1_read_data  (level7_data1)
    );

    xcm_sram #(
        .DEPTH (256)
    ) u_level8 (
        .clk              (clk),
        .port0_write      (level8_write),
        .port0_read       (read_even[1]),
        .port0_mask       (4'b1111),
        .port0_address    (level8_write ? heap_write_node[7:0] : {issue_pair[6:0], 1'b0}),
        .port0_write_data (heap_word),
        .port0_read_data  (level8_data0),
        .port1_read       (read_odd[1]),
        .port1_address    ({issue_pair[6:0], 1'b1}),
        .port1_read_data  (level8_data1)
    );

    xcm_sram #(
        .DEPTH (512)
    ) u_level9 (
        .clk              (clk),
        .port0_write      (level9_write),
        .port0_read       (read_even[2]),
        .port0_mask       (4'b1111),
        .port0_address    (level9_write ? heap_write_node[8:0] : {issue_pair[7:0], 1'b0}),
        .port0_write_data (heap_word),
        .port0_read_data  (level9_data0),
        .port1_read       (read_odd[2]),
        .port1_address    ({issue_pair[7:0], 1'b1}),
        .port1_read_data  (level9_data1)
    );

    // position word
    assign position_slot = position_write_armed ? heap_write_node - 10'd1 : 10'd0;
    assign position_field = {^{position_write_armed, position_slot}, 4'b0000, position_write_armed, position_slot};
    assign position_port_write = (state == INIT) | position_write_valid;
    assign position_write_address = (state == INIT) ? init_address : position_write_timer[9:1];
    assign position_mask = (state == INIT) ? 4'b1111 : (position_write_timer[0] ? 4'b1100 : 4'b0011);
    assign position_word = ((state == INIT) ? 32'd0 : {position_field, position_field}) ^ (inject_pos_arm ? inject_pos_mask : 32'd0);
    assign inject_pos_used = inject_pos_arm & position_port_write;

    xcm_sram #(
        .DEPTH      (512),
        .PORT0_READ (1'b0)
    ) u_position (
        .clk              (clk),
        .port0_write      (position_port_write),
        .port0_read       (1'b0),
        .port0_mask       (position_mask),
        .port0_address    (position_write_address),
        .port0_write_data (position_word),
        .port0_read_data  (),
        .port1_read       (position_read),
        .port1_address    (head_timer[9:1]),
        .port1_read_data  (position_data)
    );

    // operation queue
    xcm_op_queue #(
        .DEPTH (8)
    ) u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .push          (op_push),
        .push_insert   (op_insert),
        .push_timer    (op_timer),
        .push_deadline (op_deadline),
        .pop           (queue_pop),
        .head_valid    (head_valid),
        .head_insert   (head_insert),
        .head_timer    (head_timer),
        .head_deadline (head_deadline),
        .probe_timer   (root[29:20]),
        .probe_delete  (queued_delete)
    );

    xcm_timebase u_timebase (
        .clk      (clk),
        .rst_n    (rst_n),
        .tick_div (tick_div),
        .hold     (hold),
        .timebase (timebase)
    );

    // read data
    always_ff @(posedge clk) begin
        even_read <= bank_even;
        odd_read <= bank_odd;
    end

    // The source of a read is kept one-hot, once for each child, so that the step's compare starts from an AND-OR
    // of the four sources and not from a decoder with a wide fan-out. Words of the sources not read are zero, which
    // also clears their parity errors.
    always_comb begin
        even_word = ({32{even_from[1]}} & level7_data0) | ({32{even_from[2]}} & level8_data0)
            | ({32{even_from[3]}} & level9_data0);
        odd_word = ({32{odd_from[1]}} & level7_data1) | ({32{odd_from[2]}} & level8_data1)
            | ({32{odd_from[3]}} & level9_data1);
    end

    assign even_entry = ({30{even_from[0]}} & even_read) | even_word[29:0];
    assign odd_entry = ({30{odd_from[0]}} & odd_read) | odd_word[29:0];
    assign even_parity_error = heap_parity_error(even_word);
    assign odd_parity_error = heap_parity_error(odd_word);
    assign odd_before_even = precedes(odd_entry, even_entry);
    assign even_before_moving = precedes(even_entry, moving);
    assign odd_before_moving = precedes(odd_entry, moving);

    // expiry
    assign root_lateness = timebase - root[19:0];
    assign root_due = ~root_lateness[19];
    assign root_overdue = ~root_lateness[19] & (root_lateness[18:17] != 2'b00);
    assign root_exchange = root[29:21];

    // An event that waits on the link holds the timebase too, so that no later deadline of its timer can equal
    // its own and the deadline names the event.
    assign event_lateness = timebase - evt_data[19:0];
    assign event_overdue = evt_valid & ~event_lateness[19] & (event_lateness[18:17] != 2'b00);

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            pending_hits[i] = pending_delete_valid[i] & (pending_delete_timer[i] == root[29:20]);
        end
        for (int i = 0; i < 2; i++) begin
            push_hits[i] = op_push[i] & ~op_insert[i] & (op_timer[i] == root[29:20]);
        end
    end

    // the root is judged only between operations, so an entry that is being sifted never holds the timebase
    assign root_hold = engine_free ? (size != 11'd0) & root_overdue : hold_kept;
    assign hold = root_hold | event_overdue;

    assign root_cancelled = queued_delete | (|pending_hits) | (|push_hits);
    // reads are issued only while the write register is empty, so port 1 never reads the word that port 0 writes
    assign engine_free = (state == IDLE) & ~loading & ~heap_write_valid & ~position_write_valid;
    // an expiry waits while the result of an open or rearm of its exchange waits for the host, so that no event
    // comes ahead of the result that armed its timer
    assign take_expiry = engine_free & (size != 11'd0) & root_due & (~evt_valid | evt_ready) & (~root_arming | root_cancelled);
    assign take_operation = engine_free & head_valid & ~take_expiry;

    // nodes are numbered from 1 here, slots from 0 in position words and logs
    assign position_half = delete_timer[0] ? position_data[31:16] : position_data[15:0];
    assign position_node = {1'b0, position_half[9:0]} + 11'd1;
    assign parent_node = hole >> 1;
    assign last_node = size[9:0] + 10'd1;
    assign odd_present = {hole, 1'b1} <= size;
    // beyond the size the odd child may hold a stale copy during a rebuild, so it never wins there
    assign odd_first = odd_before_even & odd_present;
    assign best_node = {hole[8:0], odd_first};
    assign hole_has_children = {hole, 1'b0} <= size;
    assign even_child_has_children = {hole[8:0], 2'b00} <= size;
    assign odd_child_has_children = {hole[8:0], 2'b10} <= size;
    assign search_even_found = (search_pair != 9'd0) & ({1'b0, search_pair, 1'b0} <= size) & ~even_parity_error
        & (even_entry[29:20] == delete_timer);
    assign search_odd_found = ({1'b0, search_pair, 1'b1} <= size) & ~odd_parity_error
        & (odd_entry[29:20] == delete_timer);

    // upset words, by the node that each state reads
    assign last_upset = last_node[0] ? odd_parity_error : even_parity_error;
    assign parent_upset = parent_node[0] ? odd_parity_error : even_parity_error;
    assign child_upset = even_parity_error | (odd_present & odd_parity_error);
    assign take_upset = size[0] ? odd_parity_error : even_parity_error;
    assign rebuild_upset = rebuild_node[0] ? odd_parity_error : even_parity_error;

    always_comb begin
        state_next = state;
        loading_next = 1'b0;
        size_next = size;
        hole_next = hole;
        moving_next = moving;
        first_compare_next = first_compare;
        delete_timer_next = delete_timer;
        search_pair_next = search_pair;
        rebuilding_next = rebuilding;
        upset_node_next = upset_node;
        rebuild_node_next = rebuild_node;
        error_position_next = error_position;
        error_mismatch_next = error_mismatch;
        error_named_slot_next = error_named_slot;
        error_index_next = error_index;
        issue = 1'b0;
        issue_pair = read_pair;
        issue_even = 1'b0;
        issue_odd = 1'b0;
        heap_write = 1'b0;
        heap_write_node_next = hole;
        heap_write_entry_next = moving;
        unarm = 1'b0;
        unarm_timer = delete_timer;
        queue_pop = 1'b0;
        event_load = 1'b0;
        position_read = 1'b0;
        log_valid = 1'b0;
        log_parity = 1'b0;
        log_mismatch = 1'b0;
        log_info = '0;

        if (!loading) begin
            case (state)
                INIT: begin
                    if (init_address == 9'd511) begin
                        state_next = IDLE;
                    end
                end

                IDLE: begin
                    // pop of the root
                    if (take_expiry) begin
                        event_load = ~root_cancelled;
                        unarm = 1'b1;
                        unarm_timer = root[29:20];
                        size_next = size - 11'd1;
                        hole_next = 10'd1;
                        if (size != 11'd1) begin
                            issue = 1'b1;
                            issue_pair = size[9:1];
                            issue_even = ~size[0];
                            issue_odd = size[0];
                            loading_next = 1'b1;
                            state_next = TAKE_LAST;
                        end
                    end else if (take_operation) begin
                        queue_pop = 1'b1;
                        // insert at the bottom, or read the position of a delete
                        if (head_insert) begin
                            moving_next = {head_timer, head_deadline};
                            hole_next = last_node;
                            size_next = size + 11'd1;
                            first_compare_next = 1'b0;
                            if (size == 11'd0) begin
                                heap_write = 1'b1;
                                heap_write_node_next = 10'd1;
                                heap_write_entry_next = {head_timer, head_deadline};
                            end else begin
                                issue = 1'b1;
                                issue_pair = {1'b0, last_node[9:2]};
                                issue_even = ~last_node[1];
                                issue_odd = last_node[1];
                                loading_next = 1'b1;
                                state_next = UP_STEP;
                            end
                        end else begin
                            delete_timer_next = head_timer;
                            position_read = 1'b1;
                            loading_next = 1'b1;
                            state_next = POSITION_CHECK;
                        end
                    end
                end

                POSITION_CHECK: begin
                    if (^position_half) begin
                        error_position_next = 1'b1;
                        error_mismatch_next = 1'b0;
                        error_named_slot_next = 1'b0;
                        error_index_next = {1'b0, delete_timer[9:1]};
                        search_pair_next = 9'd0;
                        issue = 1'b1;
                        issue_pair = 9'd0;
                        issue_even = 1'b1;
                        issue_odd = 1'b1;
                        loading_next = 1'b1;
                        state_next = SEARCH_CHECK;
                    end else if (!position_half[10]) begin
                        state_next = IDLE;
                    end else if (position_node > size) begin
                        error_position_next = 1'b0;
                        error_mismatch_next = 1'b1;
                        error_named_slot_next = 1'b0;
                        error_index_next = position_half[9:0];
                        search_pair_next = 9'd0;
                        issue = 1'b1;
                        issue_pair = 9'd0;
                        issue_even = 1'b1;
                        issue_odd = 1'b1;
                        loading_next = 1'b1;
                        state_next = SEARCH_CHECK;
                    end else begin
                        hole_next = position_node[9:0];
                        issue = 1'b1;
                        issue_pair = position_node[9:1];
                        issue_even = ~position_node[0];
                        issue_odd = position_node[0];
                        loading_next = 1'b1;
                        state_next = SLOT_CHECK;
                    end
                end

                SLOT_CHECK: begin
                    if ((hole[0] ? odd_parity_error : even_parity_error) || (hole[0] ? odd_entry[29:20] : even_entry[29:20]) != delete_timer) begin
                        error_position_next = 1'b0;
                        error_named_slot_next = 1'b1;
                        error_mismatch_next = ~(hole[0] ? odd_parity_error : even_parity_error);
                        error_index_next = hole - 10'd1;
                        search_pair_next = 9'd0;
                        issue = 1'b1;
                        issue_pair = 9'd0;
                        issue_even = 1'b1;
                        issue_odd = 1'b1;
                        loading_next = 1'b1;
                        state_next = SEARCH_CHECK;
                    end else begin
                        unarm = 1'b1;
                        size_next = size - 11'd1;
                        if ({1'b0, hole} == size) begin
                            state_next = IDLE;
                        end else begin
                            issue = 1'b1;
                            issue_pair = size[9:1];
                            issue_even = ~size[0];
                            issue_odd = size[0];
                            loading_next = 1'b1;
                            state_next = TAKE_LAST;
                        end
                    end
                end

                SEARCH_CHECK: begin
                    if (search_even_found || search_odd_found) begin
                        log_valid = 1'b1;
                        log_parity = ~error_mismatch;
                        log_mismatch = error_mismatch;
                        log_info = {1'b1, error_mismatch, error_position, error_index};
                        unarm = 1'b1;
                        size_next = size - 11'd1;
                        hole_next = {search_pair, search_odd_found & ~search_even_found};
                        if ({1'b0, search_pair, search_odd_found & ~search_even_found} == size) begin
                            state_next = IDLE;
                        end else begin
                            issue = 1'b1;
                            issue_pair = size[9:1];
                            issue_even = ~size[0];
                            issue_odd = size[0];
                            loading_next = 1'b1;
                            state_next = TAKE_LAST;
                        end
                    end else if ({1'b0, search_pair, 1'b1} >= size) begin
                        log_valid = 1'b1;
                        log_parity = ~error_mismatch;
                        log_mismatch = error_mismatch;
                        log_info = {1'b0, error_mismatch, error_position, error_index};
                        unarm = 1'b1;
                        state_next = IDLE;
                        // A good position names the slot of its timer, so a word there that failed its parity
                        // check is that timer's and goes. A good word of another timer stays.
                        if (error_named_slot && !error_mismatch) begin
                            size_next = size - 11'd1;
                            if ({1'b0, hole} != size) begin
                                issue = 1'b1;
                                issue_pair = size[9:1];
                                issue_even = ~size[0];
                                issue_odd = size[0];
                                loading_next = 1'b1;
                                state_next = TAKE_LAST;
                            end
                        end
                    end else begin
                        search_pair_next = search_pair + 9'd1;
                        issue = 1'b1;
                        issue_pair = search_pair + 9'd1;
                        issue_even = 1'b1;
                        issue_odd = 1'b1;
                        loading_next = 1'b1;
                    end
                end

                TAKE_LAST: begin
                    moving_next = last_node[0] ? odd_entry : even_entry;
                    if (last_upset) begin
                        log_valid = 1'b1;
                        log_parity = 1'b1;
                        log_info = {3'b000, size[9:0]};
                    end
                    // an upset last word is dropped, and the node before it is taken instead
                    if (last_upset) begin
                        moving_next = moving;
                        size_next = size - 11'd1;
                        if ({1'b0, hole} == size) begin
                            state_next = IDLE;
                        end else begin
                            issue = 1'b1;
                            issue_pair = size[9:1];
                            issue_even = ~size[0];
                            issue_odd = size[0];
                            loading_next = 1'b1;
                        end
                    end else if (hole == 10'd1) begin
                        if (size >= 11'd2) begin
                            issue = 1'b1;
                            issue_pair = 9'd1;
                            issue_even = 1'b1;
                            issue_odd = 1'b1;
                            loading_next = 1'b1;
                            state_next = DOWN_STEP;
                        end else begin
                            heap_write = 1'b1;
                            heap_write_node_next = 10'd1;
                            heap_write_entry_next = moving_next;
                            state_next = IDLE;
                        end
                    end else begin
                        first_compare_next = 1'b1;
                        issue = 1'b1;
                        issue_pair = parent_node[9:1];
                        issue_even = ~parent_node[0];
                        issue_odd = parent_node[0];
                        loading_next = 1'b1;
                        state_next = UP_STEP;
                    end
                end

                UP_STEP: begin
                    if (parent_upset) begin
                        log_valid = 1'b1;
                        log_parity = 1'b1;
                        log_info = {3'b000, parent_node - 10'd1};
                    end
                    first_compare_next = 1'b0;
                    // An upset parent is never compared or moved. The moving entry stays in the hole, the parent is
                    // replaced by the last entry and the heap is rebuilt.
                    if (parent_upset) begin
                        heap_write = 1'b1;
                        upset_node_next = parent_node;
                        rebuilding_next = 1'b1;
                        state_next = REMOVE_UPSET;
                    end else if (!(parent_node[0] ? odd_before_moving : even_before_moving)) begin
                        heap_write = 1'b1;
                        heap_write_entry_next = parent_node[0] ? odd_entry : even_entry;
                        hole_next = parent_node;
                        if (parent_node == 10'd1) begin
                            state_next = FINISH;
                        end else begin
                            issue = 1'b1;
                            issue_pair = {1'b0, parent_node[9:2]};
                            issue_even = ~parent_node[1];
                            issue_odd = parent_node[1];
                            loading_next = 1'b1;
                        end
                    end else if (first_compare && hole_has_children) begin
                        issue = 1'b1;
                        issue_pair = hole[8:0];
                        issue_even = 1'b1;
                        issue_odd = 1'b1;
                        loading_next = 1'b1;
                        state_next = DOWN_STEP;
                    end else begin
                        heap_write = 1'b1;
                        state_next = IDLE;
                    end
                end

                DOWN_STEP: begin
                    if ((even_parity_error || (odd_present && odd_parity_error))) begin
                        log_valid = 1'b1;
                        log_parity = 1'b1;
                        log_info = {3'b000, even_parity_error ? {hole[8:0], 1'b0} - 10'd1 : {hole[8:0], 1'b0}};
                    end
                    // an upset child is handled as an upset parent is
                    if (child_upset) begin
                        heap_write = 1'b1;
                        upset_node_next = even_parity_error ? {hole[8:0], 1'b0} : {hole[8:0], 1'b1};
                        rebuilding_next = 1'b1;
                        state_next = REMOVE_UPSET;
                    end else if (odd_first ? odd_before_moving : even_before_moving) begin
                        heap_write = 1'b1;
                        heap_write_entry_next = odd_first ? odd_entry : even_entry;
                        hole_next = best_node;
                        if (odd_first ? odd_child_has_children : even_child_has_children) begin
                            issue = 1'b1;
                            issue_pair = best_node[8:0];
                            issue_even = 1'b1;
                            issue_odd = 1'b1;
                            loading_next = 1'b1;
                        end else begin
                            state_next = FINISH;
                        end
                    end else begin
                        heap_write = 1'b1;
                        state_next = rebuilding ? REBUILD : IDLE;
                        if (rebuilding) begin
                            rebuild_node_next = rebuild_node - 9'd1;
                        end
                    end
                end

                FINISH: begin
                    heap_write = 1'b1;
                    state_next = rebuilding ? REBUILD : IDLE;
                    if (rebuilding) begin
                        rebuild_node_next = rebuild_node - 9'd1;
                    end
                end

                // The upset node takes the last entry, or goes with the last node. Reads wait for the write
                // register, since port 0 of a macro writes and reads.
                REMOVE_UPSET: begin
                    if (!heap_write_valid) begin
                        if ({1'b0, upset_node} == size) begin
                            size_next = size - 11'd1;
                            rebuild_node_next = size_next[9:1];
                            state_next = REBUILD;
                        end else begin
                            issue = 1'b1;
                            issue_pair = size[9:1];
                            issue_even = ~size[0];
                            issue_odd = size[0];
                            loading_next = 1'b1;
                            state_next = REMOVE_TAKE;
                        end
                    end
                end

                REMOVE_TAKE: begin
                    size_next = size - 11'd1;
                    if (take_upset) begin
                        log_valid = 1'b1;
                        log_parity = 1'b1;
                        log_info = {3'b000, size[9:0] - 10'd1};
                        state_next = REMOVE_UPSET;
                    end else begin
                        heap_write = 1'b1;
                        heap_write_node_next = upset_node;
                        heap_write_entry_next = size[0] ? odd_entry : even_entry;
                        rebuild_node_next = size_next[9:1];
                        state_next = REBUILD;
                    end
                end

                // every node with children, from the last one up, sifts its entry down
                REBUILD: begin
                    if (rebuild_node == 9'd0) begin
                        rebuilding_next = 1'b0;
                        state_next = IDLE;
                    end else if (!heap_write_valid) begin
                        issue = 1'b1;
                        issue_pair = {1'b0, rebuild_node[8:1]};
                        issue_even = ~rebuild_node[0];
                        issue_odd = rebuild_node[0];
                        loading_next = 1'b1;
                        state_next = REBUILD_TAKE;
                    end
                end

                REBUILD_TAKE: begin
                    if (rebuild_upset) begin
                        log_valid = 1'b1;
                        log_parity = 1'b1;
                        log_info = {3'b000, {1'b0, rebuild_node} - 10'd1};
                        upset_node_next = {1'b0, rebuild_node};
                        state_next = REMOVE_UPSET;
                    end else begin
                        moving_next = rebuild_node[0] ? odd_entry : even_entry;
                        hole_next = {1'b0, rebuild_node};
                        issue = 1'b1;
                        issue_pair = rebuild_node;
                        issue_even = 1'b1;
                        issue_odd = 1'b1;
                        loading_next = 1'b1;
                        state_next = DOWN_STEP;
                    end
                end

                default: begin
                    state_next = IDLE;
                end
            endcase
        end
    end

    // control registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= INIT;
            loading <= 1'b0;
            init_address <= '0;
            init_done <= 1'b0;
            size <= '0;
            hole <= '0;
            first_compare <= 1'b0;
            delete_timer <= '0;
            search_pair <= '0;
            rebuilding <= 1'b0;
            upset_node <= '0;
            rebuild_node <= '0;
            error_position <= 1'b0;
            error_mismatch <= 1'b0;
            error_named_slot <= 1'b0;
            error_index <= '0;
            read_pair <= '0;
            even_from <= 4'b0001;
            odd_from <= 4'b0001;
            heap_write_valid <= 1'b0;
            heap_write_node <= '0;
            position_write_valid <= 1'b0;
            position_write_armed <= 1'b0;
            position_write_timer <= '0;
            op_dequeue <= 1'b0;
            evt_valid <= 1'b0;
            hold_kept <= 1'b0;
            heap_error_valid <= 1'b0;
            heap_error_parity <= 1'b0;
            heap_error_mismatch <= 1'b0;
            heap_error_info <= '0;
        end else begin
            state <= state_next;
            loading <= loading_next;
            if (state == INIT) begin
                init_address <= init_address + 9'd1;
            end
            if (state == INIT && init_address == 9'd511) begin
                init_done <= 1'b1;
            end
            size <= size_next;
            hole <= hole_next;
            first_compare <= first_compare_next;
            delete_timer <= delete_timer_next;
            search_pair <= search_pair_next;
            rebuilding <= rebuilding_next;
            upset_node <= upset_node_next;
            rebuild_node <= rebuild_node_next;
            error_position <= error_position_next;
            error_mismatch <= error_mismatch_next;
            error_named_slot <= error_named_slot_next;
            error_index <= error_index_next;
            if (issue) begin
                read_pair <= issue_pair;
                even_from <= 4'b0001 << issue_source;
                odd_from <= 4'b0001 << issue_source;
            end
            heap_write_valid <= heap_write;
            heap_write_node <= heap_write_node_next;
            position_write_valid <= heap_write | unarm;
            position_write_armed <= heap_write;
            position_write_timer <= heap_write ? heap_write_entry_next[29:20] : unarm_timer;
            op_dequeue <= queue_pop;
            if (event_load) begin
                evt_valid <= 1'b1;
            end else if (evt_ready) begin
                evt_valid <= 1'b0;
            end
            hold_kept <= root_hold;
            heap_error_valid <= log_valid;
            heap_error_parity <= log_parity;
            heap_error_mismatch <= log_mismatch;
            heap_error_info <= log_info;
        end
    end

    // data registers
    always_ff @(posedge clk) begin
        moving <= moving_next;
        heap_write_entry <= heap_write_entry_next;
        if (event_load) begin
            event_entry <= root;
        end
    end

    assign evt_data = {2'b00, event_entry};
    assign armed_count = size;

endmodule
