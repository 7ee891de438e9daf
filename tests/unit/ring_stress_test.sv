module ring_stress_test;
  timeunit 1ps;
  timeprecision 1ps;

  import cgp_pkg::*;

  localparam logic [31:0] STATUS_VALUE = 32'h0305_2081;
  localparam int RESPONSE_LIMIT = 500;
  localparam int BUSY_LIMIT = 20;

  // clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  int   ring_half = 5000;
  int   core_half = 5000;
  int   core_stop = 0;
  bit   core_stopped = 1'b0;

  always begin
    #(ring_half) clk_ring = !clk_ring;
  end

  // A stop request of 1 holds clk_core at its level after the current half cycle, and 2 holds it
  // low. Released, the clock goes on a half cycle later.
  always begin
    if (core_stop == 1 || (core_stop == 2 && !clk_core)) begin
      core_stopped = 1'b1;
      wait (core_stop == 0);
      core_stopped = 1'b0;
    end
    #(core_half) clk_core = !clk_core;
  end

  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        reset_core;
  logic        reset_ring;
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        closed;
  logic        close_request;
  logic        close_acknowledge;
  logic        enable;
  logic [1:0]  thread_enable;
  logic        training_enable;
  logic        walk_enable;
  logic [2:0]  threshold;
  logic [1:0]  depth;

  cgp_reset_sync u_core_reset (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .test_mode(1'b0),
    .reset(reset_core)
  );

  cgp_reset_sync u_ring_reset (
    .clk(clk_ring),
    .reset_n(rst_ring_n),
    .test_mode(1'b0),
    .reset(reset_ring)
  );

  cgp_ring_node u_node (
    .clk(clk_ring),
    .reset(reset_ring),
    .scan_en(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_status(response_status),
    .response_data(response_data),
    .close_request(close_request),
    .close_acknowledge(close_acknowledge),
    .core_closed(closed)
  );

  // CALLS counts in every cycle, the other counters stay at 0
  cgp_registers u_registers (
    .clk(clk_core),
    .reset(reset_core),
    .scan_en(1'b0),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_status(response_status),
    .response_data(response_data),
    .close_request(close_request),
    .close_acknowledge(close_acknowledge),
    .closed(closed),
    .enable(enable),
    .thread_enable(thread_enable),
    .training_enable(training_enable),
    .walk_enable(walk_enable),
    .threshold(threshold),
    .depth(depth),
    .sweep_busy(1'b1),
    .credits(4'd8),
    .stack_count({6'd5, 6'd32}),
    .checkpoint_entries(4'd3),
    .count_event(1'b0),
    .count_call(1'b1),
    .count_return(1'b0),
    .count_redirect(1'b0),
    .count_stack_overflow(1'b0),
    .count_stack_underflow(1'b0),
    .count_return_mismatch(1'b0),
    .count_redirect_miss(1'b0),
    .count_lookup_hit(1'b0),
    .count_training_drop(1'b0),
    .count_training_write(1'b0),
    .count_walk_hop(2'd0),
    .count_candidate_drop(3'd0),
    .count_filter_drop(2'd0),
    .count_output_drop(2'd0),
    .count_request(2'd0),
    .count_credit_excess(2'd0)
  );

  // results
  int seed = 0;
  int checks = 0;
  int failed = 0;
  int shown = 0;
  int show = 40;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failed++;
      if (shown < show && seed != 0) $display("seed %0d at %0d ns: %s", seed, $time / 1000, what);
      if (shown < show && seed == 0) $display("%s", what);
      shown++;
    end
  endfunction

  // random draws
  longint unsigned random_state;

  function automatic int unsigned draw(int unsigned n);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (n == 0) ? 0 : 32'(random_state % 64'(n));
  endfunction

  function automatic void reseed(int value);
    random_state = (64'(value) + 64'd1) * 64'h9e37_79b9_7f4a_7c15;
    repeat (4) void'(draw(2));
  endfunction

  function automatic int ring_period();
    return 2 * ring_half;
  endfunction

  function automatic int core_period();
    return 2 * core_half;
  endfunction

  // clk_core periods from 1.0 to 60 ns, around clk_ring's and several times slower
  function automatic int draw_core_period();
    int base;
    base = ring_period();
    case (draw(11))
      0: return 1000;
      1: return 1000 + 2 * draw(1001);
      2: return 3000 + 2 * draw(3501);
      3: return base;
      4: return base - 2 * (1 + draw(150));
      5: return base + 2 * (1 + draw(150));
      6: return base - 2 * (150 + draw(1000));
      7: return (2 + draw(4)) * base;
      8: return (2 + draw(4)) * base + 2 * draw(301) - 300;
      9: return 60000;
      default: return 10000 + 2 * draw(25001);
    endcase
  endfunction

  function automatic longint maximum(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [47:0] frame(int hop, bit write, bit [1:0] status, bit [5:0] address, bit [31:0] data);
    return {7'(hop), write, status, address, data};
  endfunction

  // clock and handshake monitors
  longint core_edges = 0;
  longint ring_edge_time = 0;
  bit     reset_at_edge = 1'b1;
  longint request_rise_time = -1;
  longint take_edge = -1;
  longint abort_edge = -1;
  longint closed_fall_time = -1;
  longint core_release_time = -1;
  longint clock_quiet_from = 0;
  longint rise_release_time = -1;
  longint rise_clock_quiet_from = 0;
  bit     rise_core_running = 1'b0;
  bit     abort_next = 1'b0;

  always @(posedge clk_core) core_edges++;

  always @(posedge clk_ring) begin
    ring_edge_time = $time;
    reset_at_edge = reset_ring;
    // a ring reset asserted after the negedge takes this edge, and the abort does not happen
    if (abort_next && !reset_ring) abort_edge = $time;
    abort_next = 1'b0;
  end

  always @(posedge request) begin
    request_rise_time = $time;
    rise_release_time = core_release_time;
    rise_clock_quiet_from = clock_quiet_from;
    rise_core_running = core_stop == 0;
  end

  // the node's take and abort depend on clk_ring flops only, so they are sampled at the negedge
  always @(negedge clk_ring) begin
    if (u_node.take) take_edge = $time + ring_half;
    abort_next = u_node.abort;
  end

  always @(negedge closed) closed_fall_time = $time;

  always @(negedge reset_core) core_release_time = $time;

  // reference of CTRL and TUNE
  localparam int CHOICES = 8;

  logic [31:0] reset_value [2] = '{32'h1f, 32'h32};
  logic [31:0] possible [2][CHOICES];
  int          possible_count [2];
  logic [31:0] flight [CHOICES];
  int          flight_count;

  function automatic int register_index(bit [5:0] address);
    if (address == 6'h01) return 0;
    if (address == 6'h02) return 1;
    return -1;
  endfunction

  function automatic logic [31:0] stored(int index, logic [31:0] data);
    return (index == 0) ? (data & 32'h1f) : (data & 32'h37);
  endfunction

  function automatic void settle_register(int index, logic [31:0] value);
    possible[index][0] = value;
    possible_count[index] = 1;
  endfunction

  // a count of -1 allows any value until the next read settles it
  function automatic void add_possible(int index, logic [31:0] value);
    if (possible_count[index] < 0) return;
    for (int i = 0; i < possible_count[index]; i++) begin
      if (possible[index][i] == value) return;
    end
    if (possible_count[index] == CHOICES) begin
      possible_count[index] = -1;
      return;
    end
    possible[index][possible_count[index]] = value;
    possible_count[index] = possible_count[index] + 1;
  endfunction

  function automatic void add_flight(logic [31:0] value);
    if (flight_count < 0) return;
    for (int i = 0; i < flight_count; i++) begin
      if (flight[i] == value) return;
    end
    if (flight_count == CHOICES) begin
      flight_count = -1;
      return;
    end
    flight[flight_count] = value;
    flight_count = flight_count + 1;
  endfunction

  function automatic void merge_flight(int index);
    if (possible_count[index] < 0) begin
      flight_count = -1;
      return;
    end
    for (int i = 0; i < possible_count[index]; i++) add_flight(possible[index][i]);
  endfunction

  function automatic bit in_flight(logic [31:0] value);
    if (flight_count < 0) return 1'b1;
    for (int i = 0; i < flight_count; i++) begin
      if (flight[i] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string choices_text();
    string text;
    if (flight_count < 0) return "any";
    text = "";
    for (int i = 0; i < flight_count; i++) text = {text, $sformatf(" %h", flight[i])};
    return text;
  endfunction

  // CALLS counts from 0 after each core reset
  longint counter_mark = 0;
  longint counter_floor = 0;

  // outstanding request
  bit          outstanding = 1'b0;
  logic [47:0] sent_frame;
  longint      sent_time;
  longint      sent_edge;
  int          waited;
  int          busy_answers;
  bit          core_reset_in_flight;
  bit          classified;
  bit          started_at_once;
  bit          held;
  bit          first_after_ring_reset;
  longint      previous_take;
  longint      sent_counter_mark;
  longint      sent_counter_floor;

  // Every core access must carry the fields of the last request sent, once, or of a request that
  // a ring reset or an abort dropped since the last OK answer, which the core may still perform.
  // An access signalled in a cycle of the core reset changes nothing and is not counted.
  bit          watching = 1'b0;
  logic [47:0] last_frame;
  int          last_performed;
  logic [47:0] dropped [$];
  int          performed = 0;

  function automatic bit same_fields(logic [47:0] request_frame);
    return request_write == request_frame[40] && request_address == request_frame[37:32] && request_data == request_frame[31:0];
  endfunction

  always @(posedge clk_core) begin
    if (watching && u_registers.access && !reset_core) begin
      int found;
      performed++;
      found = -1;
      for (int i = 0; i < dropped.size(); i++) begin
        if (found < 0 && same_fields(dropped[i])) found = i;
      end
      if (last_performed == 0 && same_fields(last_frame)) begin
        last_performed++;
      end else if (found >= 0) begin
        dropped.delete(found);
      end else begin
        check(1'b0, $sformatf("core access %s of %h (data %h) for no request, last request %h performed %0d times",
                              request_write ? "write" : "read", request_address, request_data, last_frame, last_performed));
      end
    end
  end

  // disturbances: samples for the latency figures start once every reset, stop and period
  // change is over and its extent has passed
  int     disturb_active = 0;
  int     event_count = 0;
  longint quiet_from = 0;

  function automatic longint extent(int period);
    return 10 * longint'(period) + 10 * longint'(ring_period());
  endfunction

  function automatic void disturb(int period);
    event_count++;
    quiet_from = maximum(quiet_from, $time + extent(period));
  endfunction

  function automatic bit quiet(longint from);
    return disturb_active == 0 && quiet_from <= from;
  endfunction

  // the start after an abort is measured across resets, so only clk_core stops and period
  // changes keep its samples out
  function automatic void clock_change(int period);
    clock_quiet_from = maximum(clock_quiet_from, $time + extent(period));
  endfunction

  // core reset in the reference
  function automatic void model_core_reset();
    for (int index = 0; index < 2; index++) settle_register(index, reset_value[index]);
    counter_mark = core_edges;
    counter_floor = 0;
    if (outstanding) begin
      int index;
      index = register_index(sent_frame[37:32]);
      core_reset_in_flight = 1'b1;
      if (index >= 0 && sent_frame[40]) add_possible(index, stored(index, sent_frame[31:0]));
      if (index >= 0 && !sent_frame[40]) merge_flight(index);
    end
  endfunction

  // resets and clock stops
  bit     reset_pending = 1'b0;
  bit     stop_pending = 1'b0;
  bit     core_reset_ended = 1'b0;
  longint ring_fall_time = -1;
  longint ring_rise_time = -1;
  bit     ring_reset_clean = 1'b0;
  int     ring_reset_events = 0;
  int     ring_resets = 0;
  int     core_resets = 0;
  int     both_resets = 0;
  int     stops = 0;

  task automatic apply_reset(int kind, longint ring_length, longint core_length);
    if (kind == 1) ring_reset_clean = quiet($time);
    disturb_active++;
    if (kind == 1) ring_resets++;
    if (kind == 2) core_resets++;
    if (kind == 3) both_resets++;
    if (kind != 2) begin
      rst_ring_n = 1'b0;
      ring_fall_time = $time;
    end
    if (kind != 1) begin
      rst_core_n = 1'b0;
      model_core_reset();
    end
    disturb(core_period());
    if (kind == 1) ring_reset_events = event_count;
    fork
      if (kind != 2) begin
        #(ring_length);
        rst_ring_n = 1'b1;
        ring_rise_time = $time;
      end
      if (kind != 1) begin
        #(core_length);
        rst_core_n = 1'b1;
        core_reset_ended = 1'b1;
      end
    join
    disturb(core_period());
    disturb_active--;
  endtask

  task automatic schedule_reset(longint delay, int kind, longint ring_length, longint core_length);
    reset_pending = 1'b1;
    fork
      begin
        #(delay);
        apply_reset(kind, ring_length, core_length);
        reset_pending = 1'b0;
      end
    join_none
  endtask

  task automatic schedule_stop(longint delay, longint length);
    stop_pending = 1'b1;
    fork
      begin
        #(delay);
        disturb_active++;
        disturb(core_period());
        clock_change(core_period());
        stops++;
        core_stop = 1;
        #(length);
        core_stop = 0;
        disturb(core_period());
        clock_change(core_period());
        disturb_active--;
        stop_pending = 1'b0;
      end
    join_none
  endtask

  // from a fraction of a clk_ring cycle to 1.5 us
  function automatic longint draw_length();
    case (draw(4))
      0: return 100 + draw(ring_period());
      1: return ring_period() + draw(4 * ring_period());
      2: return 5 * ring_period() + draw(25 * ring_period());
      default: return 100 + draw(1_500_000);
    endcase
  endfunction

  function automatic longint draw_stop_length();
    case (draw(3))
      0: return 100 + draw(2 * core_period());
      1: return core_period() + draw(10 * core_period());
      default: return 1000 + draw(2_000_000);
    endcase
  endfunction

  function automatic longint access_span();
    return 3 * longint'(core_period()) + 6 * longint'(ring_period());
  endfunction

  task automatic maybe_reset(longint delay);
    int kind;
    longint ring_length;
    longint core_length;
    if (reset_pending) return;
    kind = 1 + draw(3);
    ring_length = draw_length();
    core_length = draw_length();
    schedule_reset(delay, kind, ring_length, core_length);
    // a stop across the reset
    if (!stop_pending && draw(4) == 0) begin
      longint lead_time;
      lead_time = draw(2 * ring_period());
      schedule_stop((delay > lead_time) ? delay - lead_time : 0, lead_time + maximum(ring_length, core_length) + draw(4 * core_period()));
    end
  endtask

  // latency figures
  localparam int FIGURES = 7;
  localparam int BANDS = 3;

  string  figure_name [FIGURES] = '{"access started at once", "held request", "start after a ring reset",
                                    "response after a ring reset", "core reset seen", "core release seen",
                                    "start after an abort"};
  string  figure_bound [FIGURES] = '{"3 clk_core + 4 clk_ring", "3 clk_core + 4 clk_ring",
                                     "max(4 clk_core + 12 clk_ring, 6 clk_core + 11 clk_ring)",
                                     "max(7 clk_core + 14 clk_ring, 9 clk_core + 13 clk_ring)",
                                     "1 clk_core + 3 clk_ring", "3 clk_core + 3 clk_ring",
                                     "6 clk_core + 9 clk_ring"};
  string  band_name [BANDS] = '{"under 5 ns", "from 5 to 20 ns", "over 20 ns"};
  int     samples [FIGURES][BANDS];
  longint least_slack [FIGURES][BANDS];
  int     least_slack_period [FIGURES][BANDS];
  real    worst_ratio [FIGURES];

  function automatic longint bound(int figure, longint tc, longint tr);
    case (figure)
      0, 1: return 3 * tc + 4 * tr;
      2: return maximum(4 * tc + 12 * tr, 6 * tc + 11 * tr);
      3: return maximum(7 * tc + 14 * tr, 9 * tc + 13 * tr);
      4: return tc + 3 * tr;
      5: return 3 * tc + 3 * tr;
      default: return 6 * tc + 9 * tr;
    endcase
  endfunction

  function automatic void sample(int figure, longint measured);
    longint tc;
    longint tr;
    longint limit;
    int band;
    real ratio;
    tc = core_period();
    tr = ring_period();
    limit = bound(figure, tc, tr);
    band = (tc < 5000) ? 0 : (tc <= 20000) ? 1 : 2;
    check(measured <= limit, $sformatf("%s: %0d ps, bound %0d ps at clk_core %0d ps, clk_ring %0d ps",
                                       figure_name[figure], measured, limit, tc, tr));
    check(measured > 0, $sformatf("%s: %0d ps", figure_name[figure], measured));
    ratio = real'(measured) / real'(limit);
    if (ratio > worst_ratio[figure]) worst_ratio[figure] = ratio;
    if (samples[figure][band] == 0 || limit - measured < least_slack[figure][band]) begin
      least_slack[figure][band] = limit - measured;
      least_slack_period[figure][band] = tc;
    end
    samples[figure][band]++;
  endfunction

  // counts
  int requests = 0;
  int writes = 0;
  int answered_ok = 0;
  int answered_error = 0;
  int answered_busy = 0;
  int lost = 0;
  int junk = 0;
  int timeouts = 0;

  // controller
  int          target = 0;
  bit          calm = 1'b0;
  int          gap = 0;
  bit          in_reset = 1'b0;
  bit          after_ring_reset = 1'b0;
  bit          resend = 1'b0;
  logic [47:0] script [$];

  function automatic logic [1:0] expected_status(bit write, bit [5:0] address);
    if (address == 6'h00) return write ? STATUS_ERROR : STATUS_OK;
    if (address == 6'h01 || address == 6'h02) return STATUS_OK;
    if (address == 6'h03 || (address >= 6'h10 && address <= 6'h20)) return write ? STATUS_ERROR : STATUS_OK;
    return STATUS_ERROR;
  endfunction

  function automatic logic [47:0] draw_access();
    bit [5:0] address;
    bit write;
    bit [31:0] data;
    data = {16'(draw(65536)), 16'(draw(65536))};
    case (draw(16))
      0, 1, 2, 3: address = 6'h01;
      4, 5, 6, 7: address = 6'h02;
      8, 9: address = 6'h03;
      10, 11: address = 6'h11;
      12: address = 6'h10 + 6'(draw(17));
      13, 14: address = draw(2) ? 6'(4 + draw(12)) : 6'(6'h21 + draw(31));
      default: address = 6'h00;
    endcase
    if (address == 6'h01 || address == 6'h02) write = draw(2);
    else write = draw(5) == 0;
    if (!write) data = '0;
    return frame(0, write, STATUS_REQUEST, address, data);
  endfunction

  function automatic int draw_gap();
    case (draw(8))
      0, 1, 2: return 0;
      3, 4, 5: return 1 + draw(5);
      default: return draw(30);
    endcase
  endfunction

  task automatic send_access();
    int index;
    if (!resend) begin
      sent_frame = (script.size() != 0) ? script.pop_front() : draw_access();
      busy_answers = 0;
      last_frame = sent_frame;
      last_performed = 0;
    end
    resend = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = sent_frame;
    outstanding = 1'b1;
    sent_time = $time;
    sent_edge = $time + ring_half;
    waited = 0;
    core_reset_in_flight = 1'b0;
    classified = 1'b0;
    started_at_once = 1'b0;
    held = 1'b0;
    first_after_ring_reset = after_ring_reset;
    after_ring_reset = 1'b0;
    previous_take = take_edge;
    sent_counter_mark = counter_mark;
    sent_counter_floor = counter_floor;
    index = register_index(sent_frame[37:32]);
    if (index >= 0 && !sent_frame[40]) begin
      flight_count = 0;
      merge_flight(index);
    end
    requests++;
    if (sent_frame[40]) writes++;
    if (calm) return;
    if (draw(4) == 0) maybe_reset(draw(access_span()));
    if (!stop_pending && draw(10) == 0) schedule_stop(draw(access_span()), draw_stop_length());
  endtask

  function automatic void lose();
    int index;
    index = register_index(sent_frame[37:32]);
    if (index >= 0 && sent_frame[40]) add_possible(index, stored(index, sent_frame[31:0]));
    outstanding = 1'b0;
    lost++;
    dropped.push_back(sent_frame);
  endfunction

  // every response is checked against the outstanding request and the reference
  task automatic take_response(logic [47:0] response);
    bit        write;
    bit [5:0]  address;
    bit [31:0] data;
    bit [1:0]  status;
    bit [1:0]  expected;
    bit [31:0] value;
    int        index;
    string     what;
    write = sent_frame[40];
    address = sent_frame[37:32];
    data = sent_frame[31:0];
    status = response[39:38];
    value = response[31:0];
    expected = expected_status(write, address);
    index = register_index(address);
    what = $sformatf("%s of %h (data %h): response %h", write ? "write" : "read", address, data, response);
    outstanding = 1'b0;

    check(response[47:41] == 0 && response[40] == write && response[37:32] == address, {what, ", not the request's fields"});
    check(status != STATUS_REQUEST, {what, ", status request"});
    if (address == 6'h00) check(ring_edge_time == sent_edge, {what, ", not in the next cycle"});

    case (status)
      STATUS_BUSY: begin
        answered_busy++;
        check(address != 6'h00, {what, ", busy for the identification register"});
        check(value == (write ? data : 32'h0), {what, ", busy data"});
        busy_answers++;
        check(busy_answers < BUSY_LIMIT, {what, ", busy again and again"});
        resend = busy_answers < BUSY_LIMIT;
        return;
      end
      STATUS_ERROR: begin
        answered_error++;
        check(value == (write ? data : 32'h0), {what, ", error data"});
        if (expected == STATUS_OK) begin
          check(address != 6'h00 && (closed || closed_fall_time >= sent_edge - 3 * ring_period()),
                {what, ", error while the core is out of reset"});
          if (index >= 0 && write) add_possible(index, stored(index, data));
        end
      end
      STATUS_OK: begin
        answered_ok++;
        check(expected == STATUS_OK, {what, ", expected an error"});
        if (write) begin
          check(value == data, {what, ", not the request's data"});
          if (index >= 0 && !core_reset_in_flight) settle_register(index, stored(index, data));
        end else if (index >= 0) begin
          check(in_flight(value), {what, $sformatf(", expected one of%s", choices_text())});
          if (!core_reset_in_flight) settle_register(index, value);
        end else if (address == 6'h00) begin
          check(value == BLOCK_ID, {what, ", not the block's identification"});
        end else if (address == 6'h03) begin
          check(value == STATUS_VALUE, {what, ", not the status"});
        end else if (address == 6'h11) begin
          check(longint'(value) <= core_edges - sent_counter_mark, {what, $sformatf(", more calls than %0d cycles", core_edges - sent_counter_mark)});
          check(core_reset_in_flight || longint'(value) >= sent_counter_floor, {what, $sformatf(", fewer calls than %0d", sent_counter_floor)});
          if (!core_reset_in_flight) counter_floor = value;
        end else begin
          check(value == 32'h0, {what, ", a counter that never counts"});
        end
      end
      default: ;
    endcase

    // The core may still perform an aborted request, answered later than the next cycle, and
    // an OK answer from the core ends every request dropped before.
    if (status == STATUS_ERROR && ring_edge_time != sent_edge) dropped.push_back(sent_frame);
    if (status == STATUS_OK && address != 6'h00) dropped.delete();

    // latency figures
    if (address == 6'h00 || core_reset_in_flight || status != expected) return;
    if (started_at_once && quiet(sent_edge)) sample(0, ring_edge_time - sent_edge);
    if (held && !first_after_ring_reset && previous_take > abort_edge && previous_take > ring_fall_time && quiet(previous_take))
      sample(1, request_rise_time - previous_take);
    if (first_after_ring_reset && held && ring_reset_clean && event_count == ring_reset_events + 1 && disturb_active == 0
        && ring_rise_time < sent_edge) begin
      sample(2, request_rise_time - ring_rise_time);
      sample(3, ring_edge_time - sent_edge);
    end

    // from the abort, or from the core's first clk_core cycle out of reset if that comes later
    if (held && abort_edge > previous_take && abort_edge > ring_fall_time && abort_edge < sent_edge && rise_core_running
        && rise_clock_quiet_from <= maximum(abort_edge, rise_release_time))
      sample(6, request_rise_time - maximum(abort_edge, rise_release_time));
  endtask

  // one clk_ring cycle of the controller, at the negedge
  task automatic controller_cycle();
    bit          frame_valid;
    logic [47:0] frame_out;
    @(negedge clk_ring);
    frame_valid = ring_out_valid;
    frame_out = ring_out_data;
    ring_in_valid = 1'b0;

    // a ring reset drops the outstanding request, and its response can only leave before the
    // reset has reached the frame stage
    if (outstanding && ring_fall_time >= sent_time && ring_fall_time < ring_edge_time) lose();
    if (frame_valid) begin
      if (!outstanding || reset_at_edge) check(1'b0, $sformatf("response %h for no request", frame_out));
      else take_response(frame_out);
      if (!outstanding && !resend) begin
        gap = 1 + draw_gap();
        if (!calm && draw(10) == 0) maybe_reset(draw(3 * ring_period()));
        if (!calm && draw(4) == 0) begin
          int previous;
          previous = core_period();
          core_half = draw_core_period() / 2;
          disturb(maximum(previous, core_period()));
          clock_change(maximum(previous, core_period()));
        end
      end else if (resend) begin
        gap = 1 + draw(3);
      end
    end
    if (outstanding && ring_fall_time >= sent_time) lose();

    // the controller leaves its reset with the node
    if (reset_ring) begin
      in_reset = 1'b1;
      resend = 1'b0;
      if (draw(8) == 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = frame(0, draw(2), STATUS_REQUEST, 6'(draw(64)), {16'(draw(65536)), 16'(draw(65536))});
        junk++;
      end
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      gap = draw(2) ? 0 : 1 + draw(12);
      after_ring_reset = gap == 0;
    end
    if (core_reset_ended) begin
      core_reset_ended = 1'b0;
      if (!outstanding && !resend) gap = draw(2) ? 0 : 1 + draw(12);
    end

    if (outstanding) begin
      if (!classified) begin
        classified = 1'b1;
        started_at_once = request_rise_time == sent_edge;
        held = u_node.queued;
      end
      if (!core_stopped) waited++;
      if (waited > RESPONSE_LIMIT) begin
        check(1'b0, $sformatf("request %h: no response in %0d clk_ring cycles", sent_frame, RESPONSE_LIMIT));
        timeouts++;
        outstanding = 1'b0;
        possible_count[0] = -1;
        possible_count[1] = -1;
        if (!reset_pending) schedule_reset(0, 3, 50 * ring_period(), 50 * ring_period() + 20 * core_period());
      end
      return;
    end
    if (gap > 0) begin
      gap--;
      return;
    end
    if (resend || requests < target || script.size() != 0) send_access();
  endtask

  task automatic wait_cycles(int cycles, string what);
    repeat (cycles) begin
      @(negedge clk_ring);
      check(!ring_out_valid, $sformatf("%s: frame %h", what, ring_out_data));
    end
  endtask

  function automatic int settle_cycles();
    return 30 + 30 * core_period() / ring_period();
  endfunction

  // both resets, then a random phase between the clocks
  task automatic start_seed();
    reseed(seed);
    rst_ring_n = 1'b0;
    rst_core_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_half = 4900 + draw(201);
    core_half = draw_core_period() / 2;
    core_stop = 2;
    wait (core_stopped);
    @(posedge clk_ring);
    #(draw(60000));
    core_stop = 0;
    repeat (4) @(posedge clk_core);
    repeat (4) @(posedge clk_ring);
    #(draw(ring_period()));
    rst_ring_n = 1'b1;
    #(draw(core_period()));
    rst_core_n = 1'b1;
    for (int index = 0; index < 2; index++) settle_register(index, reset_value[index]);
    counter_mark = core_edges;
    counter_floor = 0;
    outstanding = 1'b0;
    resend = 1'b0;
    in_reset = 1'b0;
    core_reset_ended = 1'b0;
    wait_cycles(settle_cycles(), "after the first reset");
  endtask

  task automatic stress(int accesses);
    watching = 1'b1;
    dropped.delete();
    last_frame = '0;
    last_performed = 1;
    target = requests + accesses;
    calm = 1'b0;
    gap = 0;
    while (requests < target || outstanding || resend) controller_cycle();

    // the reference after the last access
    calm = 1'b1;
    while (reset_pending || stop_pending || outstanding) controller_cycle();
    repeat (settle_cycles()) controller_cycle();
    script.push_back(frame(0, 0, STATUS_REQUEST, 6'h01, 32'h0));
    script.push_back(frame(0, 0, STATUS_REQUEST, 6'h02, 32'h0));
    while (script.size() != 0 || outstanding || resend) controller_cycle();
    check(possible_count[0] == 1 && possible_count[1] == 1, "CTRL and TUNE not settled by the last reads");
    wait_cycles(4, "after the last access");
    watching = 1'b0;
  endtask

  // a STATUS read in the first clk_ring cycle after a ring reset
  task automatic ring_reset_trial();
    int     period;
    longint release_time;
    longint request_edge;
    int     limit;
    period = draw_core_period();
    core_half = period / 2;
    wait_cycles(settle_cycles(), "before a ring reset trial");
    #(draw(ring_period()));
    rst_ring_n = 1'b0;
    #(draw(2) ? 100 + draw(ring_period()) : 100 + draw(4 * period + 4 * ring_period()));
    rst_ring_n = 1'b1;
    release_time = $time;
    do @(negedge clk_ring); while (reset_ring);
    ring_in_valid = 1'b1;
    ring_in_data = frame(0, 0, STATUS_REQUEST, 6'h03, 32'h0);
    request_edge = $time + ring_half;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    limit = 0;
    while (!ring_out_valid && limit < RESPONSE_LIMIT) begin
      @(negedge clk_ring);
      limit++;
    end
    check(ring_out_valid && ring_out_data == frame(0, 0, STATUS_OK, 6'h03, STATUS_VALUE), $sformatf("first access after a ring reset: %h", ring_out_data));
    check(request_rise_time > request_edge, "first access after a ring reset not held");
    sample(2, request_rise_time - release_time);
    sample(3, ring_edge_time - request_edge);
  endtask

  // A probe arriving in the node in every clk_ring cycle would start an access and keep the node
  // busy, so each trial is run again with the same phases and the probe one cycle later, until
  // the probe is answered with an error.
  task automatic core_reset_trial();
    int     period;
    int     lead;
    longint offset;
    longint delay;
    longint fall;
    bit     answered;
    period = draw_core_period();
    core_half = period / 2;
    offset = draw(period);
    delay = draw(ring_period());
    lead = (3 * period / 2) / ring_period() + 2;
    answered = 1'b0;
    for (int k = 1; k <= 16 && !answered; k++) begin
      longint edge_time;
      wait_cycles(settle_cycles(), "before a core reset trial");
      core_stop = 2;
      wait (core_stopped);
      @(posedge clk_ring);
      edge_time = $time;
      fall = edge_time + lead * ring_period() + delay;
      fork
        begin
          #(offset);
          core_stop = 0;
        end
        begin
          #(lead * ring_period() + delay);
          rst_core_n = 1'b0;
        end
      join_none
      wait_cycles(lead + k, "before the probe");
      ring_in_valid = 1'b1;
      ring_in_data = frame(0, 0, STATUS_REQUEST, 6'h01, 32'h0);
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      if (ring_out_valid) begin
        answered = 1'b1;
        check(ring_out_data == frame(0, 0, STATUS_ERROR, 6'h01, 32'h0), $sformatf("probe during a core reset: %h", ring_out_data));
        sample(4, ring_edge_time - fall);
      end else begin
        int limit;
        limit = 0;
        while (!ring_out_valid && limit < RESPONSE_LIMIT) begin
          @(negedge clk_ring);
          limit++;
        end
        check(ring_out_valid && ring_out_data == frame(0, 0, STATUS_ERROR, 6'h01, 32'h0),
              $sformatf("probe started before the core reset was seen: %h", ring_out_data));
      end
      #(draw(ring_period()));
      rst_core_n = 1'b1;
    end
    check(answered, "no probe answered during a core reset");
  endtask

  // probes in every clk_ring cycle are answered with an error until the node sees the core
  // leave its reset
  task automatic core_release_trial();
    int     period;
    longint release_time;
    longint probe_edge;
    int     limit;
    period = draw_core_period();
    core_half = period / 2;
    wait_cycles(settle_cycles(), "before a core release trial");
    #(draw(ring_period()));
    rst_core_n = 1'b0;
    wait_cycles(4 + 4 * period / ring_period(), "in a core reset");
    release_time = $time + draw(ring_period() + period);
    fork
      begin
        #(release_time - $time);
        rst_core_n = 1'b1;
      end
    join_none
    probe_edge = -1;
    limit = 0;
    forever begin
      @(negedge clk_ring);
      if (probe_edge >= 0 && !ring_out_valid) break;
      if (probe_edge >= 0) check(ring_out_data == frame(0, 0, STATUS_ERROR, 6'h01, 32'h0), $sformatf("probe in a core reset: %h", ring_out_data));
      limit++;
      if (limit > RESPONSE_LIMIT) break;
      ring_in_valid = 1'b1;
      ring_in_data = frame(0, 0, STATUS_REQUEST, 6'h01, 32'h0);
      probe_edge = $time + ring_half;
    end
    ring_in_valid = 1'b0;
    check(limit <= RESPONSE_LIMIT, "the node never saw the core leave its reset");
    check(core_release_time > release_time && core_release_time < probe_edge, "core reset released out of order");
    sample(5, probe_edge - core_release_time);
    limit = 0;
    while (!ring_out_valid && limit < RESPONSE_LIMIT) begin
      @(negedge clk_ring);
      limit++;
    end
    check(ring_out_valid && ring_out_data == frame(0, 0, STATUS_OK, 6'h01, 32'h1f), $sformatf("first access after a core reset: %h", ring_out_data));
  endtask

  // waits at most RESPONSE_LIMIT clk_ring cycles and leaves at the negedge that shows the frame
  task automatic await_frame();
    int limit;
    limit = 0;
    while (!ring_out_valid && limit < RESPONSE_LIMIT) begin
      @(negedge clk_ring);
      limit++;
    end
  endtask

  // from the negedge that shows the error answer of an aborted read, a probe in every clk_ring
  // cycle until one is held in the close or started
  task automatic probe_after_abort(string what);
    logic [47:0] read;
    longint      probe_edge;
    int          limit;
    bit          probe_held;
    read = frame(0, 0, STATUS_REQUEST, 6'h03, 32'h0);
    probe_edge = -1;
    limit = 0;
    forever begin
      if (probe_edge >= 0 && !ring_out_valid) break;
      if (probe_edge >= 0) check(ring_out_data == frame(0, 0, STATUS_ERROR, 6'h03, 32'h0), $sformatf("probe %s: %h", what, ring_out_data));
      limit++;
      if (limit > RESPONSE_LIMIT) break;
      ring_in_valid = 1'b1;
      ring_in_data = read;
      probe_edge = $time + ring_half;
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    check(limit <= RESPONSE_LIMIT, {"no probe taken ", what});
    probe_held = u_node.queued;
    await_frame();
    check(ring_out_valid && ring_out_data == frame(0, 0, STATUS_OK, 6'h03, STATUS_VALUE), $sformatf("first access %s: %h", what, ring_out_data));
    if (probe_held) begin
      longint reference;
      reference = maximum(abort_edge, core_release_time);
      check(abort_edge < probe_edge && request_rise_time > probe_edge, {"held probe out of order ", what});
      sample(6, request_rise_time - reference);
    end
  endtask

  // A STATUS read is aborted by a core reset, either with its request line up or while it is
  // held behind the acknowledge of the read before. The reset lasts at least until the request
  // line rises, so the core stays closed until the abort, and for a held read at least two
  // clk_ring cycles, so the node sees it.
  task automatic abort_trial();
    int          period;
    bit          behind;
    longint      delay;
    longint      length;
    logic [47:0] read;
    period = draw_core_period();
    core_half = period / 2;
    behind = draw(2);
    delay = behind ? draw(2 * period) : draw(ring_half + 2 * period);
    length = (behind ? 2 * ring_period() : ring_half) + draw_length();
    read = frame(0, 0, STATUS_REQUEST, 6'h03, 32'h0);
    wait_cycles(settle_cycles(), "before an abort trial");
    if (behind) begin
      ring_in_valid = 1'b1;
      ring_in_data = read;
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      await_frame();
      check(ring_out_valid && ring_out_data == frame(0, 0, STATUS_OK, 6'h03, STATUS_VALUE), $sformatf("read before an abort: %h", ring_out_data));
    end

    ring_in_valid = 1'b1;
    ring_in_data = read;
    fork
      begin
        #(delay);
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
      end
    join_none
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    await_frame();
    check(ring_out_valid && ring_out_data == frame(0, 0, STATUS_ERROR, 6'h03, 32'h0), $sformatf("aborted read: %h", ring_out_data));
    probe_after_abort(behind ? "after an abort behind a read" : "after an abort");
  endtask

  // A read held in the close after a ring reset meets a core reset of a few clk_core cycles,
  // asserted as the node first samples the close acknowledge high. Out of reset, the core
  // acknowledges the close again, so an abort finds that acknowledge still high. A reset that the
  // node does not see leaves the read to be performed, with no sample.
  task automatic stale_acknowledge_trial();
    int          period;
    logic [47:0] read;
    // the core must leave its reset and acknowledge again within two clk_ring cycles
    period = 1000 + 2 * draw(ring_period() / 3 - 500);
    core_half = period / 2;
    read = frame(0, 0, STATUS_REQUEST, 6'h03, 32'h0);
    wait_cycles(settle_cycles(), "before a stale acknowledge trial");
    #(draw(ring_period()));
    rst_ring_n = 1'b0;
    #(100 + draw(ring_period()));
    rst_ring_n = 1'b1;
    do @(negedge clk_ring); while (reset_ring);
    ring_in_valid = 1'b1;
    ring_in_data = read;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    wait (close_request);
    @(posedge u_node.u_close_acknowledge_sync.stage1);
    #(draw(ring_period()));
    rst_core_n = 1'b0;
    #(100 + draw(period));
    rst_core_n = 1'b1;
    @(negedge clk_ring);
    await_frame();
    if (ring_out_valid && ring_out_data == frame(0, 0, STATUS_ERROR, 6'h03, 32'h0)) probe_after_abort("after a stale acknowledge");
    else check(ring_out_valid && ring_out_data == frame(0, 0, STATUS_OK, 6'h03, STATUS_VALUE), $sformatf("read across a short core reset: %h", ring_out_data));
  endtask

  initial begin
    int seeds;
    int first_seed;
    int accesses;
    int trials;
    seeds = 40;
    first_seed = 1;
    accesses = 2000;
    trials = 6;
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("first_seed=%d", first_seed));
    void'($value$plusargs("accesses=%d", accesses));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("show=%d", show));
    for (int figure = 0; figure < FIGURES; figure++) worst_ratio[figure] = 0.0;

    for (seed = first_seed; seed < first_seed + seeds; seed++) begin
      start_seed();
      stress(accesses);
      for (int trial = 0; trial < trials; trial++) begin
        ring_reset_trial();
        core_reset_trial();
        core_release_trial();
      end
      for (int trial = 0; trial < trials; trial++) begin
        abort_trial();
        stale_acknowledge_trial();
      end
    end

    seed = 0;
    $display("ring stress: seeds %0d to %0d, %0d requests (%0d writes), %0d core accesses, %0d OK, %0d error, %0d busy, %0d lost in a ring reset, %0d no response",
             first_seed, first_seed + seeds - 1, requests, writes, performed, answered_ok, answered_error, answered_busy, lost, timeouts);
    $display("ring stress: %0d ring resets, %0d core resets, %0d both, %0d clk_core stops, %0d frames sent during a ring reset",
             ring_resets, core_resets, both_resets, stops, junk);
    for (int figure = 0; figure < FIGURES; figure++) begin
      check(samples[figure][0] + samples[figure][1] + samples[figure][2] > 0, {"no samples of ", figure_name[figure]});
    end
    for (int figure = 0; figure < FIGURES; figure++) begin
      string text;
      text = $sformatf("%s, at most %s, worst %.3f of the bound, least slack", figure_name[figure], figure_bound[figure], worst_ratio[figure]);
      for (int band = 0; band < BANDS; band++) begin
        if (band != 0) text = {text, ","};
        if (samples[figure][band] == 0) text = {text, " no samples ", band_name[band]};
        else text = {text, $sformatf(" %.2f ns (clk_core %.3f ns) of %0d samples %s", least_slack[figure][band] / 1000.0,
                                     least_slack_period[figure][band] / 1000.0, samples[figure][band], band_name[band])};
      end
      $display("%s", text);
    end
    $display("ring stress: %0d passed, %0d failed", checks - failed, failed);
    $finish;
  end

endmodule
