module intake_test;
  import cgp_pkg::*;

  parameter int STACK_DEPTH = 32;
  parameter int SEED = 1;

  localparam int HISTORY = 1 << 16;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  ev_valid = 1'b0;
  logic [1:0]            ev_type = '0;
  logic [47:0]           ev_target = '0;
  logic [47:0]           ev_return = '0;
  logic                  ev_thread = 1'b0;
  logic [5:0]            ev_tag = '0;
  logic                  sweep_busy = 1'b0;
  logic                  lookup_valid;
  logic                  lookup_thread;
  logic [LINE_BITS-1:SLOT_BITS] lookup_line;
  logic [INDEX_BITS-1:0] lookup_index;
  logic [TAG_BITS-1:0]   lookup_tag;
  logic                  train_valid;
  logic [LINE_BITS-1:0]  train_caller_line;
  logic [1:0]            train_position;
  logic [SLOT_BITS-1:0]  train_callee_line;
  logic [1:0][5:0]       stack_count;
  logic [3:0]            checkpoint_entries;
  logic [7:0]            pulses;

  always #1 clk = !clk;

  cgp_intake #(.STACK_DEPTH(STACK_DEPTH)) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .ev_valid(ev_valid),
    .ev_type(ev_type),
    .ev_target(ev_target),
    .ev_return(ev_return),
    .ev_thread(ev_thread),
    .ev_tag(ev_tag),
    .enable(1'b1),
    .thread_enable(2'b11),
    .training_enable(1'b1),
    .sweep_busy(sweep_busy),
    .lookup_valid(lookup_valid),
    .lookup_thread(lookup_thread),
    .lookup_line(lookup_line),
    .lookup_index(lookup_index),
    .lookup_tag(lookup_tag),
    .train_valid(train_valid),
    .train_caller_line(train_caller_line),
    .train_position(train_position),
    .train_callee_line(train_callee_line),
    .stack_count(stack_count),
    .checkpoint_entries(checkpoint_entries),
    .count_event(pulses[0]),
    .count_call(pulses[1]),
    .count_return(pulses[2]),
    .count_redirect(pulses[3]),
    .count_stack_overflow(pulses[4]),
    .count_stack_underflow(pulses[5]),
    .count_return_mismatch(pulses[6]),
    .count_redirect_miss(pulses[7])
  );

  // behavioural stack and checkpoint queue
  typedef struct packed {
    bit [47:0] entry;
    bit [2:0]  position;
    bit [5:0]  recursion;
    bit [15:0] fold;
  } frame_t;

  typedef struct {
    bit     thread;
    bit [5:0] tag;
    int     top;
    int     count;
    frame_t frame;
  } checkpoint_t;

  typedef struct {
    int     top[2];
    int     count[2];
    frame_t frames[2][STACK_DEPTH];
    int     checkpoints;
    int     counts[8];
  } state_t;

  typedef struct {
    bit        valid;
    bit        thread;
    bit [41:0] caller;
    bit [1:0]  position;
    bit [41:0] callee;
  } offer_t;

  state_t      model;
  checkpoint_t checkpoints[$];
  state_t      expected[HISTORY];
  offer_t      offers[HISTORY];
  offer_t      lookups[HISTORY];
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          failed = 0;
  int          counted[8];

  function automatic void apply(bit valid, bit [1:0] kind, bit t, bit [47:0] target, bit [47:0] address, bit [5:0] tag, output offer_t offer, output offer_t lookup);
    frame_t f;
    offer = '{default: '0};
    lookup = '{default: '0};
    if (!valid || kind == 2'd3) return;
    f = model.frames[t][model.top[t]];
    model.counts[0]++;
    if (kind == EVENT_REDIRECT) begin
      int found;
      checkpoint_t kept[$];
      model.counts[3]++;
      found = -1;
      foreach (checkpoints[i]) if (found < 0 && checkpoints[i].thread == t && checkpoints[i].tag == tag) found = i;
      if (found >= 0) begin
        model.top[t] = checkpoints[found].top;
        model.count[t] = checkpoints[found].count;
        model.frames[t][model.top[t]] = checkpoints[found].frame;
      end else begin
        model.counts[7]++;
      end
      foreach (checkpoints[i]) if (checkpoints[i].thread != t || (found >= 0 && i < found)) kept.push_back(checkpoints[i]);
      checkpoints = kept;
      return;
    end
    if (checkpoints.size() == 8) void'(checkpoints.pop_front());
    checkpoints.push_back('{t, tag, model.top[t], model.count[t], f});
    if (kind == EVENT_CALL) begin
      model.counts[1]++;
      lookup = '{1'b1, t, target[47:6], 2'd0, 42'd0};
      if (model.count[t] != 0 && f.position < 4 && target[47:37] == f.entry[47:37]) begin
        offer = '{1'b1, t, f.entry[47:6], f.position[1:0], target[47:6]};
      end
      if (model.count[t] != 0 && target == f.entry && f.recursion < 63) begin
        model.frames[t][model.top[t]].recursion++;
        if (f.position < 4) model.frames[t][model.top[t]].position++;
      end else begin
        if (model.count[t] != 0 && f.position < 4) model.frames[t][model.top[t]].position++;
        model.top[t] = (model.top[t] + 1) % STACK_DEPTH;
        model.frames[t][model.top[t]] = '{target, 3'd0, 6'd0, return_fold(address)};
        if (model.count[t] == STACK_DEPTH) model.counts[4]++;
        else model.count[t]++;
      end
    end else begin
      model.counts[2]++;
      if (model.count[t] == 0) begin
        model.counts[5]++;
      end else if (f.recursion != 0) begin
        model.frames[t][model.top[t]].recursion--;
      end else begin
        model.top[t] = (model.top[t] + STACK_DEPTH - 1) % STACK_DEPTH;
        model.count[t]--;
        if (return_fold(target) != f.fold) model.counts[6]++;
      end
    end
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("cycle %0d: %s", cycle, what);
  endtask

  // the stack shows an event two edges after it is driven
  task automatic compare();
    state_t e;
    offer_t o;
    offer_t l;
    int errors_before;
    errors_before = errors;
    checks++;
    if (cycle >= 2) begin
      e = expected[(cycle - 2) % HISTORY];
      for (int t = 0; t < 2; t++) begin
        if (int'(stack_count[t]) != e.count[t]) fail($sformatf("thread %0d count %0d, expected %0d", t, stack_count[t], e.count[t]));
        if (int'(dut.top[t]) != e.top[t]) fail($sformatf("thread %0d top %0d, expected %0d", t, dut.top[t], e.top[t]));
        for (int k = 0; k < e.count[t]; k++) begin
          int i;
          frame_t f;
          i = (e.top[t] + STACK_DEPTH - k) % STACK_DEPTH;
          f = dut.frames[t][i];
          if (f != e.frames[t][i]) fail($sformatf("thread %0d frame %0d is %h, expected %h", t, i, f, e.frames[t][i]));
        end
      end
      if (int'(checkpoint_entries) != e.checkpoints) fail($sformatf("%0d checkpoints, expected %0d", checkpoint_entries, e.checkpoints));
      for (int c = 0; c < 8; c++) begin
        if (counted[c] != e.counts[c]) fail($sformatf("counter %0d is %0d, expected %0d", c, counted[c], e.counts[c]));
      end
      l = lookups[(cycle - 2) % HISTORY];
      if (lookup_valid != l.valid || (l.valid && (lookup_thread != l.thread || lookup_line != l.caller[41:31]))) fail("lookup request");
      if (l.valid && (lookup_index != set_index(l.caller) || lookup_tag != partial_tag(l.caller))) fail("lookup hash");
    end
    if (cycle >= 1) begin
      o = offers[(cycle - 1) % HISTORY];
      if (train_valid != o.valid) fail($sformatf("training offer %0d, expected %0d", train_valid, o.valid));
      if (o.valid && (train_caller_line != o.caller || train_position != o.position || train_callee_line != o.callee[30:0])) fail("training fields");
    end
    if (errors != errors_before) failed++;
  endtask

  task automatic drive(bit valid, bit [1:0] kind, bit t, bit [47:0] target, bit [47:0] address, bit [5:0] tag);
    offer_t offer;
    offer_t lookup;
    @(negedge clk);
    compare();
    ev_valid = valid;
    ev_type = kind;
    ev_thread = t;
    ev_target = target;
    ev_return = address;
    ev_tag = tag;
    apply(valid, kind, t, target, address, tag, offer, lookup);
    model.checkpoints = checkpoints.size();
    expected[cycle % HISTORY] = model;
    offers[cycle % HISTORY] = offer;
    lookups[cycle % HISTORY] = lookup;
    cycle++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 2'd0, 1'b0, '0, '0, '0);
  endtask

  task automatic call(bit t, bit [47:0] target, bit [47:0] address, bit [5:0] tag);
    drive(1'b1, EVENT_CALL, t, target, address, tag);
  endtask

  task automatic return_to(bit t, bit [47:0] target, bit [5:0] tag);
    drive(1'b1, EVENT_RETURN, t, target, '0, tag);
  endtask

  task automatic redirect(bit t, bit [5:0] tag);
    drive(1'b1, EVENT_REDIRECT, t, '0, '0, tag);
  endtask

  task automatic expect_count(bit t, int value, string what);
    idle(2);
    if (int'(stack_count[t]) != value) fail($sformatf("%s: thread %0d count %0d, expected %0d", what, t, stack_count[t], value));
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      for (int c = 0; c < 8; c++) counted[c] += int'(pulses[c]);
    end
  end

  bit [5:0]    tag_counter;
  bit [47:0]   pool[2][6];

  function automatic bit [47:0] address_of(int t, int n);
    return {11'h5a3, 37'(n * 64'h1_0040 + t * 64'h7_7000)};
  endfunction

  initial begin
    void'($urandom(SEED));
    model = '{default: '0};
    for (int c = 0; c < 8; c++) counted[c] = 0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // undone returns near empty
    call(0, address_of(0, 1), 48'h1000, 6'd1);
    call(0, address_of(0, 2), 48'h2000, 6'd2);
    return_to(0, 48'h2000, 6'd3);
    return_to(0, 48'h1000, 6'd4);
    return_to(0, 48'h0, 6'd5);
    return_to(0, 48'h0, 6'd6);
    expect_count(0, 0, "returns before the redirect");
    redirect(0, 6'd3);
    expect_count(0, 2, "undone returns near empty");
    return_to(0, 48'h2000, 6'd7);
    expect_count(0, 1, "return after the redirect");
    if (counted[5] != 2 || counted[6] != 0) fail("underflow or mismatch count near empty");

    // the same again back to back
    return_to(0, 48'h1000, 6'd8);
    return_to(0, 48'h0, 6'd9);
    redirect(0, 6'd8);
    return_to(0, 48'h1000, 6'd10);
    redirect(0, 6'd10);
    redirect(0, 6'd8);
    expect_count(0, 1, "repeated redirects near empty");

    // undone calls near full
    for (int i = 0; i < STACK_DEPTH - 2; i++) call(1, address_of(1, i + 10), 48'(i * 64), 6'(20 + i));
    expect_count(1, STACK_DEPTH - 2, "filling thread 1");
    call(1, address_of(1, 100), 48'h4000, 6'd60);
    call(1, address_of(1, 101), 48'h4040, 6'd61);
    call(1, address_of(1, 102), 48'h4080, 6'd62);
    call(1, address_of(1, 103), 48'h40c0, 6'd63);
    expect_count(1, STACK_DEPTH, "calls beyond full");
    if (counted[4] != 2) fail("overflow count near full");
    redirect(1, 6'd61);
    expect_count(1, STACK_DEPTH - 1, "undone calls near full");
    redirect(1, 6'd62);
    expect_count(1, STACK_DEPTH - 1, "redirect to a removed entry");
    if (counted[7] != 2) fail("redirect miss count");
    call(1, address_of(1, 104), 48'h5000, 6'd0);
    call(1, address_of(1, 104), 48'h5040, 6'd1);
    call(1, address_of(1, 105), 48'h5080, 6'd2);
    redirect(1, 6'd0);
    expect_count(1, STACK_DEPTH - 1, "undone calls with a recursion");

    // random events, each thread drifting between empty and full
    for (int t = 0; t < 2; t++) for (int n = 0; n < 6; n++) pool[t][n] = address_of(t, n % 4) ^ (n >= 4 ? 48'h1 << 40 : 48'h0);
    tag_counter = 0;
    for (int phase = 0; phase < 40; phase++) begin
      int call_weight;
      call_weight = (phase % 4 < 2) ? 70 : 30;
      for (int n = 0; n < 400; n++) begin
        int dice;
        bit t;
        frame_t f;
        dice = $urandom % 100;
        t = 1'($urandom % 2);
        f = model.frames[t][model.top[t]];
        if (dice < 5) begin
          idle(1);
        end else if (dice < 8) begin
          drive(1'b1, 2'd3, t, pool[t][0], '0, tag_counter);
        end else if (dice < 20) begin
          redirect(t, tag_counter - 6'($urandom % 12));
        end else if (dice < 20 + call_weight * 80 / 100) begin
          call(t, pool[t][$urandom % 6], 48'($urandom % 4) << 4, tag_counter);
          tag_counter++;
        end else begin
          return_to(t, ($urandom % 4 == 0) ? 48'h30 : 48'($urandom % 4) << 4, tag_counter);
          tag_counter++;
        end
      end
    end
    idle(3);

    // reset empties the stacks and the queue
    @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    @(negedge clk);
    reset = 1'b0;
    if (stack_count != '0 || checkpoint_entries != 0 || lookup_valid || train_valid) fail("state after reset");

    if (errors != 0 && failed == 0) failed = 1;
    $display("events %0d, calls %0d, returns %0d, redirects %0d, overflows %0d, underflows %0d, mismatches %0d, redirect misses %0d", counted[0], counted[1], counted[2], counted[3], counted[4], counted[5], counted[6], counted[7]);
    $display("intake: %0d passed, %0d failed", checks - failed, failed);
    if (errors != 0) $error("intake test failed");
    $finish;
  end

endmodule
