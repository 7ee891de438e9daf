`timescale 1ns/1ps

module cgp_tb;

  import cgp_pkg::*;
  import cgp_model_pkg::*;

  localparam bit [10:0] REGION = 11'h2a5;
  localparam bit [10:0] FAR_REGION = 11'h13c;
  // line bit 33 (region bit 2) enters the set index; REGION and FAR_REGION have it set
  localparam bit [10:0] LOW_REGION = 11'h2a1;

  typedef struct packed {
    bit        valid;
    bit [1:0]  kind;
    bit [47:0] target;
    bit [47:0] return_address;
    bit        thread;
    bit [5:0]  tag;
  } event_t;

  // ports
  logic        clk_core = 0;
  logic        clk_ring = 0;
  logic        rst_core_n = 0;
  logic        rst_ring_n = 0;
  logic        ev_valid = 0;
  logic [1:0]  ev_type = 0;
  logic [47:0] ev_target = 0;
  logic [47:0] ev_return = 0;
  logic        ev_thread = 0;
  logic [5:0]  ev_tag = 0;
  logic [1:0]  pf_valid;
  logic [47:0] pf_addr0;
  logic [47:0] pf_addr1;
  logic [1:0]  cr_return = 0;
  logic        ring_in_valid = 0;
  logic [47:0] ring_in_data = 0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  cgp dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .ev_valid(ev_valid),
    .ev_type(ev_type),
    .ev_target(ev_target),
    .ev_return(ev_return),
    .ev_thread(ev_thread),
    .ev_tag(ev_tag),
    .pf_valid(pf_valid),
    .pf_addr0(pf_addr0),
    .pf_addr1(pf_addr1),
    .cr_return(cr_return),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A splitmix64 generator. Each stimulus source draws from one of its own, so that the number of
  // core cycles a ring access takes moves no other source's draws. Verilator keeps one $urandom
  // stream per thread, so $urandom is not used.
  class random_source;
    bit [63:0] state;

    function new(int seed, int source);
      state = {32'(seed), 32'(source)};
      void'(next());
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state += 64'h9e37_79b9_7f4a_7c15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function bit [47:0] address();
      bit [63:0] value;
      value = next();
      return value[63:16];
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      bit [63:0] value;
      value = next();
      return low + value[63:32] % (high - low + 1);
    endfunction
  endclass

  localparam int SOURCE_GRAPH = 1;
  localparam int SOURCE_WORKLOAD = 2;
  localparam int SOURCE_PICKS = 3;
  localparam int SOURCE_CREDITS = 4;
  localparam int SOURCE_IDLE = 5;
  localparam int SOURCE_RING = 6;

  // the call graph; the workload's events; the run's own choices of functions, rows and settings;
  // credit latencies; the fields of idle cycles; filler data on the ring
  random_source graph_random;
  random_source workload_random;
  random_source pick;
  random_source credit_random;
  random_source idle_random;
  random_source ring_random;

  // run state
  string       test_name;
  int          seed;
  real         period_ns;
  int          errors = 0;
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;
  bit          checking = 0;
  int          busy_retries = 0;
  bit          trace = 0;
  cgp_model    model;

  // clocks
  // +core_period_ns is read before +period_ns, which the sign-off appends to every run.
  // A run may also change period_ns, and the change takes effect at the next edge.
  localparam real RING_PERIOD_NS = 10.0;

  // a stopped core clock stays low, and rises again half a period after it is released
  bit          core_clock_stopped = 0;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", period_ns))
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
      if (!clk_core && core_clock_stopped) wait (!core_clock_stopped);
    end
  end

  initial begin
    #0.3;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // watchdog
  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog at core cycle %0d", cycle);
    $finish;
  end

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // stimulus sources read by the core process
  event_t      event_queue[$];
  bit          core_reset_request = 1;
  bit          test_mode_request = 0;
  bit          workload_on = 0;
  int          ignored_percent = 0;

  // L1I prefetch queue of this link
  int          credit_mode = 0;
  int          latency_min = 3;
  int          latency_max = 10;
  int unsigned release_cycle[$];
  int          extra_returns = 0;
  int          held_lines = 0;

  // digests of the events applied (ev_valid high) and of the credit latencies drawn, which runs
  // at both periods must share
  bit [63:0]   event_digest = 0;
  int unsigned digest_events = 0;
  bit [63:0]   credit_digest = 0;
  int unsigned credit_lines = 0;

  // observation
  int          peak_lines = 0;
  int          peak_candidates = 0;
  // cycles in which a line of thread 0's hop row (lane 3) took the candidate queue's last entry
  int          last_place_lines = 0;
  int unsigned first_request_cycle = 0;
  bit          seen_line[bit [41:0]];
  bit          candidate_seen[bit [41:0]];
  int unsigned seen_cycle[bit [41:0]];

  // call graph
  localparam int FUNCTIONS = 160;
  bit [47:0]   entry[FUNCTIONS];
  localparam int MAX_CALLEES = 6;
  int          callee_list[FUNCTIONS][MAX_CALLEES];
  int          callee_count[FUNCTIONS];
  int          self_calls[FUNCTIONS];
  int          roots[$];

  typedef struct {
    int        function_index;
    int        next;
    int        recursion;
    bit [47:0] return_address;
  } graph_frame_t;

  graph_frame_t graph_stack[2][$];
  graph_frame_t saved_stack[2][$];
  bit [5:0]    next_tag[2];
  bit [5:0]    saved_tag[2];
  int          wrong_path[2];
  int          redirect_percent = 2;

  // sizes of the directed cases; variables, so that the loops stay loops
  int          leaf_loops = 60;
  int          working_set_rounds = 12;
  int          recursion_depth = 70;
  int          recursion_rounds = 3;
  int          recursion_returns = 12;
  int          deep_calls = STACK_DEPTH + 8;
  int          mismatch_calls = 6;
  int          other_thread_calls = 8;
  int          undo_rounds = 30;
  int          depth_settings = 4;
  int          passes = 2;
  int          reset_trials = 4;
  int          busy_trials = 3;
  int          forward_trials = 2;
  int          back_to_back_rounds = 4;
  bit [31:0]   back_to_back_ctrl[4] = '{32'h0d, 32'h16, 32'h1b, 32'h07};
  bit [31:0]   back_to_back_tune[4] = '{32'h21, 32'h13, 32'h34, 32'h02};
  int          forwarded_frames = 24;
  int          traffic_reads = 20;
  int          random_phases = 8;
  int          tree_nodes = 255;
  int          spine_rounds = 16;
  int          far_percent = 10;
  int          skip_percent = 5;

  // directed return addresses
  bit [47:0]   shadow[2][$];

  function automatic bit [47:0] region_address(bit [10:0] region, bit [30:0] line_low, bit [5:0] offset);
    return {region, line_low, offset};
  endfunction

  // one draw a statement, since the order in which a call's arguments are evaluated differs
  // between simulators
  function automatic bit [47:0] random_function(bit [10:0] region);
    bit [30:0] line_low;
    bit [5:0] offset;
    line_low = 31'(pick.word());
    offset = 6'(pick.range(0, 15) * 4);
    return region_address(region, line_low, offset);
  endfunction

  // a function entry whose line falls in the given bank and row
  function automatic bit [47:0] function_in_set(bit bank, bit [7:0] row, bit [10:0] region);
    bit [41:0] line;
    bit [8:0] index;
    line = {region, 31'(pick.word())};
    line[8:0] = 0;
    index = set_index(line);
    line[8:0] = {row, bank} ^ index;
    return {line, 6'h0};
  endfunction

  // ---------------------------------------------------------------- core side

  task automatic compare_outputs();
    int errors_before;
    errors_before = errors;
    if (pf_valid !== model.pf_valid) begin
      fail($sformatf("pf_valid %b, model %b", pf_valid, model.pf_valid));
    end else begin
      // a lane that is not loaded holds its last line
      if (model.pf_addr0_known && pf_addr0 !== model.pf_addr0)
        fail($sformatf("pf_addr0 %h, model %h", pf_addr0, model.pf_addr0));
      if (model.pf_addr1_known && pf_addr1 !== model.pf_addr1)
        fail($sformatf("pf_addr1 %h, model %h", pf_addr1, model.pf_addr1));
    end
    if (pf_addr0[5:0] !== 6'h0 || pf_addr1[5:0] !== 6'h0) fail("offset bits of a lane not zero");
    if (!test_mode && scan_out !== 16'h0) fail($sformatf("scan_out %h with test_mode low", scan_out));
    if (errors != errors_before) begin
      $display("BENCH FAIL the model and the block diverged, run stopped");
      $finish;
    end
  endtask

  task automatic observe_outputs();
    int lines;
    lines = int'(pf_valid[0]) + int'(pf_valid[1]);
    if (lines > peak_lines) peak_lines = lines;
    if (lines != 0 && first_request_cycle == 0) first_request_cycle = cycle;
    if (pf_valid[0]) begin
      seen_line[pf_addr0[47:6]] = 1;
      seen_cycle[pf_addr0[47:6]] = cycle;
    end
    if (pf_valid[1]) begin
      seen_line[pf_addr1[47:6]] = 1;
      seen_cycle[pf_addr1[47:6]] = cycle;
    end
    for (int i = 0; i < lines; i++) begin
      int latency;
      latency = credit_random.range(latency_min, latency_max);
      credit_digest = digest_step(credit_digest, 64'(latency));
      credit_lines++;
      release_cycle.push_back(cycle + latency);
      held_lines++;
    end
  endtask

  function automatic bit [1:0] credit_returns();
    bit [1:0] returns;
    returns = 0;
    if (credit_mode == 2) return 2'b11;
    if (credit_mode == 1) return 2'b00;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (release_cycle.size() != 0 && release_cycle[0] <= cycle) begin
        void'(release_cycle.pop_front());
        held_lines--;
        returns[bit_index] = 1;
      end else if (extra_returns > 0) begin
        extra_returns--;
        returns[bit_index] = 1;
      end
    end
    return returns;
  endfunction

  function automatic bit [63:0] digest_step(bit [63:0] digest, bit [63:0] value);
    bit [63:0] z;
    z = digest ^ value;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic void add_event_digest(event_t e);
    event_digest = digest_step(event_digest, {7'd0, e.kind, e.thread, e.tag, e.target});
    event_digest = digest_step(event_digest, {16'd0, e.return_address});
    digest_events++;
  endfunction

  task automatic core_cycle();
    event_t next;
    bit [1:0] returns;
    int queue_before;

    if (checking) begin
      compare_outputs();
      observe_outputs();
    end

    rst_core_n = !core_reset_request;
    test_mode = test_mode_request;
    model.test_mode = test_mode_request;
    if (core_reset_request) begin
      release_cycle.delete();
      held_lines = 0;
    end

    next = '0;
    if (event_queue.size() != 0) begin
      next = event_queue.pop_front();
      if (next.valid && next.kind == EVENT_CALL) begin
        if (next.return_address == 0) next.return_address = {next.target[47:6] + 42'h5, 6'h8};
        shadow[next.thread].push_back(next.return_address);
      end
      if (next.valid && next.kind == EVENT_RETURN && next.target == 0 && shadow[next.thread].size() != 0)
        next.target = shadow[next.thread].pop_back();
    end else if (workload_on) next = workload_event();
    if (!next.valid) begin
      next.kind = 2'(idle_random.range(0, 3));
      next.target = idle_random.address();
      next.return_address = idle_random.address();
      next.thread = 1'(idle_random.range(0, 1));
      next.tag = 6'(idle_random.range(0, 63));
    end else begin
      add_event_digest(next);
    end
    returns = credit_returns();
    queue_before = model.candidate_queue.size();

    ev_valid = next.valid;
    ev_type = next.kind;
    ev_target = next.target;
    ev_return = next.return_address;
    ev_thread = next.thread;
    ev_tag = next.tag;
    cr_return = returns;

    model.step(next.valid, next.kind, next.target, next.return_address, next.thread, next.tag, returns, rst_core_n);
    foreach (model.last_candidates[i]) candidate_seen[model.last_candidates[i]] = 1;
    if (model.candidate_queue.size() > peak_candidates) peak_candidates = model.candidate_queue.size();
    if (trace && (model.last_candidates.size() != 0 || next.valid))
      $display("trace cycle %0d: event %0d type %0d thread %0d target %h, candidates %p",
               cycle, next.valid, next.kind, next.thread, next.target, model.last_candidates);
    // the filter takes two entries, and the lines of the lanes before lane 3 go first
    if (model.last_lanes[3] &&
        $countones(model.last_lanes[2:0]) + (queue_before > 2 ? queue_before - 2 : 0) == CANDIDATE_SLOTS - 1)
      last_place_lines++;
    cycle++;
  endtask

  always @(negedge clk_core) core_cycle();

  // ---------------------------------------------------------------- workload generator

  task automatic build_graph();
    int level_start[6];
    int level_size[5];
    level_size = '{4, 16, 36, 52, 52};
    level_start[0] = 0;
    for (int l = 0; l < 5; l++) level_start[l + 1] = level_start[l] + level_size[l];
    roots.delete();
    for (int f = 0; f < FUNCTIONS; f++) begin
      bit [10:0] region;
      bit [30:0] line_low;
      region = graph_random.range(0, 99) < far_percent ? FAR_REGION : REGION;
      line_low = 31'(graph_random.word());
      entry[f] = region_address(region, line_low, 6'(graph_random.range(0, 15) * 4));
      callee_count[f] = 0;
      self_calls[f] = graph_random.range(0, 99) < 8 ? graph_random.range(1, 3) : 0;
    end
    for (int l = 0; l < 4; l++) begin
      for (int f = level_start[l]; f < level_start[l + 1]; f++) begin
        int calls;
        if (l == 0) roots.push_back(f);
        calls = graph_random.range(1, MAX_CALLEES);
        for (int c = 0; c < calls; c++) begin
          int target_level;
          target_level = (l < 3 && graph_random.range(0, 3) == 0) ? l + 2 : l + 1;
          callee_list[f][c] = graph_random.range(level_start[target_level], level_start[target_level + 1] - 1);
        end
        callee_count[f] = calls;
      end
    end
  endtask

  function automatic event_t make_event(bit thread, bit [1:0] kind, bit [47:0] target, bit [47:0] return_address);
    event_t e;
    e.valid = 1;
    e.kind = kind;
    e.thread = thread;
    e.target = target;
    e.return_address = return_address;
    e.tag = next_tag[thread];
    if (kind != EVENT_REDIRECT) next_tag[thread]++;
    return e;
  endfunction

  function automatic event_t thread_event(bit t);
    graph_frame_t frame;
    graph_frame_t pushed;
    int callee;

    // wrong path: random events, then the redirect
    if (wrong_path[t] > 0) begin
      wrong_path[t]--;
      if (wrong_path[t] == 0) begin
        event_t e;
        graph_stack[t] = saved_stack[t];
        e = make_event(t, EVENT_REDIRECT, workload_random.address(), 48'h0);
        e.tag = saved_tag[t];
        next_tag[t] = saved_tag[t];
        return e;
      end
      return wrong_path_event(t);
    end
    if (workload_random.range(0, 999) < redirect_percent * 10) begin
      saved_stack[t] = graph_stack[t];
      saved_tag[t] = next_tag[t];
      wrong_path[t] = workload_random.range(1, 6);
      return wrong_path_event(t);
    end

    if (graph_stack[t].size() == 0) begin
      pushed.function_index = roots[workload_random.range(0, roots.size() - 1)];
      pushed.next = 0;
      pushed.recursion = self_calls[pushed.function_index];
      pushed.return_address = {REGION, 37'(workload_random.next())};
      graph_stack[t].push_back(pushed);
      return make_event(t, EVENT_CALL, entry[pushed.function_index], pushed.return_address);
    end

    frame = graph_stack[t][$];
    if (frame.recursion > 0 && graph_stack[t].size() < 14) begin
      graph_stack[t][graph_stack[t].size() - 1].recursion--;
      pushed = frame;
      pushed.next = 0;
      pushed.recursion = 0;
      pushed.return_address = entry[frame.function_index] + 48'h20;
      graph_stack[t].push_back(pushed);
      return make_event(t, EVENT_CALL, entry[frame.function_index], pushed.return_address);
    end
    while (frame.next < callee_count[frame.function_index]) begin
      callee = callee_list[frame.function_index][frame.next];
      frame.next++;
      graph_stack[t][graph_stack[t].size() - 1].next = frame.next;
      if (workload_random.range(0, 99) < skip_percent || graph_stack[t].size() >= 14) continue;
      pushed.function_index = callee;
      pushed.next = 0;
      pushed.recursion = self_calls[callee];
      pushed.return_address = entry[frame.function_index] + 48'h40 * frame.next + 48'h4;
      graph_stack[t].push_back(pushed);
      return make_event(t, EVENT_CALL, entry[callee], pushed.return_address);
    end
    void'(graph_stack[t].pop_back());
    return make_event(t, EVENT_RETURN, frame.return_address, 48'h0);
  endfunction

  // ignored events (type 3) stand in the traffic, in place of an event of the call graph
  function automatic event_t workload_event();
    if (ignored_percent != 0 && workload_random.range(0, 99) < ignored_percent) begin
      event_t e;
      e.valid = 1;
      e.kind = 2'd3;
      e.target = workload_random.address();
      e.return_address = workload_random.address();
      e.thread = 1'(workload_random.range(0, 1));
      e.tag = 6'(workload_random.range(0, 63));
      return e;
    end
    return thread_event(1'(workload_random.range(0, 1)));
  endfunction

  function automatic event_t wrong_path_event(bit t);
    bit [1:0] kind;
    bit [47:0] target;
    kind = 1'(workload_random.range(0, 1));
    target = entry[workload_random.range(0, FUNCTIONS - 1)];
    return make_event(t, kind, target, {REGION, 37'(workload_random.next())});
  endfunction

  // ---------------------------------------------------------------- sequence helpers (driven from posedge clk_core)

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic push(event_t e);
    event_queue.push_back(e);
  endtask

  // queued events take their tags now, and calls and returns their addresses when driven
  task automatic queue_event(bit t, bit [1:0] kind, bit [47:0] target, bit [47:0] return_address);
    event_queue.push_back('{1'b1, kind, target, return_address, t, next_tag[t]});
    if (kind != EVENT_REDIRECT) next_tag[t]++;
  endtask

  task automatic call(bit t, bit [47:0] target);
    queue_event(t, EVENT_CALL, target, 48'h0);
  endtask

  task automatic return_from(bit t);
    queue_event(t, EVENT_RETURN, 48'h0, 48'h0);
  endtask

  // the undone events' tags are given out again, as a branch unit does
  task automatic push_redirect(bit t, bit [5:0] tag);
    event_queue.push_back('{1'b1, EVENT_REDIRECT, pick.address(), 48'h0, t, tag});
    next_tag[t] = tag;
  endtask

  task automatic idle_cycles(int cycles);
    repeat (cycles) push('0);
  endtask

  task automatic drain();
    while (event_queue.size() != 0) @(posedge clk_core);
  endtask

  task automatic wait_quiet();
    int calm;
    int limit;
    drain();
    calm = 0;
    limit = 0;
    while (calm < 4) begin
      @(posedge clk_core);
      if (model.idle() && release_cycle.size() == 0 && event_queue.size() == 0 && !workload_on) calm++;
      else calm = 0;
      limit++;
      if (limit > 20000) begin
        fail("block did not become quiet");
        return;
      end
    end
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk_core);
    core_reset_request = 1;
    core_wait(cycles);
    core_reset_request = 0;
  endtask

  task automatic wait_sweep();
    core_wait(262);
    if (model.sweep_running) fail("init sweep still running in the model");
  endtask

  // ---------------------------------------------------------------- ring side

  bit [47:0]   ring_received[$];
  int unsigned ring_received_cycle[$];

  // ring reset pin, changed mid-cycle
  task automatic ring_reset_pin(bit asserted);
    @(negedge clk_ring);
    #0.01;
    rst_ring_n = !asserted;
  endtask

  always @(posedge clk_ring) ring_cycle++;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_received.push_back(ring_out_data);
      ring_received_cycle.push_back(ring_cycle);
    end else if (rst_ring_n && ring_out_valid !== 1'b0 && checking) begin
      fail("ring_out_valid unknown");
    end
  end

  function automatic bit [47:0] frame(bit [6:0] hop, bit write, bit [1:0] status, bit [5:0] address, bit [31:0] data);
    return {hop, write, status, address, data};
  endfunction

  // lets the node see the acknowledge of its last access fall before a raw frame
  task automatic ring_settle();
    repeat (4) @(posedge clk_core);
    repeat (6) @(negedge clk_ring);
  endtask

  // drives one frame for one ring cycle and returns the cycle it was on ring_in
  task automatic ring_send(bit [47:0] data, output int unsigned sent);
    @(negedge clk_ring);
    #0.01;
    ring_in_valid = 1;
    ring_in_data = data;
    sent = ring_cycle;
    @(negedge clk_ring);
    #0.01;
    ring_in_valid = 0;
    ring_in_data = ring_random.address();
  endtask

  // the next response frame (hop 0, status not request), or status request on a time-out
  task automatic ring_wait_response(int limit, output bit [47:0] response, output int unsigned when);
    response = '0;
    when = 0;
    for (int i = 0; i < limit; i++) begin
      while (ring_received.size() != 0) begin
        bit [47:0] f;
        int unsigned c;
        f = ring_received.pop_front();
        c = ring_received_cycle.pop_front();
        if (f[39:38] != STATUS_REQUEST && f[47:41] == 0) begin
          response = f;
          when = c;
          return;
        end
        fail($sformatf("unexpected frame %h on ring_out", f));
      end
      @(negedge clk_ring);
      #0.02;
    end
  endtask

  // removes a frame seen on ring_out in the given cycle
  function automatic bit take_frame(bit [47:0] expected, int unsigned when);
    foreach (ring_received[i]) begin
      if (ring_received[i] == expected && ring_received_cycle[i] == when) begin
        ring_received.delete(i);
        ring_received_cycle.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // a ring controller's access: a busy answer is sent again, as the integration notes allow
  task automatic ring_transfer(bit write, bit [5:0] address, bit [31:0] data,
                               output bit [1:0] status, output bit [31:0] value, output int latency);
    bit [47:0] response;
    int unsigned sent;
    int unsigned when;
    status = STATUS_BUSY;
    for (int attempt = 0; attempt < 20 && status == STATUS_BUSY; attempt++) begin
      if (attempt != 0) busy_retries++;
      ring_received.delete();
      ring_received_cycle.delete();
      ring_send(frame(0, write, STATUS_REQUEST, address, data), sent);
      ring_wait_response(400, response, when);
      status = response[39:38];
      value = response[31:0];
      latency = when - sent;
      if (response == '0) begin
        fail($sformatf("no response to %s of register %h", write ? "write" : "read", address));
        return;
      end
      if (response[40] != write || response[37:32] != address)
        fail($sformatf("response %h does not match request %h", response, frame(0, write, 0, address, data)));
      if (write && response[31:0] != data)
        fail($sformatf("write response data %h, request data %h", response[31:0], data));
      if (!write && response[39:38] != STATUS_OK && response[31:0] != 0)
        fail($sformatf("read response %h: status %0d with data", response, response[39:38]));
    end
    if (status == STATUS_BUSY) fail($sformatf("register %h busy on 20 attempts", address));
  endtask

  // one process performs every register access, so that its code exists once
  localparam int SERVICE_ACCESS = 0;
  localparam int SERVICE_CHECK = 1;
  localparam int SERVICE_WRITE = 2;

  int          service_kind[$];
  bit          service_write[$];
  bit [5:0]    service_address[$];
  bit [31:0]   service_data[$];
  int          service_issued = 0;
  int          service_done = 0;
  bit [1:0]    service_status;
  bit [31:0]   service_value;
  int          service_latency;
  bit [5:0]    checked_addresses[$];

  initial begin
    for (int a = 0; a <= 3; a++) checked_addresses.push_back(6'(a));
    for (int a = 'h10; a <= 'h20; a++) checked_addresses.push_back(6'(a));
  end

  initial begin
    forever begin
      int kind;
      bit write;
      bit [5:0] address;
      bit [31:0] data;
      bit [1:0] status;
      bit [31:0] value;
      bit [31:0] expected;
      bit [1:0] expected_status;
      int latency;
      wait (service_kind.size() != 0);
      kind = service_kind.pop_front();
      write = service_write.pop_front();
      address = service_address.pop_front();
      data = service_data.pop_front();
      if (kind == SERVICE_ACCESS) begin
        ring_transfer(write, address, data, status, value, latency);
        service_status = status;
        service_value = value;
        service_latency = latency;
      end else begin
        wait_quiet();
        if (kind == SERVICE_WRITE) begin
          ring_transfer(1, address, data, status, value, latency);
          expected_status = model.register_access(1, address, data, expected);
          if (status != expected_status)
            fail($sformatf("write of register %h status %0d, expected %0d", address, status, expected_status));
        end else begin
          for (int i = 0; i < checked_addresses.size(); i++) begin
            address = checked_addresses[i];
            ring_transfer(0, address, 0, status, value, latency);
            expected_status = model.register_access(0, address, 0, expected);
            if (status != expected_status)
              fail($sformatf("register %h status %0d, expected %0d", address, status, expected_status));
            else if (status == STATUS_OK && value != expected)
              fail($sformatf("register %h reads %h, model %h", address, value, expected));
          end
        end
      end
      service_done++;
    end
  end

  task automatic service(int kind, bit write, bit [5:0] address, bit [31:0] data);
    int ticket;
    ticket = service_issued;
    service_issued++;
    service_kind.push_back(kind);
    service_write.push_back(write);
    service_address.push_back(address);
    service_data.push_back(data);
    wait (service_done > ticket);
  endtask

  task automatic ring_access(bit write, bit [5:0] address, bit [31:0] data,
                             output bit [1:0] status, output bit [31:0] value, output int latency);
    service(SERVICE_ACCESS, write, address, data);
    status = service_status;
    value = service_value;
    latency = service_latency;
  endtask

  // a register read compared with the model
  task automatic check_register(bit [5:0] address);
    bit [1:0] status;
    bit [31:0] value;
    bit [31:0] expected;
    bit [1:0] expected_status;
    int latency;
    ring_access(0, address, 0, status, value, latency);
    expected_status = model.register_access(0, address, 0, expected);
    if (status != expected_status)
      fail($sformatf("register %h status %0d, expected %0d", address, status, expected_status));
    else if (status == STATUS_OK && value != expected)
      fail($sformatf("register %h reads %h, model %h", address, value, expected));
  endtask

  // every register at a quiet point
  task automatic check_registers();
    service(SERVICE_CHECK, 0, 0, 0);
  endtask

  task automatic write_register(bit [5:0] address, bit [31:0] data);
    service(SERVICE_WRITE, 1, address, data);
  endtask

  function automatic bit [31:0] counter(int index);
    return model.counters[index];
  endfunction

  task automatic expect_true(bit condition, string message);
    if (!condition) fail(message);
  endtask

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // the start of a directed case in the log, so that a failure can be placed
  task automatic case_start(string name);
    $display("case %s from cycle %0d", name, cycle);
  endtask

  // ---------------------------------------------------------------- runs

  task automatic run_workload();
    int unsigned start_cycle;
    int unsigned end_cycle;
    bit [1:0] status;
    bit [31:0] events_before;
    bit [31:0] events_after;
    int latency;
    real start_ns;
    redirect_percent = 1;
    latency_min = 4;
    latency_max = 14;
    wait_quiet();
    ring_access(0, 6'h10, 0, status, events_before, latency);
    @(posedge clk_core);
    start_cycle = cycle;
    start_ns = $realtime;
    workload_on = 1;
    core_wait(24000);
    workload_on = 0;
    end_cycle = cycle;
    wait_quiet();
    ring_access(0, 6'h10, 0, status, events_after, latency);
    $display("FIGURE events_per_cycle %0.3f", real'(events_after - events_before) / real'(end_cycle - start_cycle));
    $display("FIGURE peak_lines_per_cycle %0d", peak_lines);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", start_ns + real'(end_cycle - start_cycle) * period_ns);
    $display("workload: %0d distinct candidate lines, %0d distinct lines sent", candidate_seen.num(), seen_line.num());
    $display("workload: %0d cycles, %0d requests, %0d lookup hits, %0d training writes, %0d hops",
             end_cycle - start_cycle, counter(REQUESTS), counter(LOOKUP_HITS), counter(TRAINING_WRITES), counter(WALK_HOPS));
    expect_true(events_after - events_before == end_cycle - start_cycle, "EVENTS did not count one event a cycle");
    expect_true(peak_lines == 2, "no cycle carried two lines");
    check_registers();
  endtask

  // a chain A -> B -> C -> D -> E, each with slot 0 only, trained twice
  task automatic train_chain(bit [47:0] chain[], int passes);
    for (int pass = 0; pass < passes; pass++) begin
      for (int i = 0; i < chain.size(); i++) call(0, chain[i]);
      for (int i = 0; i < chain.size(); i++) return_from(0);
      idle_cycles(8);
    end
    wait_quiet();
  endtask

  task automatic run_latency();
    bit [47:0] chain[5];
    bit [47:0] other;
    int unsigned call_cycle;
    int unsigned hop_cycles[$];
    // a set each, so that training one chain function leaves the others at the threshold
    for (int i = 0; i < 5; i++) begin
      bit shared;
      do begin
        chain[i] = random_function(REGION);
        shared = 0;
        for (int j = 0; j < i; j++) if (set_index(chain[j][47:6]) == set_index(chain[i][47:6])) shared = 1;
      end while (shared);
    end
    train_chain(chain, 2);

    // uncontended call of A: B at n+6, then the walk's lines every 3 cycles
    call_cycle = 0;
    first_request_cycle = 0;
    seen_line.delete();
    @(posedge clk_core);
    call(0, chain[0]);
    @(posedge clk_core);
    call_cycle = cycle - 1;
    wait_quiet();
    if (first_request_cycle == 0) begin
      fail("the call made no request");
    end else begin
      $display("FIGURE first_request_cycles %0d", first_request_cycle - call_cycle);
      expect_true(first_request_cycle - call_cycle <= 7, "first request later than 7 cycles");
    end
    for (int i = 2; i < 5; i++) begin
      if (!seen_line.exists(chain[i][47:6])) fail($sformatf("walk did not request chain function %0d", i));
    end
    if (seen_line.exists(chain[2][47:6]) && seen_line.exists(chain[3][47:6]) && seen_line.exists(chain[4][47:6])) begin
      $display("FIGURE hop_interval_cycles %0d", seen_cycle[chain[3][47:6]] - seen_cycle[chain[2][47:6]]);
      expect_true(seen_cycle[chain[3][47:6]] - seen_cycle[chain[2][47:6]] == 3, "hops not 3 cycles apart");
      expect_true(seen_cycle[chain[4][47:6]] - seen_cycle[chain[3][47:6]] == 3, "hops not 3 cycles apart");
    end
    drain();
    for (int i = shadow[0].size(); i > 0; i--) return_from(0);
    check_registers();

    // walk depth and threshold settings
    for (int d = 0; d < depth_settings; d++) begin
      write_register(6'h02, 32'h1 | (d << 4));
      for (int i = 0; i < 5; i++) chain[i] = random_function(REGION);
      train_chain(chain, 2);
      call(1, chain[0]);
      return_from(1);
      idle_cycles(20);
      check_registers();
    end
    write_register(6'h02, 32'h31);
  endtask

  // a row of the bank whose four ways are all empty in the model
  function automatic bit [7:0] empty_row(bit bank);
    bit [7:0] row;
    do begin
      row = 8'(pick.range(0, 255));
    end while (model.tag_ram[bank][row][15] || model.tag_ram[bank][row][31] ||
               model.tag_ram[bank][row][47] || model.tag_ram[bank][row][63]);
    return row;
  endfunction

  // leaf-call loop: root calls caller, which calls the four leaves, at one event a cycle
  task automatic leaf_call_loop(bit [47:0] root, bit [47:0] caller, bit [47:0] leaf[4], string name);
    bit [63:0] tag_row;
    bit [127:0] data_row;
    bit [1:0] way;
    call(0, root);
    for (int loop = 0; loop < leaf_loops; loop++) begin
      call(0, caller);
      for (int i = 0; i < 4; i++) begin
        call(0, leaf[i]);
        return_from(0);
      end
      return_from(0);
    end
    return_from(0);
    check_registers();
    expect_true(model.table_lookup(caller[47:6], tag_row, data_row, way), $sformatf("%s: caller not in the table", name));
    for (int i = 0; i < 4; i++) begin
      expect_true(data_row[32*i+31] && data_row[32*i +: 31] == leaf[i][36:6],
                  $sformatf("%s: slot %0d does not hold callee %0d", name, i, i));
      expect_true(seen_line.exists(leaf[i][47:6]), $sformatf("%s: callee %0d never requested", name, i));
    end
  endtask

  // four functions of one set raised to confidences 3, 4, 1 and 6, then a fifth function of the set
  task automatic replacement_case(bit bank);
    bit [47:0] way_function[5];
    bit [47:0] way_callee[5];
    int raises[4] = '{3, 4, 1, 5};
    bit [2:0] kept[4] = '{3'd2, 3'd3, 3'd1, 3'd5};
    int resident[4] = '{0, 1, 4, 3};
    bit [63:0] tag_row;
    bit [127:0] data_row;
    bit [1:0] way;
    bit [7:0] row;
    bit [31:0] hits_before;

    row = empty_row(bank);
    for (int i = 0; i < 5; i++) begin
      way_function[i] = function_in_set(bank, row, REGION);
      way_callee[i] = random_function(REGION);
    end

    // Way 3's tag has bit 1 clear, so that the writes of the other ways must carry that bit through.
    while (partial_tag(way_function[3][47:6]) & 12'h2) way_function[3] = function_in_set(bank, row, REGION);
    for (int i = 0; i < 4; i++) begin
      call(0, way_function[i]);
      call(0, way_callee[i]);
      return_from(0);
      return_from(0);
    end
    for (int i = 0; i < 4; i++) begin
      for (int round = 0; round < raises[i]; round++) begin
        call(0, way_function[i]);
        call(0, way_callee[i]);
        return_from(0);
        return_from(0);
      end
    end
    call(0, way_function[4]);
    call(0, way_callee[4]);
    return_from(0);
    return_from(0);
    check_registers();
    expect_true(model.table_lookup(way_function[4][47:6], tag_row, data_row, way) && way == 2,
                $sformatf("bank %0d: the fifth function did not replace the way of lowest confidence", bank));
    for (int w = 0; w < 4; w++) begin
      expect_true(model.table_lookup(way_function[resident[w]][47:6], tag_row, data_row, way) && way == 2'(w) &&
                  confidence(tag_row, way) == kept[w],
                  $sformatf("bank %0d: way %0d not at confidence %0d after the replacement", bank, w, kept[w]));
    end

    // threshold 1: the fifth function starts at confidence 1, so only the replaced function misses
    hits_before = counter(LOOKUP_HITS);
    for (int i = 0; i < 5; i++) begin
      call(0, way_function[i]);
      return_from(0);
    end
    check_registers();
    expect_true(counter(LOOKUP_HITS) - hits_before == 4,
                $sformatf("bank %0d: ways 0, 1 and 3 not kept, or the fifth function not found", bank));

    // threshold 4: only way 3, at confidence 5, reaches it; ways 0 to 2 stand at 2, 3 and 1
    write_register(6'h02, 32'h34);
    for (int w = 0; w < 4; w++) begin
      hits_before = counter(LOOKUP_HITS);
      call(0, way_function[resident[w]]);
      return_from(0);
      wait_quiet();
      check_register(6'h18);
      expect_true(counter(LOOKUP_HITS) - hits_before == (w == 3),
                  $sformatf("bank %0d: lookup of way %0d at threshold 4 %s", bank, w, w == 3 ? "missed" : "hit"));
    end
    write_register(6'h02, 32'h31);
  endtask

  // returns on both threads until the model's stacks are empty, so that the next call offers no
  // training operation
  task automatic empty_stacks();
    wait_quiet();
    for (int t = 0; t < 2; t++) begin
      // a return from a recursive frame only counts the recursion down
      for (int guard = 0; guard < 2600 && model.count[t] != 0; guard++) begin
        return_from(1'(t));
        drain();
        core_wait(2);
      end
      expect_true(model.count[t] == 0, $sformatf("thread %0d's stack not emptied", t));
      shadow[t].delete();
    end
    wait_quiet();
  endtask

  // one training operation whose caller is a new function of the bank, in a set of its own: one
  // write, with the stacks empty
  task automatic single_write(bit bank);
    call(0, function_in_set(bank, empty_row(bank), REGION));
    call(0, function_in_set(!bank, 8'(pick.range(0, 255)), REGION));
    return_from(0);
    return_from(0);
    wait_quiet();
  endtask

  // A training miss in a full set takes its tag row from the newest pending write of the set, here
  // in each of the four write buffer entries in turn. A0 to A3 fill the set's ways 0 to 3 at
  // confidences 0, 0, 0 and 1. With A3 on thread 0 and A4 on thread 1, their calls of X3 and X4 in
  // neighbouring cycles make two operations granted one after the other: A3's raises way 3 and
  // waits in the buffer entry, and A4's misses while that write is pending, so it replaces way 0,
  // the lowest way of lowest confidence, from the pending row. A4 then hits and A0 misses.
  task automatic replacement_from_buffer(bit bank);
    case_start($sformatf("replacement_from_buffer bank %0d", bank));
    for (int entry = 0; entry < 4; entry++) begin
      bit [47:0] a[5];
      bit [47:0] x[5];
      bit [7:0] row;
      bit [63:0] tag_row;
      bit [127:0] data_row;
      bit [1:0] way;
      bit seen;
      bit reached;
      bit [31:0] hits_before;
      row = empty_row(bank);
      for (int i = 0; i < 5; i++) begin
        bit distinct;
        do begin
          a[i] = function_in_set(bank, row, REGION);
          distinct = 1;
          for (int j = 0; j < i; j++) if (partial_tag(a[i][47:6]) == partial_tag(a[j][47:6])) distinct = 0;
        end while (!distinct);
        x[i] = function_in_set(!bank, 8'(pick.range(0, 255)), REGION);
      end
      empty_stacks();
      for (int i = 0; i < 4; i++) begin
        call(0, a[i]);
        call(0, x[i]);
        return_from(0);
        return_from(0);
        wait_quiet();
      end
      while (model.writes_granted[bank] % 4 != entry) single_write(bank);
      call(0, a[3]);
      call(1, a[4]);
      wait_quiet();

      call(0, x[3]);
      call(1, x[4]);
      seen = 0;
      reached = 0;
      for (int c = 0; c < 40 && !seen; c++) begin
        @(posedge clk_core);
        if (model.row_register[bank].valid && model.row_register[bank].owner == OWNER_TRAINING &&
            model.row_register[bank].line == a[4][47:6]) begin
          seen = 1;
          reached = model.write_buffer[bank].size() == 1 && model.write_buffer[bank][0].row == row &&
                    model.write_buffer[bank][0].way == 2'd3 && model.writes_granted[bank] % 4 == entry;
        end
      end
      expect_true(reached, $sformatf("replacement from buffer entry %0d of bank %0d: A4's miss did not meet A3's write there",
                                     entry, bank));
      return_from(0);
      return_from(0);
      return_from(1);
      return_from(1);
      wait_quiet();
      expect_true(model.table_lookup(a[4][47:6], tag_row, data_row, way) && way == 0 && confidence(tag_row, way) == 1 &&
                  !model.table_lookup(a[0][47:6], tag_row, data_row, way),
                  $sformatf("replacement from buffer entry %0d of bank %0d: the model did not replace A0 by A4", entry, bank));

      // threshold 1: A4 sends X4, and A0 misses
      seen_line.delete();
      hits_before = counter(LOOKUP_HITS);
      call(1, a[4]);
      return_from(1);
      call(1, a[0]);
      return_from(1);
      check_registers();
      expect_true(seen_line.exists(x[4][47:6]) && counter(LOOKUP_HITS) - hits_before == 1,
                  $sformatf("replacement from buffer entry %0d of bank %0d: A4 does not send X4, or A0 hits", entry, bank));
    end
  endtask

  // A training miss in a set whose ways 0 and 1 are valid and way 2 empty takes way 2, here with the
  // set's newest write in each of the four write buffer entries in turn. A0 fills way 0. With A1 on
  // thread 0 and A2 on thread 1, their calls of X1 and X2 in neighbouring cycles make two misses
  // granted one after the other: A1's takes way 1 and waits in the buffer entry, and A2's reads
  // the set from that entry and takes way 2. At threshold 1 A2 then sends X2, and A0 and A1, aged
  // to confidence 0, miss.
  task automatic allocation_from_buffer(bit bank);
    case_start($sformatf("allocation_from_buffer bank %0d", bank));
    for (int entry = 0; entry < 4; entry++) begin
      bit [47:0] a[3];
      bit [47:0] x[3];
      bit [7:0] row;
      bit [63:0] tag_row;
      bit [127:0] data_row;
      bit [1:0] way;
      bit seen;
      bit reached;
      bit [31:0] hits_before;
      row = empty_row(bank);
      for (int i = 0; i < 3; i++) begin
        bit distinct;
        do begin
          a[i] = function_in_set(bank, row, REGION);
          distinct = 1;
          for (int j = 0; j < i; j++) if (partial_tag(a[i][47:6]) == partial_tag(a[j][47:6])) distinct = 0;
        end while (!distinct);
        x[i] = function_in_set(!bank, 8'(pick.range(0, 255)), REGION);
      end
      empty_stacks();
      call(0, a[0]);
      call(0, x[0]);
      return_from(0);
      return_from(0);
      wait_quiet();
      while (model.writes_granted[bank] % 4 != entry) single_write(bank);
      call(0, a[1]);
      call(1, a[2]);
      wait_quiet();

      call(0, x[1]);
      call(1, x[2]);
      seen = 0;
      reached = 0;
      for (int c = 0; c < 40 && !seen; c++) begin
        @(posedge clk_core);
        if (model.row_register[bank].valid && model.row_register[bank].owner == OWNER_TRAINING &&
            model.row_register[bank].line == a[2][47:6]) begin
          seen = 1;
          reached = model.write_buffer[bank].size() == 1 && model.write_buffer[bank][0].row == row &&
                    model.write_buffer[bank][0].way == 2'd1 && model.writes_granted[bank] % 4 == entry;
        end
      end
      expect_true(reached, $sformatf("allocation from buffer entry %0d of bank %0d: A2's miss did not meet A1's write there",
                                     entry, bank));
      return_from(0);
      return_from(0);
      return_from(1);
      return_from(1);
      wait_quiet();
      expect_true(model.table_lookup(a[2][47:6], tag_row, data_row, way) && way == 2 && confidence(tag_row, way) == 1,
                  $sformatf("allocation from buffer entry %0d of bank %0d: the model did not put A2 in way 2", entry, bank));

      seen_line.delete();
      hits_before = counter(LOOKUP_HITS);
      for (int i = 0; i < 3; i++) begin
        call(1, a[i]);
        return_from(1);
      end
      check_registers();
      expect_true(seen_line.exists(x[2][47:6]) && counter(LOOKUP_HITS) - hits_before == 1,
                  $sformatf("allocation from buffer entry %0d of bank %0d: A2 does not send X2, or A0 or A1 hits", entry, bank));
    end
  endtask

  // The set index of a training operation is taken when it enters the training queue, here in
  // each of the four entries in turn, for a caller F whose line bit 33 is clear. F then sends G.
  task automatic training_entries_low_region();
    case_start("training_entries_low_region");
    for (int entry = 0; entry < 4; entry++) begin
      bit [47:0] f;
      bit [47:0] g;
      f = random_function(LOW_REGION);
      g = random_function(LOW_REGION);
      empty_stacks();
      while (model.training_queued % 4 != entry) single_write(1'(pick.range(0, 1)));
      call(0, f);
      call(0, g);
      return_from(0);
      return_from(0);
      wait_quiet();
      expect_true(model.training_queued % 4 == (entry + 1) % 4,
                  $sformatf("training queue entry %0d: F's operation not the only one queued", entry));
      seen_line.delete();
      call(1, f);
      return_from(1);
      check_registers();
      expect_true(seen_line.exists(g[47:6]), $sformatf("training queue entry %0d: F, trained there, does not send G", entry));
    end
  endtask

  task automatic run_training();
    bit [47:0] caller;
    bit [47:0] root;
    bit [47:0] leaf[4];
    bit [47:0] set_a;
    bit [47:0] set_b;
    bit [47:0] x;
    bit [47:0] y;
    bit [47:0] z;
    bit [63:0] tag_row;
    bit [127:0] data_row;
    bit [1:0] way;
    bit [7:0] row;
    int unsigned call_c;
    bit [31:0] drops_before;

    // R1: leaf-call loop at one event a cycle from an empty table, with the callees' lookups on
    // the caller's bank; the root's training operations go to the other bank
    root = function_in_set(1, 8'(pick.range(0, 255)), REGION);
    caller = function_in_set(0, 8'(pick.range(0, 255)), REGION);
    for (int i = 0; i < 4; i++) leaf[i] = function_in_set(0, 8'(pick.range(0, 255)), REGION);
    leaf_call_loop(root, caller, leaf, "leaf-call loop");
    expect_true(counter(TRAINING_DROPS) == 0, "leaf-call loop dropped training operations");

    // the same loop with the root on the caller's bank too; training gives way to the lookups
    // on its bank, so the drops while the table is first learned are printed and not checked
    drops_before = counter(TRAINING_DROPS);
    root = function_in_set(0, empty_row(0), REGION);
    caller = function_in_set(0, empty_row(0), REGION);
    for (int i = 0; i < 4; i++) leaf[i] = function_in_set(0, 8'(pick.range(0, 255)), REGION);
    leaf_call_loop(root, caller, leaf, "same-bank loop");
    $display("FIGURE same_bank_training_drops %0d", counter(TRAINING_DROPS) - drops_before);

    // R2: A calls B, C, D, E; in the second pass the call to C requests D
    caller = random_function(REGION);
    for (int i = 0; i < 4; i++) leaf[i] = random_function(REGION);
    for (int pass = 0; pass < passes; pass++) begin
      call(1, caller);
      idle_cycles(12);
      for (int i = 0; i < 4; i++) begin
        if (pass == 1 && i == 1) begin
          drain();
          call_c = cycle;
        end
        call(1, leaf[i]);
        idle_cycles(12);
        return_from(1);
        idle_cycles(12);
      end
      return_from(1);
      idle_cycles(12);
    end
    wait_quiet();
    if (!seen_line.exists(leaf[2][47:6])) fail("the call to C did not request D");
    else expect_true(seen_cycle[leaf[2][47:6]] > call_c && seen_cycle[leaf[2][47:6]] <= call_c + 12,
                     "D was not requested right after the call to C");

    // pending-write bypass: A slot 0 = X, B slot 0 = Y, A slot 1 = Z, in a row that the earlier
    // cases left empty, so that A takes way 0
    row = empty_row(0);
    set_a = function_in_set(0, row, REGION);
    set_b = function_in_set(0, row, REGION);
    x = function_in_set(1, 8'(pick.range(0, 255)), REGION);
    y = function_in_set(1, 8'(pick.range(0, 255)), REGION);
    z = function_in_set(1, 8'(pick.range(0, 255)), REGION);
    call(0, set_a);
    call(0, x);
    call(1, set_b);
    call(1, y);
    return_from(0);
    call(0, z);
    return_from(0);
    return_from(0);
    return_from(1);
    return_from(1);
    check_registers();
    expect_true(model.table_lookup(set_a[47:6], tag_row, data_row, way), "bypass case: A not in the table");
    expect_true(way == 0 && data_row[31] && data_row[30:0] == x[36:6] && data_row[63] && data_row[62:32] == z[36:6],
                "bypass case: the model does not hold X and Z in A");
    write_register(6'h02, 32'h30);
    seen_line.delete();
    call(1, set_a);
    return_from(1);
    check_registers();
    expect_true(seen_line.exists(x[47:6]) && seen_line.exists(z[47:6]), "bypass case: A does not hold X and Z");
    expect_true(!seen_line.exists(y[47:6]), "bypass case: A holds B's callee");
    write_register(6'h02, 32'h31);

    // replacement on both banks
    replacement_case(1);
    replacement_case(0);

    // replacement from a pending write, and training through each training queue entry
    replacement_from_buffer(0);
    replacement_from_buffer(1);
    allocation_from_buffer(0);
    allocation_from_buffer(1);
    training_entries_low_region();
  endtask

  // R3: four functions of one set at confidence 7, then two new functions of that set in turn
  task automatic run_working_sets();
    bit [47:0] old_set[4];
    bit [47:0] old_callee[4];
    bit [47:0] new_set[2];
    bit [47:0] new_callee[2];
    bit [63:0] tag_row;
    bit [127:0] data_row;
    bit [1:0] way;
    bit [7:0] row;
    bit [31:0] hits_before;
    // The callees lie on bank 0. Where their lookups took bank 1 in every other cycle, training
    // operations of the set were dropped and an old function stopped short of confidence 7.
    row = 8'(pick.range(0, 255));
    for (int i = 0; i < 4; i++) begin
      old_set[i] = function_in_set(1, row, REGION);
      old_callee[i] = function_in_set(0, 8'(pick.range(0, 255)), REGION);
    end
    for (int i = 0; i < 2; i++) begin
      new_set[i] = function_in_set(1, row, REGION);
      new_callee[i] = function_in_set(0, 8'(pick.range(0, 255)), REGION);
    end
    for (int round = 0; round < working_set_rounds; round++) begin
      for (int i = 0; i < 4; i++) begin
        call(0, old_set[i]);
        call(0, old_callee[i]);
        return_from(0);
        return_from(0);
      end
    end
    check_registers();
    for (int i = 0; i < 4; i++) begin
      expect_true(model.table_lookup(old_set[i][47:6], tag_row, data_row, way) && tag_row[16*way +: 3] == 7,
                  $sformatf("old function %0d not at confidence 7", i));
    end
    for (int round = 0; round < working_set_rounds; round++) begin
      for (int i = 0; i < 2; i++) begin
        call(0, new_set[i]);
        call(0, new_callee[i]);
        return_from(0);
        return_from(0);
      end
    end
    check_registers();
    hits_before = counter(LOOKUP_HITS);
    for (int i = 0; i < 2; i++) begin
      call(0, new_set[i]);
      return_from(0);
      idle_cycles(6);
    end
    check_registers();
    if (counter(LOOKUP_HITS) - hits_before != 2) begin
      void'(model.table_lookup(new_set[0][47:6], tag_row, data_row, way));
      fail($sformatf("the new functions are not both resident (%0d lookup hits of 2), tag row %h",
                     counter(LOOKUP_HITS) - hits_before, tag_row));
    end
  endtask

  task automatic run_recursion();
    bit [47:0] f;
    bit [47:0] g;
    bit [47:0] frames[STACK_DEPTH + 8];

    // R10: 70 direct recursive calls, then 70 returns
    f = random_function(REGION);
    g = random_function(REGION);
    call(0, g);
    for (int i = 0; i < recursion_depth; i++) call(0, f);
    check_registers();
    for (int i = 0; i < recursion_depth; i++) return_from(0);
    check_registers();
    expect_true(model.count[0] == 1, "recursion: the caller's frame was popped");
    return_from(0);

    // recursion with other calls between
    for (int i = 0; i < recursion_rounds; i++) begin
      call(1, f);
      call(1, f);
      call(1, g);
      return_from(1);
      call(1, f);
    end
    for (int i = 0; i < recursion_returns; i++) return_from(1);
    check_registers();

    // overflow on thread 0 while thread 1 runs, then underflow
    for (int i = 0; i < deep_calls; i++) frames[i] = random_function(i % 3 == 0 ? FAR_REGION : REGION);
    for (int i = 0; i < deep_calls; i++) begin
      call(0, frames[i]);
      if (i % 4 == 0) call(1, frames[deep_calls - 1 - i]);
    end
    check_registers();
    expect_true(counter(STACK_OVERFLOWS) >= 8, "no stack overflow counted");
    for (int i = 0; i < deep_calls; i++) begin
      return_from(0);
      return_from(1);
    end
    check_registers();
    expect_true(counter(STACK_UNDERFLOWS) >= 8, "no stack underflow counted");

    // mismatching returns
    for (int i = 0; i < mismatch_calls; i++) begin
      call(0, frames[i]);
      queue_event(0, EVENT_RETURN, pick.address(), 0);
    end
    check_registers();

    full_stacks();
    full_stack_rotation();
  endtask

  // A full stack keeps its oldest frame above the top, so an event that is not a push must leave
  // that frame as it is, and a call from the top frame must update it in place. For each thread
  // and each of the 40 frames as top, 41 functions are called, each calling itself once, so the
  // stack overflows once and every top frame counts a recursion. The first return then comes with
  // the oldest frame live above the top, and the returns unwind every frame to it.
  task automatic full_stack_rotation();
    bit covered[2][STACK_DEPTH];
    bit [31:0] mismatches_before;
    case_start("full_stack_rotation");
    empty_stacks();
    write_register(6'h01, 32'h19);
    check_registers();
    mismatches_before = counter(RETURN_MISMATCHES);
    for (int t = 0; t < 2; t++) begin
      for (int turn = 0; turn < STACK_DEPTH; turn++) begin
        repeat (STACK_DEPTH + 1) begin
          bit [47:0] target;
          target = random_function(REGION);
          call(1'(t), target);
          call(1'(t), target);
        end
        drain();
        core_wait(2);
        expect_true(model.count[t] == STACK_DEPTH && model.frames[t][model.top[t]].recursion == 1,
                    $sformatf("full stack rotation: thread %0d holds %0d frames", t, model.count[t]));
        covered[t][model.top[t]] = 1;
        repeat (2 * STACK_DEPTH) return_from(1'(t));
        drain();
        core_wait(2);
        expect_true(model.count[t] == 0, $sformatf("full stack rotation: thread %0d not unwound", t));
        shadow[t].delete();
      end
    end
    check_registers();
    foreach (covered[t, i]) expect_true(covered[t][i], $sformatf("full stack rotation: thread %0d frame %0d never the top", t, i));
    expect_true(counter(RETURN_MISMATCHES) == mismatches_before,
                $sformatf("full stack rotation: %0d return mismatches", counter(RETURN_MISMATCHES) - mismatches_before));
    write_register(6'h01, 32'h1f);
  endtask

  // Both stacks filled to all 40 frames from empty, each return address with fold bit 12 set, and
  // every frame returned to: no return mismatch on either thread.
  task automatic full_stacks();
    bit [31:0] mismatches_before;
    case_start("full_stacks");
    empty_stacks();
    write_register(6'h01, 32'h19);
    check_registers();
    mismatches_before = counter(RETURN_MISMATCHES);
    for (int t = 0; t < 2; t++) begin
      repeat (STACK_DEPTH) begin
        bit [47:0] address;
        bit [47:0] target;
        address = {REGION, 37'(pick.next())};
        address[12] = 1'b1 ^ address[28] ^ address[44];
        target = random_function(REGION);
        queue_event(1'(t), EVENT_CALL, target, address);
      end
      drain();
      core_wait(2);
      expect_true(model.count[t] == STACK_DEPTH, $sformatf("full stacks: thread %0d holds %0d frames", t, model.count[t]));
      repeat (STACK_DEPTH) return_from(1'(t));
    end
    check_registers();
    expect_true(counter(RETURN_MISMATCHES) == mismatches_before,
                $sformatf("full stacks with fold bit 12 set: %0d return mismatches", counter(RETURN_MISMATCHES) - mismatches_before));
    expect_true(model.count[0] == 0 && model.count[1] == 0, "full stacks: a stack not emptied by the returns");
    write_register(6'h01, 32'h1f);
  endtask

  task automatic run_redirect();
    bit [47:0] a;
    bit [47:0] b;
    bit [47:0] c;
    event_t e;
    bit [5:0] tag;
    int count_before;

    // R4: a squashed return that changed a frame below the restored top
    a = random_function(REGION);
    b = random_function(REGION);
    c = random_function(REGION);
    call(0, a);
    call(0, a);
    call(0, b);
    tag = next_tag[0];
    return_from(0);
    return_from(0);
    push_redirect(0, tag);
    check_registers();
    expect_true(model.count[0] == 2 && model.frames[0][model.top[0] - 1].recursion == 0,
                "R4: the model did not keep the squashed change");
    return_from(0);
    return_from(0);
    check_registers();
    expect_true(model.count[0] == 0, "R4: the changed frame did not pop");
    shadow[0].delete();

    // R8: a redirect whose tag left the queue, the queue filled by the other thread
    call(0, a);
    tag = next_tag[0];
    call(0, b);
    for (int i = 0; i < other_thread_calls; i++) call(1, c);
    push_redirect(0, tag);
    call(0, c);
    check_registers();
    expect_true(counter(REDIRECT_MISSES) == 1, "R8: redirect miss not counted");
    expect_true(model.count[0] == 3, "R8: stack changed by a missed redirect");
    tag = next_tag[1];
    push_redirect(1, tag - 6'd3);
    check_registers();

    // undone returns near empty
    shadow[0].delete();
    shadow[1].delete();
    for (int i = 0; i < 4; i++) queue_event(0, EVENT_RETURN, 0, 0);
    for (int i = 0; i < 12; i++) queue_event(1, EVENT_RETURN, 0, 0);
    call(0, a);
    for (int i = 0; i < undo_rounds; i++) begin
      tag = next_tag[0];
      queue_event(0, EVENT_RETURN, 0, 0);
      if (i % 3 == 0) queue_event(0, EVENT_RETURN, 0, 0);
      if (i % 5 == 0) queue_event(1, EVENT_CALL, b, 0);
      push_redirect(0, tag);
    end
    check_registers();
    expect_true(model.count[0] == 1, "undone returns: occupancy did not come back");

    // undone calls near full
    wait_quiet();
    while (model.count[1] + event_queue.size() < STACK_DEPTH - 1) call(1, random_function(REGION));
    for (int i = 0; i < undo_rounds; i++) begin
      tag = next_tag[1];
      call(1, a);
      call(1, b);
      if (i % 2 == 0) call(1, c);
      push_redirect(1, tag);
    end
    check_registers();
    expect_true(model.count[1] == STACK_DEPTH - 1, $sformatf("undone calls: occupancy %0d did not come back", model.count[1]));

    // redirect traffic
    redirect_percent = 12;
    workload_on = 1;
    core_wait(3000);
    workload_on = 0;
    check_registers();
  endtask

  // A full candidate queue takes a line of thread 0's hop row at its last entry. With training off
  // and the threshold at 0, thread 1 calls P, which lists U and V, in every cycle, so that two
  // lookup lines come as the filter takes two, and thread 0 calls Q twice, whose walk Q, R1, R2,
  // R3 adds the two lines of each hop row. The first walk fills the queue. In the second, thread 1
  // calls P', which lists W alone, so that W alone comes with R2's row: W takes entry 6, R3 entry 7
  // and S2 is dropped. R3, sent in the first walk, is dropped by the filter in the second.
  task automatic full_queue_last_place();
    bit [47:0] chain[4];
    bit [47:0] side[4];
    bit [47:0] p;
    bit [47:0] p_one;
    bit [47:0] u;
    bit [47:0] v;
    bit [47:0] w;
    bit [47:0] t_line;
    int placed_before;
    bit bank;
    case_start("full_queue_last_place");
    bank = 1'(pick.range(0, 1));
    // Q, R1, R2 and R3 on one bank and P and P' on the other, each in a set of its own
    for (int i = 0; i < 4; i++) begin
      chain[i] = function_in_set(bank, 8'(8 * i + 1), REGION);
      side[i] = random_function(REGION);
    end
    p = function_in_set(!bank, 8'd41, REGION);
    p_one = function_in_set(!bank, 8'd43, REGION);
    u = function_in_set(!bank, 8'd45, REGION);
    v = random_function(REGION);
    w = function_in_set(!bank, 8'd47, REGION);
    t_line = random_function(REGION);
    empty_stacks();
    write_register(6'h01, 32'h1f);
    write_register(6'h02, 32'h37);
    for (int i = 0; i < 4; i++) begin
      call(0, chain[i]);
      call(0, i < 3 ? chain[i + 1] : t_line);
      return_from(0);
      call(0, side[i]);
      return_from(0);
      return_from(0);
    end
    call(0, p);
    call(0, u);
    return_from(0);
    call(0, v);
    return_from(0);
    return_from(0);
    call(0, p_one);
    call(0, w);
    return_from(0);
    return_from(0);
    empty_stacks();

    write_register(6'h01, 32'h17);
    write_register(6'h02, 32'h30);
    placed_before = last_place_lines;
    for (int walk = 0; walk < 2; walk++) begin
      for (int i = 0; i < 8; i++) call(1, p);
      call(0, chain[0]);
      for (int i = 0; i < 16; i++) call(1, (walk == 1 && i == 5) ? p_one : p);
    end
    check_registers();
    expect_true(last_place_lines > placed_before, "full queue: no hop line took the candidate queue's last entry");
    expect_true(counter(CANDIDATE_DROPS) != 0, "full queue: no candidate dropped");
    empty_stacks();
    write_register(6'h01, 32'h1f);
    write_register(6'h02, 32'h31);
  endtask

  task automatic run_credits();
    bit [47:0] tree[511];
    bit [31:0] drops_before;
    redirect_percent = 0;
    latency_min = 2;
    latency_max = 6;
    workload_on = 1;
    core_wait(3000);

    // credits withheld: lines wait, then the newest are dropped
    credit_mode = 1;
    core_wait(1500);
    workload_on = 0;
    core_wait(40);
    expect_true(model.credits == 0, "credits not exhausted");
    expect_true(counter(OUTPUT_DROPS) != 0, "no output drop with credits withheld");
    credit_mode = 0;
    check_registers();

    // credits returned in excess, one and two a cycle
    credit_mode = 2;
    core_wait(30);
    credit_mode = 0;
    extra_returns = 5;
    core_wait(10);
    workload_on = 1;
    latency_min = 1;
    latency_max = 3;
    core_wait(500);
    extra_returns = 40;
    core_wait(500);
    workload_on = 0;
    check_registers();
    expect_true(counter(CREDIT_EXCESS) >= 60, "credit excess not counted");

    // a binary tree of functions, then calls down its two spines at one event a cycle: two
    // lookup lines and a training line per call and the walks below, more than the filter takes
    write_register(6'h02, 32'h30);
    for (int i = 0; i < 511; i++) tree[i] = random_function(REGION);
    for (int i = 0; i < tree_nodes; i++) begin
      call(0, tree[i]);
      call(0, tree[2 * i + 1]);
      return_from(0);
      call(0, tree[2 * i + 2]);
      return_from(0);
      return_from(0);
    end
    wait_quiet();
    // more rounds where the first did not fill the candidate queue
    drops_before = counter(CANDIDATE_DROPS);
    for (int batch = 0; batch == 0 || (batch < 4 && counter(CANDIDATE_DROPS) == drops_before); batch++) begin
      for (int round = 0; round < spine_rounds; round++) begin
        bit [5:0] first_tag[2];
        first_tag[0] = next_tag[0];
        first_tag[1] = next_tag[1];
        for (int level = 0; level < 6; level++) call(0, tree[(1 << level) - 1]);
        for (int level = 0; level < 6; level++) call(1, tree[(2 << level) - 2]);
        push_redirect(0, first_tag[0]);
        push_redirect(1, first_tag[1]);
      end
      check_registers();
    end
    expect_true(counter(CANDIDATE_DROPS) != drops_before, "candidate queue never full");
    write_register(6'h02, 32'h31);

    // slow queue with some excess
    latency_min = 20;
    latency_max = 60;
    workload_on = 1;
    core_wait(2000);
    workload_on = 0;
    check_registers();

    latency_min = 2;
    latency_max = 6;
    full_queue_last_place();
    output_queue_lines();
  endtask

  // Walks off and credits held back: G1 to G4 send eight lines, and G5's L and M wait in output
  // queue entries 0 and 1 with line bit 29 set. G6 lists M and L with that bit clear, which are no
  // duplicates, so each entry is compared with the other candidate lane. H1 to H5 then fill the
  // queue again, and a core reset empties it, so nothing is sent after the reset.
  task automatic output_queue_lines();
    bit [47:0] callers[11];
    bit [47:0] callees[11][2];
    bit [8:0] used[$];
    bit [47:0] line_29;
    case_start("output_queue_lines");
    empty_stacks();
    foreach (callers[i]) begin
      bit taken;
      bit [8:0] index;
      do begin
        callers[i] = random_function(REGION);
        index = set_index(callers[i][47:6]);
        taken = model.tag_ram[index[0]][index[8:1]] != 0;
        foreach (used[j]) if (used[j] == index) taken = 1;
      end while (taken);
      used.push_back(index);
      for (int slot = 0; slot < 2; slot++) callees[i][slot] = random_function(REGION);
    end
    for (int slot = 0; slot < 2; slot++) begin
      line_29 = callees[4][slot] | (48'h1 << 35);
      callees[4][slot] = line_29;
      callees[5][1 - slot] = line_29 & ~(48'h1 << 35);
    end

    // training at threshold 7 sends nothing
    write_register(6'h01, 32'h0f);
    write_register(6'h02, 32'h37);
    for (int pass = 0; pass < passes; pass++) begin
      foreach (callers[i]) begin
        call(0, callers[i]);
        idle_cycles(3);
        call(0, callees[i][0]);
        idle_cycles(3);
        return_from(0);
        idle_cycles(1);
        call(0, callees[i][1]);
        idle_cycles(3);
        repeat (2) begin
          return_from(0);
          idle_cycles(1);
        end
      end
    end
    write_register(6'h01, 32'h07);
    write_register(6'h02, 32'h31);

    seen_line.delete();
    credit_mode = 1;
    for (int i = 0; i < 6; i++) begin
      call(1'(i % 2), callers[i]);
      return_from(1'(i % 2));
    end
    drain();
    core_wait(20);
    expect_true(model.output_queue.size() == OUTPUT_SLOTS && model.output_queue[0] == callees[4][0][47:6] &&
                model.output_queue[1] == callees[4][1][47:6], "output queue: L and M not held in entries 0 and 1");
    credit_mode = 0;
    wait_quiet();
    for (int i = 4; i < 6; i++)
      for (int slot = 0; slot < 2; slot++)
        expect_true(seen_line.exists(callees[i][slot][47:6]), $sformatf("output queue: line %0d of G%0d not sent", slot, i + 1));

    credit_mode = 1;
    for (int i = 6; i < 11; i++) begin
      call(1'(i % 2), callers[i]);
      return_from(1'(i % 2));
    end
    drain();
    core_wait(20);
    expect_true(model.output_queue.size() != 0, "output queue: empty at the core reset");
    core_reset(3);
    credit_mode = 0;
    wait_sweep();
    write_register(6'h01, 32'h1f);
    check_registers();
  endtask

  // A core reset clears the filter's valid bits and leaves its lines. Sixteen functions F0 to F15,
  // each listing two lines, send 32 lines after a core reset, so that filter entry k keeps the k-th
  // of them. After the next core reset they send the same 32 lines in the same order, and each must
  // pass the empty filter although its entry still holds it from before.
  task automatic filter_after_reset();
    bit [47:0] f[16];
    bit [47:0] g[32];
    int saved_min;
    int saved_max;
    case_start("filter_after_reset");
    saved_min = latency_min;
    saved_max = latency_max;
    latency_min = 2;
    latency_max = 6;
    // a set each, so that no function's training lowers another's confidence
    for (int k = 0; k < 16; k++) begin
      bit shared;
      do begin
        f[k] = random_function(REGION);
        shared = 0;
        for (int j = 0; j < k; j++) if (set_index(f[j][47:6]) == set_index(f[k][47:6])) shared = 1;
      end while (shared);
    end
    for (int k = 0; k < 32; k++) g[k] = random_function(REGION);
    for (int round = 0; round < 2; round++) begin
      core_reset(3);
      wait_sweep();
      write_register(6'h02, 32'h31);
      for (int k = 0; k < 16; k++) begin
        call(0, f[k]);
        call(0, g[2 * k]);
        return_from(0);
        call(0, g[2 * k + 1]);
        return_from(0);
        return_from(0);
        wait_quiet();
      end
      expect_true(model.filter_pointer == 0, "filter after a core reset: a line was kept before the 32");
      seen_line.delete();
      for (int k = 0; k < 16; k++) begin
        call(1, f[k]);
        return_from(1);
        idle_cycles(8);
      end
      check_registers();
      for (int k = 0; k < 32; k++)
        expect_true(seen_line.exists(g[k][47:6]), $sformatf("filter after core reset %0d: line %0d not sent", round + 1, k));
    end
    latency_min = saved_min;
    latency_max = saved_max;
  endtask

  // A core reset asserted in a cycle in which two lines are sent, each unlike its lane's last line.
  // The lane registers have no reset, so they take these lines at the reset's first edge while
  // pf_valid stays low, and hold them through the reset and the sweep.
  task automatic reset_while_sending();
    bit [41:0] lines[$];
    int taken;
    int drops;
    int limit;
    int loads_before;
    case_start("reset_while_sending");
    latency_min = 1;
    latency_max = 4;
    workload_on = 1;
    for (limit = 0; limit < 20000; limit++) begin
      @(posedge clk_core);
      if (model.send_lines(lines, taken, drops) == 2 && model.pf_addr0_known && model.pf_addr1_known &&
          model.pf_addr0[47:6] != lines[0] && model.pf_addr1[47:6] != lines[1])
        break;
    end
    loads_before = model.reset_loads;
    core_reset_request = 1;
    workload_on = 0;
    graph_stack[0].delete();
    graph_stack[1].delete();
    wrong_path[0] = 0;
    wrong_path[1] = 0;
    core_wait(4);
    core_reset_request = 0;
    expect_true(model.reset_loads - loads_before == 2 && model.pf_addr0[47:6] == lines[0] && model.pf_addr1[47:6] == lines[1],
                "reset while sending: the reset's first edge did not load two new lines");
    wait_sweep();
    check_registers();
  endtask

  // The ring node leaves its reset at the second clk_ring edge after rst_ring_n rises, so a request
  // sampled at that edge is ignored; one sampled at the next edge is answered (see run_resets).
  task automatic ring_reset_last_edge();
    int unsigned sent;
    case_start("ring_reset_last_edge");
    ring_settle();
    ring_reset_pin(1);
    repeat (2) @(negedge clk_ring);
    ring_reset_pin(0);
    ring_received.delete();
    ring_received_cycle.delete();
    ring_send(frame(0, 0, STATUS_REQUEST, 6'h00, 0), sent);
    repeat (4) @(negedge clk_ring);
    #0.02;
    if (ring_received.size() != 0)
      fail($sformatf("ring reset: frame %h sent for a request sampled at the reset's last edge", ring_received[0]));
    ring_received.delete();
    ring_received_cycle.delete();
  endtask

  // In test mode the core reset follows its pin, so it can last one cycle. It empties the output
  // queue, which holds four lines while the credits are withheld, and nothing is sent after it.
  task automatic one_cycle_reset();
    int limit;
    case_start("one_cycle_reset");
    @(posedge clk_core);
    test_mode_request = 1;
    core_wait(4);
    credit_mode = 1;
    workload_on = 1;
    limit = 0;
    while (!(model.credits == 0 && model.output_queue.size() == 4) && limit < 20000) begin
      @(posedge clk_core);
      limit++;
    end
    workload_on = 0;
    expect_true(model.credits == 0 && model.output_queue.size() == 4, "one-cycle reset: output queue not full");
    core_reset(1);
    credit_mode = 0;
    graph_stack[0].delete();
    graph_stack[1].delete();
    wrong_path[0] = 0;
    wrong_path[1] = 0;
    wait_sweep();
    check_registers();
    @(posedge clk_core);
    test_mode_request = 0;
    core_wait(4);
  endtask

  // A core reset pulse that is not aligned to clk_core, given at a quiet point. The model steps at
  // each falling edge for the rising edge after it, so a pin edge between the two is applied to the
  // model here as the block will take it at that rising edge. Where the reset begins there, the
  // model's normal step for that edge has changed nothing, since the block is quiet.
  task automatic core_reset_pulse(real width_ns);
    core_reset_request = 1;
    rst_core_n = 0;
    model.reset_stage1 = 0;
    model.reset_stage2 = 0;
    if (!clk_core) model.reset_state();
    #(width_ns);
    core_reset_request = 0;
    rst_core_n = 1;
    if (!clk_core) model.reset_stage1 = 1;
  endtask

  // A read of CTRL (A), then a read of TUNE (B) in the next ring cycle, which the node holds while
  // the core still holds A's acknowledge, and a core reset from 1 ps after the end of the ring cycle
  // with A's response for 5 ns. Then a read or write of CTRL (C) in ring cycle 8, counted from A's
  // response, or in the cycle after B's response if that comes later.
  task automatic core_reset_held_request(real core_period, real offset_ns, bit write, bit held_write = 0);
    string name;
    string held_kind;
    string problem;
    bit [31:0] ctrl_before;
    bit [31:0] tune_before;
    bit [31:0] data;
    bit [47:0] response;
    int unsigned first;
    int unsigned sent;
    int unsigned when;
    bit [1:0] status;
    bit [31:0] value;
    int latency;

    if (held_write) held_kind = "write";
    else held_kind = "request";
    name = $sformatf("core_reset_held_%s_%0dns_%s", held_kind, int'(core_period), access_name(write));
    case_start(name);
    problem = "";
    ctrl_before = model.ctrl;
    tune_before = model.tune;
    set_core_period(core_period);
    align_core_clock(offset_ns);

    ring_received.delete();
    ring_received_cycle.delete();
    ring_settle();
    ring_send(frame(0, 0, STATUS_REQUEST, 6'h01, 0), sent);
    ring_wait_response(200, response, first);
    if (response != frame(0, 0, STATUS_OK, 6'h01, model.ctrl) || ring_cycle != first)
      problem = $sformatf("A answered %h in ring cycle %0d; ", response, ring_cycle);

    // a held write of TUNE carries its reset value, so TUNE ends the same whether or not it is performed
    fork
      ring_send(frame(0, held_write, STATUS_REQUEST, 6'h02, held_write ? TUNE_RESET : 0), sent);
      begin
        @(posedge clk_ring);
        #0.001;
        core_reset_pulse(5.0);
      end
    join
    if (sent != first + 1) problem = {problem, $sformatf("B sent in ring cycle %0d; ", sent - first)};
    ring_wait_response(200, response, when);
    $display("%s: B answered %h in ring cycle %0d", name, response, when - first);
    if (held_write ? response != frame(0, 1, STATUS_ERROR, 6'h02, TUNE_RESET) && response != frame(0, 1, STATUS_OK, 6'h02, TUNE_RESET)
                   : response != frame(0, 0, STATUS_ERROR, 6'h02, 0) && response != frame(0, 0, STATUS_OK, 6'h02, tune_before) &&
                     response != frame(0, 0, STATUS_OK, 6'h02, TUNE_RESET))
      problem = {problem, $sformatf("B answered %h in ring cycle %0d; ", response, when - first)};

    data = write ? 32'h0e : 32'h0;
    while (ring_cycle < first + 7) @(negedge clk_ring);
    ring_send(frame(0, write, STATUS_REQUEST, 6'h01, data), sent);
    ring_wait_response(200, response, when);
    $display("%s: C sent in ring cycle %0d, answered %h in ring cycle %0d", name, sent - first, response, when - first);
    if (response != frame(0, write, STATUS_ERROR, 6'h01, data) &&
        response != frame(0, write, STATUS_OK, 6'h01, write ? data : model.ctrl))
      problem = {problem, $sformatf("C answered %h in ring cycle %0d; ", response, when - first)};

    // after an error CTRL may hold either value
    if (write) begin
      ring_access(0, 6'h01, 0, status, value, latency);
      if (status != STATUS_OK || !(value == data || (response[39:38] == STATUS_ERROR && value == model.ctrl)))
        problem = {problem, $sformatf("CTRL then reads %h with status %0d; ", value, status)};
      else if (value == data)
        void'(model.register_access(1, 6'h01, data, value));
    end
    if (problem != "") fail($sformatf("%s: %s", name, problem.substr(0, problem.len() - 3)));

    wait_sweep();
    write_register(6'h01, ctrl_before);
    write_register(6'h02, tune_before);
  endtask

  // Each offset places the core's edges where a node that took the acknowledge of a request it had
  // given up would answer C with B's result, well inside the range of offsets that does so, and
  // away from every edge of clk_ring.
  task automatic core_reset_held_request_cases();
    real run_period;
    real core_periods[3];
    real offsets[3];
    run_period = period_ns;
    core_periods = '{8.0, 10.0, 12.0};
    offsets = '{6.9, 2.9, 2.9};
    for (int write = 0; write < 2; write++)
      foreach (core_periods[i]) core_reset_held_request(core_periods[i], offsets[i], write);
    core_reset_held_request(10.0, 2.9, 0, 1);
    set_core_period(run_period);
  endtask

  task automatic run_resets();
    bit [1:0] status;
    bit [31:0] value;
    int latency;
    bit [47:0] response;
    int unsigned when;
    int unsigned sent;

    redirect_percent = 2;
    latency_min = 15;
    latency_max = 40;

    // R7: core reset in traffic with credits outstanding
    workload_on = 1;
    core_wait(2000);
    while (!(model.credits < 6 && !model.writes_pending())) @(posedge clk_core);
    workload_on = 0;
    graph_stack[0].delete();
    graph_stack[1].delete();
    wrong_path[0] = 0;
    wrong_path[1] = 0;
    core_reset_request = 1;
    core_wait(5);
    // the first cycle after the reset ends is two edges after the release
    core_reset_request = 0;
    core_wait(2);
    queue_event(0, EVENT_CALL, entry[0], 48'h1234);
    queue_event(1, EVENT_CALL, entry[1], 48'h5678);
    queue_event(0, EVENT_RETURN, 48'h1234, 0);
    ring_access(0, 6'h01, 0, status, value, latency);
    expect_true(status == STATUS_ERROR || (status == STATUS_OK && value == 32'h1f),
                $sformatf("read after core reset: status %0d value %h", status, value));
    wait_sweep();
    check_registers();
    workload_on = 1;
    core_wait(2000);
    workload_on = 0;
    check_registers();

    // ring reset in traffic, then an access in the first cycle after it ends
    workload_on = 1;
    core_wait(300);
    ring_settle();
    ring_send(frame(0, 0, STATUS_REQUEST, 6'h11, 0), sent);
    ring_reset_pin(1);
    repeat (3) @(negedge clk_ring);
    ring_reset_pin(0);
    // the node leaves its reset two ring edges after the release
    @(negedge clk_ring);
    ring_received.delete();
    ring_received_cycle.delete();
    ring_access(0, 6'h01, 0, status, value, latency);
    expect_true(status == STATUS_OK && value == model.ctrl,
                $sformatf("first access after ring reset: status %0d value %h", status, value));
    core_wait(300);
    workload_on = 0;
    check_registers();

    // R6: core reset in mid-handshake, write then read
    write_register(6'h01, 32'h0b);
    ring_received.delete();
    ring_settle();
    ring_send(frame(0, 1, STATUS_REQUEST, 6'h02, 32'h25), sent);
    core_reset_request = 1;
    ring_wait_response(200, response, when);
    expect_true(response != 0 && (response[39:38] == STATUS_OK || response[39:38] == STATUS_ERROR) && response[31:0] == 32'h25,
                $sformatf("write in a core reset: response %h", response));
    core_wait(60);
    core_reset_request = 0;
    wait_sweep();
    check_registers();

    write_register(6'h01, 32'h0b);
    ring_received.delete();
    ring_settle();
    ring_send(frame(0, 0, STATUS_REQUEST, 6'h01, 0), sent);
    core_reset_request = 1;
    ring_wait_response(200, response, when);
    expect_true(response[39:38] == STATUS_ERROR ? response[31:0] == 0 : response[39:38] == STATUS_OK && response[31:0] == 32'h0b,
                $sformatf("read in a core reset: response %h", response));
    ring_access(0, 6'h00, 0, status, value, latency);
    expect_true(status == STATUS_OK && value == BLOCK_ID, "identification not answered in core reset");
    ring_access(0, 6'h10, 0, status, value, latency);
    expect_true(status == STATUS_ERROR, "core register answered in core reset");
    core_wait(20);
    core_reset_request = 0;
    wait_sweep();
    check_registers();

    // R6: ring reset in mid-handshake
    for (int trial = 0; trial < reset_trials; trial++) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] ignored;
      wait_quiet();
      old_value = model.tune;
      new_value = 32'h10 | trial;
      ring_received.delete();
      ring_settle();
      ring_send(frame(0, 1, STATUS_REQUEST, 6'h02, new_value), sent);
      repeat (trial) @(negedge clk_ring);
      ring_reset_pin(1);
      repeat (2) @(negedge clk_ring);
      ring_reset_pin(0);
      repeat (2) @(negedge clk_ring);
      ring_received.delete();
      ring_access(0, 6'h02, 0, status, value, latency);
      if (status != STATUS_OK || (value != old_value && value != new_value))
        fail($sformatf("write in a ring reset: status %0d value %h, old %h new %h", status, value, old_value, new_value));
      else void'(model.register_access(1, 6'h02, value, ignored));
    end
    write_register(6'h02, 32'h31);
    write_register(6'h01, 32'h1f);

    // test mode: both internal resets follow their pins
    @(posedge clk_core);
    test_mode_request = 1;
    core_wait(4);
    core_reset_request = 1;
    core_wait(3);
    core_reset_request = 0;
    queue_event(0, EVENT_CALL, entry[2], 48'h0);
    queue_event(1, EVENT_CALL, entry[3], 48'h0);
    ring_reset_pin(1);
    ring_reset_pin(0);
    ring_access(0, 6'h00, 0, status, value, latency);
    expect_true(status == STATUS_OK && value == BLOCK_ID, "identification after a ring reset in test mode");
    wait_sweep();
    check_registers();
    @(posedge clk_core);
    test_mode_request = 0;
    core_wait(4);

    // a second core reset while the init sweep runs
    core_reset(10);
    core_wait(100);
    core_reset(3);
    wait_sweep();
    workload_on = 1;
    core_wait(1000);
    workload_on = 0;
    check_registers();

    ring_reset_last_edge();
    one_cycle_reset();
    filter_after_reset();
    reset_while_sending();
    core_reset_held_request_cases();
  endtask

  // the core clock changes at a quiet point and on a rising edge, so each half cycle has the old or the new length
  task automatic set_core_period(real period);
    wait_quiet();
    @(posedge clk_core);
    period_ns = period;
    core_wait(4);
  endtask

  // The core clock stops after its next falling edge and starts again the given time after a rising
  // edge of clk_ring. A case that depends on how the edges of the two clocks fall then meets the
  // same edges in every run.
  task automatic align_core_clock(real offset_ns);
    core_clock_stopped = 1;
    @(negedge clk_core);
    @(posedge clk_ring);
    #(offset_ns);
    core_clock_stopped = 0;
    core_wait(4);
  endtask

  // each access is sent in the ring cycle after the last response came back, when a slow core may
  // still hold the acknowledge of the last one. Neighbouring responses differ in status or data,
  // so a response taken from the last access shows.
  task automatic back_to_back_accesses();
    bit        write[$];
    bit [5:0]  address[$];
    bit [31:0] data[$];
    bit [47:0] response;
    int unsigned sent;
    int unsigned when;

    for (int round = 0; round < back_to_back_rounds; round++) begin
      write = {write, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      address = {address, 6'h01, 6'h02, 6'h02, 6'h01, 6'h03, 6'h11, 6'h04, 6'h03, 6'h10, 6'h10, 6'h00};
      data = {data, back_to_back_ctrl[round % 4], 32'h0, back_to_back_tune[round % 4], 32'h0,
              32'hffff_0000 | 32'(round), 32'h0, 32'h0, 32'h0, 32'h5a5a_0000 | 32'(round), 32'h0, 32'h0};
    end

    wait_quiet();
    ring_received.delete();
    ring_received_cycle.delete();
    ring_settle();
    when = 0;
    foreach (write[i]) begin
      bit [31:0] expected;
      bit [1:0] expected_status;
      string kind;
      kind = write[i] ? "write" : "read";
      ring_send(frame(0, write[i], STATUS_REQUEST, address[i], data[i]), sent);
      if (i != 0 && sent != when + 1) fail($sformatf("access %0d sent %0d cycles after the last response", i, sent - when));
      ring_wait_response(200, response, when);
      expected_status = model.register_access(write[i], address[i], data[i], expected);
      if (response[47:32] != {7'd0, write[i], expected_status, address[i]} || response[31:0] != expected)
        fail($sformatf("back-to-back %s %0d of register %h at clk_core %0.2f ns: response %h, expected status %0d data %h",
                       kind, i, address[i], period_ns, response, expected_status, expected));
    end
  endtask

  // A ring reset in the ring cycle after the response to a read of TUNE, then a read or write of
  // CTRL in the second ring cycle after the reset, with the core clock slower than the ring's or
  // stopped. Ring cycles count from the one with TUNE's response on ring_out. At 40 ns, and with the
  // clock stopped, the core still holds the read's acknowledge when CTRL arrives. A stopped clock
  // stops four core cycles after the node takes the read of TUNE and starts again once the node has
  // taken the access of CTRL.
  task automatic ring_reset_after_read(real core_period, real offset_ns, bit stop_core, bit write);
    string name;
    string problem;
    bit [31:0] ctrl_before;
    bit [31:0] tune_before;
    bit [31:0] data;
    bit [47:0] response;
    bit [47:0] expected;
    int unsigned first;
    int unsigned sent;
    int unsigned when;
    bit [1:0] status;
    bit [31:0] value;
    int latency;

    if (stop_core) name = {"ring_reset_core_stopped_", access_name(write)};
    else name = $sformatf("ring_reset_core_%0dns_%s", int'(core_period), access_name(write));
    case_start(name);
    problem = "";
    ctrl_before = model.ctrl;
    tune_before = model.tune;
    set_core_period(core_period);
    align_core_clock(offset_ns);
    write_register(6'h02, 32'h21);

    ring_received.delete();
    ring_received_cycle.delete();
    ring_settle();
    fork
      ring_send(frame(0, 0, STATUS_REQUEST, 6'h02, 0), sent);
      if (stop_core) begin
        @(negedge clk_ring);
        @(posedge clk_ring);
        repeat (4) @(posedge clk_core);
        core_clock_stopped = 1;
      end
    join
    ring_wait_response(200, response, first);
    if (response != frame(0, 0, STATUS_OK, 6'h02, 32'h21) || ring_cycle != first)
      problem = $sformatf("read of TUNE answered %h in ring cycle %0d; ", response, ring_cycle);

    // ring reset from 1 ps after the end of cycle 0 for 15 ns, over the node's edges ending cycles 1 to 3
    @(posedge clk_ring);
    #0.001;
    rst_ring_n = 0;
    #15;
    rst_ring_n = 1;

    data = write ? 32'h0e : 32'h0;
    ring_received.delete();
    ring_received_cycle.delete();
    while (ring_cycle < first + 4) @(negedge clk_ring);
    ring_send(frame(0, write, STATUS_REQUEST, 6'h01, data), sent);
    core_clock_stopped = 0;
    if (sent != first + 5) problem = {problem, $sformatf("CTRL sent in ring cycle %0d; ", sent - first)};
    ring_wait_response(400, response, when);
    expected = frame(0, write, STATUS_OK, 6'h01, write ? data : model.ctrl);
    $display("%s: response %h in ring cycle %0d, %0d ring cycles after the request", name, response, when - first,
             when - sent);
    if (response != expected)
      problem = {problem, $sformatf("response %h in ring cycle %0d, expected %h; ", response, when - first, expected)};
    else if (write)
      void'(model.register_access(1, 6'h01, data, value));

    if (write) begin
      ring_access(0, 6'h01, 0, status, value, latency);
      if (status != STATUS_OK || value != data)
        problem = {problem, $sformatf("CTRL then reads %h with status %0d; ", value, status)};
    end
    if (problem != "") fail($sformatf("%s: %s", name, problem.substr(0, problem.len() - 3)));

    write_register(6'h01, ctrl_before);
    write_register(6'h02, tune_before);
  endtask

  task automatic ring_reset_after_read_cases();
    real run_period;
    run_period = period_ns;
    for (int write = 0; write < 2; write++) begin
      ring_reset_after_read(RING_PERIOD_NS, 2.9, 0, write);
      ring_reset_after_read(2.0 * RING_PERIOD_NS, 2.9, 0, write);
      ring_reset_after_read(4.0 * RING_PERIOD_NS, 2.9, 0, write);
      ring_reset_after_read(1.25, 2.9, 1, write);
    end
    set_core_period(run_period);
  endtask

  task automatic run_ring();
    bit [1:0] status;
    bit [31:0] value;
    int latency;
    bit [47:0] response;
    int unsigned when;
    int unsigned sent;
    int unsigned last_sent;

    // identification, forwarded requests and responses
    ring_access(0, 6'h00, 0, status, value, latency);
    expect_true(status == STATUS_OK && value == BLOCK_ID && latency == 1, "identification read");
    ring_access(1, 6'h00, 32'h1234, status, value, latency);
    expect_true(status == STATUS_ERROR, "write to identification accepted");
    for (int hop = 1; hop < 4; hop++) begin
      bit [47:0] f;
      ring_received.delete();
      ring_received_cycle.delete();
      f = frame(7'(hop * 37), 1'(hop), STATUS_REQUEST, 6'(hop), ring_random.word());
      ring_send(f, sent);
      @(negedge clk_ring);
      #0.02;
      if (ring_received.size() != 1 || ring_received[0] != {f[47:41] - 7'd1, f[40:0]} || ring_received_cycle[0] != sent + 1)
        fail($sformatf("request with hop %0d not forwarded in the next cycle", f[47:41]));
      ring_received.delete();
      ring_received_cycle.delete();
      f = frame(7'(hop - 1), 0, 2'(hop), 6'h11, ring_random.word());
      ring_send(f, sent);
      @(negedge clk_ring);
      #0.02;
      if (ring_received.size() != 1 || ring_received[0] != f || ring_received_cycle[0] != sent + 1)
        fail($sformatf("response %h not forwarded unchanged", f));
    end

    // unlisted addresses and read-only registers
    check_register(6'h04);
    check_register(6'h0f);
    check_register(6'h21);
    check_register(6'h3f);
    write_register(6'h03, 32'hffff);
    write_register(6'h10, 32'h5);
    write_register(6'h20, 32'h5);
    write_register(6'h2a, 32'h5);
    write_register(6'h01, 32'h15);
    write_register(6'h02, 32'h27);
    check_registers();
    write_register(6'h01, 32'h1f);
    write_register(6'h02, 32'h31);

    // a second request while the node is busy, and identification meanwhile
    for (int trial = 0; trial < busy_trials; trial++) begin
      ring_received.delete();
      ring_received_cycle.delete();
      ring_settle();
      ring_send(frame(0, 0, STATUS_REQUEST, 6'h10, 0), sent);
      ring_send(frame(0, 1, STATUS_REQUEST, 6'h02, 32'h22), last_sent);
      if (trial == 1) ring_send(frame(0, 0, STATUS_REQUEST, 6'h00, 0), when);
      @(negedge clk_ring);
      #0.02;
      if (!take_frame(frame(0, 1, STATUS_BUSY, 6'h02, 32'h22), last_sent + 1))
        fail("second request not returned busy in its own slot");
      if (trial == 1 && !take_frame(frame(0, 0, STATUS_OK, 6'h00, BLOCK_ID), when + 1))
        fail("identification not answered in the next cycle while busy");
      ring_wait_response(200, response, when);
      expect_true(response[39:38] == STATUS_OK && response[37:32] == 6'h10 && response[31:0] == counter(EVENTS),
                  $sformatf("busy node lost its own access: %h", response));
    end
    check_registers();

    // back-to-back accesses at the run's core period, then with clk_core as fast as clk_ring and slower
    write_register(6'h02, 32'h26);
    back_to_back_accesses();
    begin
      real run_period;
      real slower_periods[3];
      run_period = period_ns;
      slower_periods = '{RING_PERIOD_NS, 1.5 * RING_PERIOD_NS, 2.0 * RING_PERIOD_NS};
      foreach (slower_periods[i]) begin
        if (slower_periods[i] == run_period) continue;
        set_core_period(slower_periods[i]);
        back_to_back_accesses();
      end
      set_core_period(run_period);
    end
    write_register(6'h01, 32'h1f);
    write_register(6'h02, 32'h31);
    check_registers();
    ring_reset_after_read_cases();

    // a response waits for forwarded frames
    for (int gap = 0; gap < forward_trials; gap++) begin
      ring_received.delete();
      ring_received_cycle.delete();
      ring_settle();
      ring_send(frame(0, 0, STATUS_REQUEST, 6'h01, 0), sent);
      for (int i = 0; i < forwarded_frames; i++) begin
        @(negedge clk_ring);
        #0.01;
        ring_in_valid = 1;
        ring_in_data = frame(7'd2, 0, STATUS_REQUEST, 6'(i), ring_random.word());
        last_sent = ring_cycle;
      end
      @(negedge clk_ring);
      #0.01;
      ring_in_valid = 0;
      repeat (4) @(negedge clk_ring);
      #0.02;
      begin
        int responses;
        responses = 0;
        foreach (ring_received[i]) begin
          if (ring_received[i][47:41] == 0) begin
            responses++;
            if (ring_received_cycle[i] != last_sent + 2)
              fail($sformatf("response in ring cycle %0d, last forwarded frame out in %0d", ring_received_cycle[i], last_sent + 1));
            if (ring_received[i] != frame(0, 0, STATUS_OK, 6'h01, model.ctrl))
              fail($sformatf("response %h after forwarded frames", ring_received[i]));
          end else if (ring_received[i][47:41] != 1) begin
            fail($sformatf("forwarded frame %h", ring_received[i]));
          end
        end
        if (responses != 1) fail($sformatf("%0d responses after forwarded frames", responses));
        if (ring_received.size() != 25) fail($sformatf("%0d frames out for 24 forwarded and one response", ring_received.size()));
      end
    end

    // register access with traffic
    workload_on = 1;
    for (int i = 0; i < traffic_reads; i++) begin
      ring_access(0, 6'h01, 0, status, value, latency);
      expect_true(status == STATUS_OK && value == model.ctrl, "CTRL read in traffic");
      ring_access(0, 6'h02, 0, status, value, latency);
      expect_true(status == STATUS_OK && value == model.tune, "TUNE read in traffic");
    end
    workload_on = 0;
    check_registers();
  endtask

  task automatic run_random();
    for (int phase = 0; phase < random_phases; phase++) begin
      bit [31:0] ctrl;
      bit [31:0] tune;
      ctrl = 32'h1f & ~(32'h1 << pick.range(0, 7));
      if (phase != 0 && pick.range(0, 3) == 0) ctrl = 32'(pick.range(0, 31));
      tune = {26'h0, 2'(pick.range(0, 3)), 4'h0};
      tune[2:0] = 3'(pick.range(0, 4));
      write_register(6'h01, ctrl);
      write_register(6'h02, tune);
      redirect_percent = pick.range(0, 8);
      ignored_percent = pick.range(0, 10);
      latency_min = pick.range(1, 10);
      latency_max = latency_min + pick.range(0, 30);
      workload_on = 1;
      core_wait(1500);
      workload_on = 0;
      check_registers();
      if (phase == 4) begin
        core_reset(pick.range(1, 8));
        wait_sweep();
      end
    end
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    graph_random = new(seed, SOURCE_GRAPH);
    workload_random = new(seed, SOURCE_WORKLOAD);
    pick = new(seed, SOURCE_PICKS);
    credit_random = new(seed, SOURCE_CREDITS);
    idle_random = new(seed, SOURCE_IDLE);
    ring_random = new(seed, SOURCE_RING);
    model = new();
    if (test_name == "credits") far_percent = 0;
    if (test_name == "random") far_percent = graph_random.range(0, 30);
    build_graph();
    next_tag[0] = 0;
    next_tag[1] = 0;
    wrong_path[0] = 0;
    wrong_path[1] = 0;

    // both resets from time zero; the core's released mid-cycle
    repeat (3) @(negedge clk_ring);
    ring_reset_pin(0);
    @(posedge clk_core);
    checking = 1;
    core_wait(10);
    core_reset_request = 0;
    wait_sweep();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "training": run_training();
      "working_sets": run_working_sets();
      "recursion": run_recursion();
      "redirect": run_redirect();
      "credits": run_credits();
      "resets": run_resets();
      "ring": run_ring();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check_registers();
    $display("%s: %0d core cycles, %0d ring accesses sent again after busy, candidate queue peak %0d",
             test_name, cycle, busy_retries, peak_candidates);
    for (int i = 0; i < COUNTERS; i++) $display("counter %h: %0d", 6'h10 + i, counter(i));
    $display("event digest 0x%016h over %0d events", event_digest, digest_events);
    $display("credit digest 0x%016h over %0d lines", credit_digest, credit_lines);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
