`timescale 1ns/1ps

module xcm_upset_tb;

  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TICK_DIV = 12'h008;
  localparam logic [11:0] REG_TIMEBASE = 12'h00C;
  localparam logic [11:0] REG_CLASS0 = 12'h020;
  localparam logic [11:0] REG_ERR_COUNT = 12'h040;
  localparam logic [11:0] REG_HEAP_ERR_LOG = 12'h048;
  localparam logic [11:0] REG_INJ_HEAP = 12'h070;
  localparam logic [11:0] REG_INJ_ARM = 12'h078;

  localparam logic [2:0] OP_OPEN = 3'd1;
  localparam logic [2:0] OP_CLOSE = 3'd3;

  localparam int TIMER_FREE = 0;
  localparam int TIMER_ARMED = 1;
  localparam int TIMER_CLOSING = 2;
  localparam int TIMER_CLOSED = 3;
  localparam int TIMER_EXPIRED = 4;

  // heap busy bounds in cycles
  localparam longint INSERT_CYCLES = 24;
  localparam longint DELETE_CYCLES = 1100;
  localparam longint POP_CYCLES = 48;

  // wait after each open's result
  localparam int SPREAD_GAP = 64;
  localparam int ORDER_GAP = 56;
  localparam int FILL_GAP = 8;

  localparam int FAIL_LINES = 25;

  // case D
  localparam int UPSET_NODE = 300;
  localparam int HEAP_FILL = 310;
  localparam int ROOT_TICKS = 24000;
  localparam int FILL_TICKS = 30000;
  localparam int PATH_TICKS = 29800;

  // divider run
  localparam int DIVIDER = 1500;
  localparam int RATE_TICKS = 20;

  // ports
  logic clk;
  logic rst_n;
  logic [3:0] hdr_ready;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic evt_valid;
  logic evt_ready;
  logic [31:0] evt_data;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // run control
  real clk_period;
  string test_name;
  longint edge_count;
  longint release_edge;
  longint first_ready_edge;
  longint watchdog_edge;
  bit running;
  bit finished;

  // checks
  int failures;
  int checks_passed;
  int event_failures;
  int result_failures;
  int identity_failures;
  int after_close_failures;
  int order_failures;
  int latency_failures;
  int upset_events;
  int upset_deadline_events;
  int idle_events;
  int worst_idle_latency;

  // scoreboard, indexed by timer ID
  int timer_state [1024];
  longint timer_deadline [1024];
  longint timer_landed [1024];
  longint timer_closed_edge [1024];
  int timer_events [1024];
  longint timer_event_edge [1024];
  bit timer_upset [1024];
  bit timer_named [1024];
  int class_ticks [8];
  longint heap_busy_until;
  longint last_event_edge;

  // timebase model: one tick at every edge up to divider_edge, where it reads divider_base, then one every
  // tick_period edges
  longint divider_edge;
  longint divider_base;
  longint tick_period;

  // command link and results
  logic [127:0] command_queue [$];
  bit quiet_queue [$];
  bit cmd_taken;
  int tag;
  int results_seen;
  int events_seen;
  bit res_shown;
  longint res_shown_edge;
  logic [63:0] last_result;
  longint last_result_edge;

  // apb
  logic [31:0] apb_data;
  bit apb_error;
  longint apb_start_edge;
  longint apb_end_edge;

  // heap model, which gives the nodes of entries before the first expiry, an upset last word being dropped
  longint model_deadline [1024];
  int model_id [1024];
  int model_node [1024];
  int model_size;

  xcm dut (
    .hdr_rx0_valid (1'b0),
    .hdr_rx0_ready (hdr_ready[0]),
    .hdr_rx0_data  (192'd0),
    .hdr_tx0_valid (1'b0),
    .hdr_tx0_ready (hdr_ready[1]),
    .hdr_tx0_data  (192'd0),
    .hdr_rx1_valid (1'b0),
    .hdr_rx1_ready (hdr_ready[2]),
    .hdr_rx1_data  (192'd0),
    .hdr_tx1_valid (1'b0),
    .hdr_tx1_ready (hdr_ready[3]),
    .hdr_tx1_data  (192'd0),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    clk_period = 12.55;
    void'($value$plusargs("period_ns=%f", clk_period));
    edge_count = 0;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      edge_count++;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    forever begin
      #10.0;
      apb_pclk = ~apb_pclk;
    end
  end

  // edge 1 is the first rising edge after rst_n rises
  function automatic longint core_edge();
    return edge_count - release_edge;
  endfunction

  // the timebase first advances at edge 3, and then at every edge while TICK_DIV is 0
  function automatic longint timebase_after(longint count);
    if (count < 2) begin
      return 0;
    end
    if (count < divider_edge) begin
      return count - 2;
    end
    return divider_base + (count - divider_edge) / tick_period;
  endfunction

  // edge at which the timebase reaches a deadline
  function automatic longint deadline_edge(longint deadline);
    if (deadline <= divider_base) begin
      return deadline + 2;
    end
    return divider_edge + (deadline - divider_base) * tick_period;
  endfunction

  function automatic string timer_name(int id);
    return $sformatf("%0d.%0d", id >> 1, id & 1);
  endfunction

  // reporting
  function automatic void pass(string text);
    checks_passed++;
    $display("PASS %s", text);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("FAIL %s", text);
  endfunction

  function automatic void check(bit good, string text);
    if (good) begin
      pass(text);
    end else begin
      fail(text);
    end
  endfunction

  function automatic void event_fail(string text);
    failures++;
    event_failures++;
    if (event_failures <= FAIL_LINES) begin
      $display("FAIL edge %0d: %s", core_edge(), text);
    end
  endfunction

  // every variable is set here, since a simulator may start the bench's variables at random values
  function automatic void clear_state();
    running = 1'b0;
    finished = 1'b0;
    release_edge = 64'd1 << 40;
    first_ready_edge = -1;
    failures = 0;
    checks_passed = 0;
    event_failures = 0;
    result_failures = 0;
    identity_failures = 0;
    after_close_failures = 0;
    order_failures = 0;
    latency_failures = 0;
    upset_events = 0;
    upset_deadline_events = 0;
    idle_events = 0;
    worst_idle_latency = 0;
    heap_busy_until = 0;
    last_event_edge = -1000;
    divider_edge = 2;
    divider_base = 0;
    tick_period = 1;
    command_queue.delete();
    quiet_queue.delete();
    cmd_taken = 1'b0;
    tag = 0;
    results_seen = 0;
    events_seen = 0;
    res_shown = 1'b0;
    res_shown_edge = 0;
    last_result = '0;
    last_result_edge = 0;
    apb_data = '0;
    apb_error = 1'b0;
    apb_start_edge = 0;
    apb_end_edge = 0;
    model_size = 0;
    for (int k = 0; k < 8; k++) begin
      class_ticks[k] = 1;
    end
    for (int i = 0; i < 1024; i++) begin
      timer_state[i] = TIMER_FREE;
      timer_deadline[i] = 0;
      timer_landed[i] = 0;
      timer_closed_edge[i] = 0;
      timer_events[i] = 0;
      timer_event_edge[i] = 0;
      timer_upset[i] = 1'b0;
      timer_named[i] = 1'b0;
      model_deadline[i] = 0;
      model_id[i] = 0;
      model_node[i] = 0;
    end
  endfunction

  // heap model
  function automatic bit earlier(longint deadline_a, int id_a, longint deadline_b, int id_b);
    return deadline_a < deadline_b || (deadline_a == deadline_b && id_a < id_b);
  endfunction

  function automatic void model_place(int node, longint deadline, int id);
    model_deadline[node] = deadline;
    model_id[node] = id;
    model_node[id] = node;
  endfunction

  function automatic void model_up(int node, longint deadline, int id);
    while (node > 1 && earlier(deadline, id, model_deadline[node / 2], model_id[node / 2])) begin
      model_place(node, model_deadline[node / 2], model_id[node / 2]);
      node = node / 2;
    end
    model_place(node, deadline, id);
  endfunction

  function automatic void model_down(int node, longint deadline, int id);
    int child;
    forever begin
      child = 2 * node;
      if (child > model_size) begin
        break;
      end
      if (child + 1 <= model_size &&
          earlier(model_deadline[child + 1], model_id[child + 1], model_deadline[child], model_id[child])) begin
        child++;
      end
      if (!earlier(model_deadline[child], model_id[child], deadline, id)) begin
        break;
      end
      model_place(node, model_deadline[child], model_id[child]);
      node = child;
    end
    model_place(node, deadline, id);
  endfunction

  function automatic void model_insert(int id, longint deadline);
    model_size++;
    model_up(model_size, deadline, id);
  endfunction

  function automatic void model_delete(int id);
    int node;
    int last;
    node = model_node[id];
    if (node == 0) begin
      return;
    end
    model_node[id] = 0;
    while (model_size > node && timer_upset[model_id[model_size]]) begin
      model_node[model_id[model_size]] = 0;
      model_size--;
    end
    last = model_size;
    model_size--;
    if (node == last) begin
      return;
    end
    if (node > 1 && earlier(model_deadline[last], model_id[last], model_deadline[node / 2], model_id[node / 2])) begin
      model_up(node, model_deadline[last], model_id[last]);
    end else begin
      model_down(node, model_deadline[last], model_id[last]);
    end
  endfunction

  // the hole of the pop's sift-down step whose children include node, or 0 where the sift ends first
  function automatic int model_pop_meets(int node, output string path);
    int hole;
    int child;
    int last;
    last = model_size;
    hole = 1;
    path = "1";
    forever begin
      child = 2 * hole;
      if (child >= last) begin
        return 0;
      end
      if (child == node || (child + 1 == node && child + 1 < last)) begin
        return hole;
      end
      if (child + 1 < last &&
          earlier(model_deadline[child + 1], model_id[child + 1], model_deadline[child], model_id[child])) begin
        child++;
      end
      if (!earlier(model_deadline[child], model_id[child], model_deadline[last], model_id[last])) begin
        return 0;
      end
      hole = child;
      path = {path, $sformatf(", %0d", hole)};
    end
  endfunction

  function automatic void show_node(int id, string note);
    int node;
    node = model_node[id];
    $display("assume %s in node %0d (slot %0d, level %0d)%s", timer_name(id), node, node - 1, $clog2(node + 1) - 1,
             note);
  endfunction

  // monitor
  always @(posedge clk) begin
    if (running && !finished) begin
      monitor_edge();
    end
  end

  function automatic void monitor_edge();
    longint now;
    now = core_edge();
    if (first_ready_edge < 0 && cmd_ready === 1'b1) begin
      first_ready_edge = now;
    end
    if (cmd_valid && cmd_ready) begin
      cmd_taken = 1'b1;
      command_accepted(cmd_data);
    end
    if (evt_valid && evt_ready) begin
      take_event(evt_data, now);
    end
    if (res_valid) begin
      if (!res_shown) begin
        res_shown = 1'b1;
        res_shown_edge = now;
      end
      if (res_ready) begin
        take_result(res_data, res_shown_edge, now);
        res_shown = 1'b0;
      end
    end else begin
      res_shown = 1'b0;
    end
  endfunction

  // an event may still leave between the acceptance of a close and its result, so its timers wait as closing
  function automatic void command_accepted(logic [127:0] command);
    int x;
    x = int'(command[109:101]);
    if (command[119:117] == OP_CLOSE) begin
      for (int t = 0; t < 2; t++) begin
        if (timer_state[2 * x + t] == TIMER_ARMED) begin
          timer_state[2 * x + t] = TIMER_CLOSING;
        end
      end
    end
  endfunction

  function automatic void take_result(logic [63:0] result, longint shown_edge, longint now);
    logic [127:0] command;
    bit quiet;
    int x;
    longint written;
    longint base;
    results_seen++;
    last_result = result;
    last_result_edge = now;
    if (command_queue.size() == 0) begin
      result_failures++;
      fail($sformatf("result %016h with no command waiting", result));
      return;
    end
    command = command_queue.pop_front();
    quiet = quiet_queue.pop_front();
    x = int'(command[109:101]);
    if (result[63] !== 1'b1 || result[62:61] !== 2'd0 || result[60:57] !== 4'd0 || result[56:55] !== 2'd0 ||
        result[54:46] !== command[109:101] || result[45:38] !== command[127:120] ||
        result[37:35] !== command[119:117] || result[12:0] !== 13'd0) begin
      result_failures++;
      fail($sformatf("result %016h of %s %0d: expected OK for tag %02h", result,
                     command[119:117] == OP_OPEN ? "open" : "close", x, command[127:120]));
    end

    // the queue is empty while res_ready is high, so the result shows at the edge after its write
    written = shown_edge - 1;
    if (heap_busy_until < written + 1) begin
      heap_busy_until = written + 1;
    end

    // open
    if (command[119:117] == OP_OPEN) begin
      if (result[34:13] !== 22'd0) begin
        result_failures++;
        fail($sformatf("open %0d: result %016h has event bits set", x, result));
      end
      heap_busy_until += 2 * INSERT_CYCLES;
      base = timebase_after(written - 1);
      for (int t = 0; t < 2; t++) begin
        int id;
        int class_number;
        if (!(t == 0 ? command[61] : command[57])) begin
          continue;
        end
        id = 2 * x + t;
        class_number = (t == 0) ? int'(command[60:58]) : int'(command[56:54]);
        timer_state[id] = TIMER_ARMED;
        timer_deadline[id] = base + longint'(class_ticks[class_number]);
        timer_landed[id] = heap_busy_until;
        timer_events[id] = 0;
        model_insert(id, timer_deadline[id]);
      end
      return;
    end

    // close
    heap_busy_until += 2 * DELETE_CYCLES;
    if (quiet && result[34]) begin
      result_failures++;
      fail($sformatf("close %0d: result %016h names an event", x, result));
    end
    if (!result[34] && result[33:13] !== 21'd0) begin
      result_failures++;
      fail($sformatf("close %0d: result %016h has deadline bits without the event flag", x, result));
    end
    for (int t = 0; t < 2; t++) begin
      int id;
      id = 2 * x + t;
      if (result[34] && int'(result[33]) == t) begin
        if (timer_state[id] == TIMER_FREE || timer_deadline[id][19:0] !== result[32:13]) begin
          result_failures++;
          fail($sformatf("close %0d: result names %s at %05h, which is not that timer's deadline", x,
                         timer_name(id), result[32:13]));
        end else if (timer_state[id] == TIMER_CLOSING) begin
          timer_named[id] = 1'b1;
        end
      end
      if (timer_state[id] == TIMER_CLOSING) begin
        timer_state[id] = TIMER_CLOSED;
        timer_closed_edge[id] = now;
      end
      model_delete(id);
    end
  endfunction

  // events
  function automatic string deadline_owner(logic [19:0] deadline, int except);
    string text;
    text = "";
    for (int i = 0; i < 1024; i++) begin
      if (i != except && timer_state[i] != TIMER_FREE && timer_deadline[i][19:0] == deadline) begin
        text = {text, $sformatf(" (the deadline of %s%s)", timer_name(i),
                                timer_state[i] == TIMER_CLOSED ? ", closed" : "")};
      end
    end
    return text;
  endfunction

  function automatic void take_event(logic [31:0] data, longint now);
    int id;
    logic [19:0] deadline;
    string problem;
    longint previous_edge;
    longint reach;
    longint free_edge;
    longint start;
    events_seen++;
    id = int'(data[29:20]);
    deadline = data[19:0];
    previous_edge = last_event_edge;
    last_event_edge = now;
    if (data[31:30] !== 2'b00) begin
      identity_failures++;
      event_fail($sformatf("event %08h has reserved bits set", data));
    end

    // owner
    problem = "";
    case (timer_state[id])
      TIMER_ARMED, TIMER_CLOSING: begin
        if (timer_deadline[id][19:0] !== deadline) begin
          problem = $sformatf("but its own deadline is %05h", timer_deadline[id][19:0]);
        end
      end
      TIMER_CLOSED: begin
        if (timer_named[id] && timer_deadline[id][19:0] == deadline) begin
          timer_named[id] = 1'b0;
          timer_events[id]++;
          return;
        end
        problem = $sformatf("%0d edges after the result of its close", now - timer_closed_edge[id]);
      end
      TIMER_EXPIRED: problem = $sformatf("a second time, the first at edge %0d", timer_event_edge[id]);
      default: problem = "a timer that was never armed";
    endcase
    if (timer_upset[id]) begin
      upset_events++;
      problem = {"of the upset timer, ", problem};
    end
    if (problem != "") begin
      timer_events[id]++;
      if (timer_state[id] == TIMER_CLOSED) begin
        after_close_failures++;
      end else if (!timer_upset[id]) begin
        identity_failures++;
      end
      for (int i = 0; i < 1024; i++) begin
        if (i != id && timer_state[i] == TIMER_CLOSED && timer_deadline[i][19:0] == deadline) begin
          after_close_failures++;
          if (timer_upset[i]) begin
            upset_deadline_events++;
          end
        end
      end
      event_fail($sformatf("event %s at %05h, %s%s", timer_name(id), deadline, problem,
                           deadline_owner(deadline, id)));
      return;
    end

    // the timebase reaches the deadline at edge reach, so the event is loaded at reach + 1 at the earliest
    reach = deadline_edge(timer_deadline[id]);
    free_edge = (previous_edge + POP_CYCLES > heap_busy_until) ? previous_edge + POP_CYCLES : heap_busy_until;
    start = (reach > free_edge) ? reach : free_edge;
    if (now < reach + 2) begin
      latency_failures++;
      event_fail($sformatf("event %s accepted at edge %0d, before it was due (the timebase reaches %05h at edge %0d)",
                           timer_name(id), now, deadline, reach));
    end else if (now > start + 3) begin
      latency_failures++;
      event_fail($sformatf("event %s accepted %0d edges after its deadline, %0d after the heap was idle",
                           timer_name(id), now - reach, now - start));
    end
    if (start == reach) begin
      idle_events++;
      if (int'(now - reach) > worst_idle_latency) begin
        worst_idle_latency = int'(now - reach);
      end
    end

    // order
    for (int i = 0; i < 1024; i++) begin
      if (timer_state[i] == TIMER_ARMED && !timer_upset[i] && timer_landed[i] < now - 3 &&
          earlier(timer_deadline[i], i, timer_deadline[id], id)) begin
        order_failures++;
        event_fail($sformatf("event %s (deadline %05h) left while %s (deadline %05h) waited", timer_name(id),
                             deadline, timer_name(i), timer_deadline[i][19:0]));
      end
    end

    timer_state[id] = TIMER_EXPIRED;
    timer_events[id]++;
    timer_event_edge[id] = now;
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (running && !finished && core_edge() > watchdog_edge) begin
      fail($sformatf("watchdog: the run passed edge %0d", watchdog_edge));
      finish_run();
    end
  end

  // apb, with inputs changed at the falling edge
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int cycles;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_start_edge = core_edge();
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge apb_pclk);
      cycles++;
      if (apb_pready === 1'b1) begin
        apb_data = apb_prdata;
        apb_error = apb_pslverr;
        break;
      end
      if (cycles > 200) begin
        fail($sformatf("APB access to %03h did not complete", address));
        finish_run();
      end
    end
    apb_end_edge = core_edge();
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    apb_access(1'b1, address, data);
    if (apb_error) begin
      fail($sformatf("APB write of %08h to %03h completed with pslverr", data, address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name, string when);
    apb_access(1'b0, address, 32'd0);
    check(!apb_error && apb_data === expected,
          $sformatf("%s reads %08h %s (expected %08h)", name, apb_data, when, expected));
  endtask

  task automatic set_class(int number, int ticks);
    class_ticks[number] = ticks;
    reg_write(REG_CLASS0 + 12'(4 * number), 32'(ticks));
  endtask

  task automatic check_timebase(string when);
    longint low;
    longint high;
    apb_access(1'b0, REG_TIMEBASE, 32'd0);
    low = timebase_after(apb_start_edge - 1);
    high = timebase_after(apb_end_edge);
    check(!apb_error && longint'(apb_data[19:0]) >= low && longint'(apb_data[19:0]) <= high,
          $sformatf("TIMEBASE reads %0d %s (expected %0d to %0d)", apb_data[19:0], when, low, high));
  endtask

  task automatic arm_heap_upset(logic [31:0] mask);
    reg_write(REG_INJ_HEAP, mask);
    reg_write(REG_INJ_ARM, 32'd2);
    $display("note INJ_HEAP %08h armed", mask);
  endtask

  // commands
  function automatic logic [127:0] open_command(int x, bit arm0, int class0, bit arm1, int class1);
    logic [127:0] command;
    command = '0;
    command[127:120] = 8'(tag++);
    command[119:117] = OP_OPEN;
    command[116:101] = 16'(x);
    command[100] = x[0];
    command[99] = 1'b1;
    command[98] = 1'b1;
    command[97:74] = 24'h010000 + 24'(x);
    command[73:62] = 12'd2048;
    command[61] = arm0;
    command[60:58] = 3'(class0);
    command[57] = arm1;
    command[56:54] = 3'(class1);
    return command;
  endfunction

  function automatic logic [127:0] close_command(int x);
    logic [127:0] command;
    command = '0;
    command[127:120] = 8'(tag++);
    command[119:117] = OP_CLOSE;
    command[116:101] = 16'(x);
    return command;
  endfunction

  // one command at a time, each waiting for its result
  task automatic send_command(logic [127:0] command, bit quiet);
    longint limit;
    int results_before;
    results_before = results_seen;
    command_queue.push_back(command);
    quiet_queue.push_back(quiet);
    @(negedge clk);
    cmd_taken = 1'b0;
    cmd_data = command;
    cmd_valid = 1'b1;
    limit = core_edge() + 5000;
    while (!cmd_taken) begin
      @(negedge clk);
      if (core_edge() > limit) begin
        fail($sformatf("command %032h was not accepted", command));
        finish_run();
      end
    end
    cmd_valid = 1'b0;
    cmd_data = '0;
    while (results_seen == results_before) begin
      @(negedge clk);
      if (core_edge() > limit) begin
        fail($sformatf("no result for command %032h", command));
        finish_run();
      end
    end
  endtask

  task automatic open_exchange(int x, bit arm0, int class0, bit arm1, int class1, int gap);
    send_command(open_command(x, arm0, class0, arm1, class1), 1'b0);
    wait_cycles(gap);
  endtask

  task automatic close_exchange(int x, bit quiet);
    send_command(close_command(x), quiet);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // reset and initialization
  task automatic start_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    res_ready = 1'b1;
    evt_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    repeat (16) begin
      @(posedge clk);
    end
    #(clk_period * 0.3);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    release_edge = edge_count;
    running = 1'b1;
    while (first_ready_edge < 0) begin
      @(negedge clk);
      if (core_edge() > 2000) begin
        fail("cmd_ready did not rise after initialization");
        finish_run();
      end
    end
    check(first_ready_edge == 517, $sformatf("cmd_ready rises at edge %0d after reset (expected 516)",
                                             first_ready_edge - 1));
    check_timebase("after initialization");
  endtask

  // until every deadline of the run, closed ones included, has passed by margin edges
  task automatic run_out(longint margin);
    longint end_edge;
    end_edge = 0;
    for (int i = 0; i < 1024; i++) begin
      if (timer_state[i] != TIMER_FREE && deadline_edge(timer_deadline[i]) + margin > end_edge) begin
        end_edge = deadline_edge(timer_deadline[i]) + margin;
      end
    end
    $display("note running to edge %0d", end_edge);
    while (core_edge() < end_edge) begin
      @(negedge clk);
    end
  endtask

  task automatic final_checks();
    int missing;
    int doubled;
    missing = 0;
    doubled = 0;
    check_timebase("at the end");
    for (int i = 0; i < 1024; i++) begin
      if (timer_upset[i]) begin
        continue;
      end
      if (timer_state[i] == TIMER_ARMED || timer_state[i] == TIMER_CLOSING) begin
        missing++;
        if (missing <= FAIL_LINES) begin
          fail($sformatf("%s (deadline %05h) never left", timer_name(i), timer_deadline[i][19:0]));
        end
      end
      if (timer_events[i] > 1) begin
        doubled++;
      end
    end
    check(missing == 0, $sformatf("every armed timer that was not closed expired (%0d did not)", missing));
    check(doubled == 0, $sformatf("no timer sent twice (%0d were)", doubled));
    check(result_failures == 0, $sformatf("%0d command results as expected", results_seen));
    check(identity_failures == 0, $sformatf("%0d events, each of an armed timer at its own deadline", events_seen));
    check(order_failures == 0, "events leave in deadline order");
    check(latency_failures == 0 && worst_idle_latency <= 3,
          $sformatf("%0d events with the heap idle leave within %0d edges of their deadline (limit 3)", idle_events,
                    worst_idle_latency));
    check(after_close_failures == 0, "no event after the result of a close of its exchange");
    check(upset_events == 0, "no event of the upset timer");
    apb_access(1'b0, REG_STATUS, 32'd0);
    $display("note STATUS reads %08h at the end (%0d armed)", apb_data, apb_data[26:16]);
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (event_failures > FAIL_LINES) begin
      $display("note %0d further event failures not shown", event_failures - FAIL_LINES);
    end
    $display("%0d checks passed, %0d failed, at edge %0d", checks_passed, failures, core_edge());
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // cases A and B
  task automatic fill_spread();
    for (int k = 0; k < 6; k++) begin
      set_class(k, 240000 + 1000 * k);
    end
    set_class(6, 30000);
    set_class(7, 262000);
    $display("assume exchange x opens timer t at class (2x + t) mod 6, one open %0d cycles after the last result",
             SPREAD_GAP);
    for (int x = 0; x < 300; x++) begin
      open_exchange(x, 1'b1, (2 * x) % 6, 1'b1, (2 * x + 1) % 6, SPREAD_GAP);
    end
  endtask

  // the wait after the near timer's open lets its insert finish, since the mask takes the next heap write
  task automatic upset_insert(int near, int far);
    open_exchange(near, 1'b1, 6, 1'b0, 0, SPREAD_GAP);
    arm_heap_upset(32'h0020_0000);
    timer_upset[2 * far] = 1'b1;
    open_exchange(far, 1'b1, 7, 1'b0, 0, SPREAD_GAP);
    show_node(2 * near, "");
    show_node(2 * far, $sformatf(", stored as %s", timer_name(2 * near)));
  endtask

  task automatic test_upset_a(bit close_near);
    longint close_edge;
    fill_spread();
    upset_insert(477, 476);
    show_node(172, "");
    show_node(173, "");

    close_exchange(86, 1'b0);
    wait_cycles(300);
    reg_expect(REG_ERR_COUNT, 32'h0001_0000, "ERR_COUNT", "after the close of 86");
    reg_expect(REG_HEAP_ERR_LOG, 32'h8000_0259, "HEAP_ERR_LOG", "after the close of 86");

    close_exchange(476, 1'b1);
    close_edge = last_result_edge;
    check(last_result[60:57] == 4'd0 && !last_result[34],
          $sformatf("close of 476 returns OK without an event flag (%016h)", last_result));
    wait_cycles(2500);
    reg_expect(REG_ERR_COUNT, 32'h0101_0000, "ERR_COUNT", "after the close of 476");

    if (close_near) begin
      wait_cycles(1000);
      close_exchange(477, 1'b0);
      check(core_edge() < timer_deadline[954], $sformatf("477 closed at edge %0d, before 477.0 is due at %0d",
                                                          core_edge(), timer_deadline[954] + 2));
    end
    run_out(3000);
    final_checks();

    if (close_near) begin
      check(timer_events[954] == 0, $sformatf("no event of 477.0 after the close of 477 (%0d seen)",
                                              timer_events[954]));
    end else begin
      check(timer_events[954] == 1 && timer_event_edge[954] <= timer_deadline[954] + 5,
            $sformatf("477.0 sent exactly once, at its own deadline (%0d events)", timer_events[954]));
    end
    check(upset_deadline_events == 0 && upset_events == 0,
          $sformatf("no event at 476.0's deadline %05h under any ID after the close of 476 at edge %0d",
                    timer_deadline[952][19:0], close_edge));
  endtask

  task automatic test_upset_b();
    int chosen;
    fill_spread();
    upset_insert(359, 358);

    chosen = -1;
    for (int x = 0; x < 300 && chosen < 0; x++) begin
      if (model_node[2 * x] >= 2 && model_node[2 * x] <= 100) begin
        chosen = x;
      end
    end
    show_node(2 * chosen, $sformatf(", so exchange %0d is closed", chosen));
    close_exchange(chosen, 1'b0);
    wait_cycles(300);
    reg_expect(REG_ERR_COUNT, 32'h0001_0000, "ERR_COUNT", $sformatf("after the close of %0d", chosen));
    reg_expect(REG_HEAP_ERR_LOG, 32'h8000_0259, "HEAP_ERR_LOG", $sformatf("after the close of %0d", chosen));

    open_exchange(464, 1'b1, 7, 1'b1, 7, SPREAD_GAP);
    show_node(928, "");
    show_node(929, "");
    close_exchange(358, 1'b1);
    check(last_result[60:57] == 4'd0 && !last_result[34],
          $sformatf("close of 358 returns OK without an event flag (%016h)", last_result));
    wait_cycles(2500);
    reg_expect(REG_ERR_COUNT, 32'h0101_0000, "ERR_COUNT", "after the close of 358");

    run_out(3000);
    final_checks();
    check(timer_events[929] == 1 && timer_state[929] == TIMER_EXPIRED,
          $sformatf("464.1 stays in the heap and expires (%0d events)", timer_events[929]));
    check(upset_deadline_events == 0 && upset_events == 0,
          $sformatf("no event at 358.0's deadline %05h under any ID after the close of 358",
                    timer_deadline[716][19:0]));
  endtask

  // case C, where every open must be done before 0.0 is due, since a pop would move the nodes
  task automatic test_upset_c();
    bit ahead;
    set_class(1, 12000);
    set_class(0, 14000);
    set_class(2, 60000);
    $display("assume an insert into the bottom ends 12 edges after its command is accepted, so that a wait of %0d %s",
             ORDER_GAP, "after each result leaves more than 16 cycles");
    open_exchange(0, 1'b1, 1, 1'b0, 0, ORDER_GAP);
    for (int x = 1; x < 128; x++) begin
      open_exchange(x, 1'b1, 0, 1'b0, 0, ORDER_GAP);
    end
    arm_heap_upset(32'h0008_0000);
    timer_upset[256] = 1'b1;
    open_exchange(128, 1'b1, 0, 1'b0, 0, FILL_GAP);
    for (int x = 129; x < 257; x++) begin
      open_exchange(x, 1'b1, 2, 1'b0, 0, FILL_GAP);
    end
    show_node(254, "");
    show_node(256, ", stored with deadline bit 19 inverted");
    show_node(258, "");
    show_node(512, "");
    check(core_edge() < timer_deadline[0], $sformatf("every open done at edge %0d, before 0.0 is due at %0d",
                                                      core_edge(), timer_deadline[0] + 2));

    run_out(3000);
    final_checks();
    ahead = timer_state[254] == TIMER_EXPIRED;
    for (int id = 258; id <= 512; id += 2) begin
      if (timer_state[id] == TIMER_EXPIRED && timer_event_edge[id] < timer_event_edge[254]) begin
        ahead = 1'b0;
      end
    end
    check(ahead, "127.0 leaves before every timer of exchanges 129 to 256");
    check(timer_state[254] == TIMER_EXPIRED && timer_event_edge[254] <= timer_deadline[254] + 5,
          $sformatf("127.0 leaves within 3 edges of its deadline (after %0d)",
                    timer_event_edge[254] - timer_deadline[254] - 2));
  endtask

  // case D: exchange x opens timer 0 into node x + 1, and the pop of 0.0 sifts down to the upset node's parent
  task automatic test_upset_d();
    int upset_id;
    int class_number;
    int meet;
    string path;
    longint pop_edge;
    set_class(0, FILL_TICKS);
    set_class(1, ROOT_TICKS);
    set_class(2, PATH_TICKS);
    upset_id = 2 * (UPSET_NODE - 1);

    // an odd node on the path takes the shorter class, so that it is earlier than its even sibling
    $display("assume an insert into the bottom ends 12 edges after its command is accepted, and that one open %s %0d",
             "with its wait takes more than a fifth and less than all of", FILL_TICKS - PATH_TICKS);
    open_exchange(0, 1'b1, 1, 1'b0, 0, ORDER_GAP);
    for (int x = 1; x < HEAP_FILL; x++) begin
      class_number = 0;
      for (int node = UPSET_NODE / 2; node > 1; node /= 2) begin
        if (node == x + 1 && node[0]) begin
          class_number = 2;
        end
      end
      if (x + 1 == UPSET_NODE) begin
        arm_heap_upset(32'h0000_0400);
        timer_upset[upset_id] = 1'b1;
      end
      open_exchange(x, 1'b1, class_number, 1'b0, 0, ORDER_GAP);
    end
    check(core_edge() < deadline_edge(timer_deadline[0]),
          $sformatf("every open done at edge %0d, before 0.0 is due at %0d", core_edge(),
                    deadline_edge(timer_deadline[0])));

    show_node(0, "");
    show_node(upset_id, ", stored with deadline bit 10 inverted");
    show_node(2 * (HEAP_FILL - 1), ", the last node");
    meet = model_pop_meets(UPSET_NODE, path);
    $display("assume the pop of 0.0 sifts down through nodes %s, and its step at node %0d reads nodes %0d and %0d",
             path, meet, 2 * meet, 2 * meet + 1);
    check(meet == UPSET_NODE / 2, $sformatf("the pop of 0.0 meets node %0d in its step at node %0d (expected %0d)",
                                            UPSET_NODE, meet, UPSET_NODE / 2));

    // the rebuild ends long before 1.0 is due
    while (timer_state[0] != TIMER_EXPIRED) begin
      @(negedge clk);
    end
    pop_edge = core_edge();
    wait_cycles(3000);
    check(events_seen == 1, $sformatf("no other event between the pop of 0.0 at edge %0d and edge %0d",
                                      pop_edge, core_edge()));
    reg_expect(REG_ERR_COUNT, 32'h0001_0000, "ERR_COUNT", "after the pop of 0.0");
    reg_expect(REG_HEAP_ERR_LOG, 32'h8000_0000 | 32'(UPSET_NODE - 1), "HEAP_ERR_LOG", "after the pop of 0.0");
    apb_access(1'b0, REG_STATUS, 32'd0);
    check(int'(apb_data[26:16]) == HEAP_FILL - 2,
          $sformatf("STATUS counts %0d armed timers after the pop of 0.0 (expected %0d)", apb_data[26:16],
                    HEAP_FILL - 2));

    run_out(3000);
    final_checks();
    check(timer_events[upset_id] == 0, $sformatf("no event of %s (%0d seen)", timer_name(upset_id),
                                                 timer_events[upset_id]));
  endtask

  // divider run
  task automatic test_tick_divider();
    longint write_start;
    longint write_end;
    longint first_value;
    longint first_start;
    longint first_end;
    longint low;
    longint high;
    longint next_tick;
    int exchange;
    int offsets [3];
    offsets = '{30, 760, 1485};
    set_class(1, 1);
    set_class(2, 2);
    set_class(3, 5);
    reg_write(REG_TICK_DIV, 32'(DIVIDER));
    write_start = apb_start_edge;
    write_end = apb_end_edge;
    reg_expect(REG_TICK_DIV, 32'(DIVIDER), "TICK_DIV", "after its write");

    // a read well inside the first long interval gives the last one-cycle tick
    wait_cycles(600);
    apb_access(1'b0, REG_TIMEBASE, 32'd0);
    divider_base = longint'(apb_data[19:0]);
    divider_edge = divider_base + 2;
    tick_period = DIVIDER + 1;
    $display("assume the timebase reads %0d from edge %0d, and then advances every %0d edges", divider_base,
             divider_edge, tick_period);
    check(!apb_error && divider_edge >= write_start && divider_edge <= write_end + 1,
          $sformatf("the last one-cycle tick, at edge %0d, falls within the write of TICK_DIV (edges %0d to %0d)",
                    divider_edge, write_start, write_end + 1));

    // rate
    check_timebase("at the start of the rate span");
    first_value = longint'(apb_data[19:0]);
    first_start = apb_start_edge;
    first_end = apb_end_edge;

    // timers opened early, midway and late in a tick interval
    exchange = 40;
    foreach (offsets[k]) begin
      next_tick = deadline_edge(timebase_after(core_edge()) + 1);
      while (core_edge() < next_tick + offsets[k]) begin
        @(negedge clk);
      end
      open_exchange(exchange, 1'b1, k + 1, 1'b1, 2 - k, FILL_GAP);
      exchange++;
    end

    while (core_edge() < first_start + RATE_TICKS * tick_period) begin
      @(negedge clk);
    end
    check_timebase("at the end of the rate span");
    low = (apb_start_edge - first_end) / tick_period;
    high = (apb_end_edge - first_start + tick_period - 1) / tick_period;
    check(longint'(apb_data[19:0]) - first_value >= low && longint'(apb_data[19:0]) - first_value <= high,
          $sformatf("TIMEBASE advances %0d in the %0d edges between two reads (expected %0d to %0d)",
                    longint'(apb_data[19:0]) - first_value, apb_start_edge - first_start, low, high));

    run_out(100);
    final_checks();
    check(events_seen == 6, $sformatf("6 events (%0d seen)", events_seen));
  endtask

  initial begin
    clear_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "upset_a";
    end
    $display("test %s", test_name);
    case (test_name)
      "upset_c", "upset_d": watchdog_edge = 120000;
      "tick_divider": watchdog_edge = 60000;
      default: watchdog_edge = 320000;
    endcase
    start_up();
    case (test_name)
      "upset_a": test_upset_a(1'b0);
      "upset_a_close": test_upset_a(1'b1);
      "upset_b": test_upset_b();
      "upset_c": test_upset_c();
      "upset_d": test_upset_d();
      "tick_divider": test_tick_divider();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
