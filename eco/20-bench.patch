--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
       "+test=latency",
       "+test=training",
       "+test=working_sets",
-      "+test=recursion",
+      "+test=recursion_stop",
       "+test=redirect",
       "+test=credits",
       "+test=resets",
--- a/tb/cgp_model.sv
+++ b/tb/cgp_model.sv
@@ -178,6 +178,9 @@
     bit          reset_stage2;
     bit          test_mode;
 
+    // the ECO revision's recursion stop; cleared, the model follows the base revision
+    bit          eco_revision = 1;
+
     // activity of the last step, for directed checks
     bit [41:0]   last_candidates[$];
     int          last_lines;
@@ -513,8 +516,16 @@
             if (data[31]) candidates.push_back(slot_line(r.line, data, 0));
             if (data[63]) candidates.push_back(slot_line(r.line, data, 1));
             if (data[31] && hops_made[t] < depth()) begin
-              next_hop[t].valid = 1;
-              next_hop[t].line = slot_line(r.line, data, 0);
+              bit [41:0] next_line;
+              next_line = slot_line(r.line, data, 0);
+
+              // a stopped hop never asks for a bank, so the model does not load it at all
+              if (eco_revision && set_index(next_line) == set_index(r.line)) begin
+                walk_active[t] = 0;
+              end else begin
+                next_hop[t].valid = 1;
+                next_hop[t].line = next_line;
+              end
             end else begin
               walk_active[t] = 0;
             end
@@ -684,7 +695,7 @@
         end
 
         if (count[t] != 0 && top_frame.position < 4 && caller[41:31] == callee[41:31] &&
-            thread_enabled(t) && ctrl[3] && !sweep_running) begin
+            !(eco_revision && callee == caller) && thread_enabled(t) && ctrl[3] && !sweep_running) begin
           training_op_t op;
           op.thread = t;
           op.caller = caller;
--- a/tb/cgp_tb.sv
+++ b/tb/cgp_tb.sv
@@ -125,6 +125,7 @@
 
   // run state
   string       test_name;
+  string       revision;
   int          seed;
   real         period_ns;
   int          errors = 0;
@@ -1549,6 +1550,537 @@
     write_register(6'h01, 32'h1f);
   endtask
 
+  // ---------------------------------------------------------------- recursion stop
+
+  // a function in a set of its own, shared with no function of the case and no table row
+  function automatic bit [47:0] lone_function(ref bit [8:0] used[$]);
+    bit [47:0] f;
+    bit [8:0] index;
+    bit taken;
+    do begin
+      f = random_function(REGION);
+      index = set_index(f[47:6]);
+      taken = model.tag_ram[index[0]][index[8:1]] != 0;
+      foreach (used[i]) if (used[i] == index) taken = 1;
+    end while (taken);
+    used.push_back(index);
+    return f;
+  endfunction
+
+  // another function of the same set, with a partial tag of its own
+  function automatic bit [47:0] same_set(bit [47:0] f);
+    bit [8:0] index;
+    bit [47:0] g;
+    index = set_index(f[47:6]);
+    do begin
+      g = function_in_set(index[0], index[8:1], f[47:37]);
+    end while (partial_tag(g[47:6]) == partial_tag(f[47:6]));
+    return g;
+  endfunction
+
+  // another function of the same set and partial tag, so that both use one way. The lines
+  // differ by a pattern whose index and tag folds are both zero.
+  function automatic bit [47:0] same_way(bit [47:0] f);
+    bit [41:0] pattern;
+    pattern = 0;
+    pattern[30:21] = 10'(pick.range(1, 1023));
+    pattern[20:9] = {2'b00, pattern[30:21]};
+    pattern[8:0] = pattern[17:9] ^ pattern[26:18] ^ pattern[35:27];
+    return {f[47:6] ^ pattern, 6'h0};
+  endfunction
+
+  function automatic bit sent(bit [47:0] f);
+    return seen_line.exists(f[47:6]);
+  endfunction
+
+  // a register as the block reads it at a quiet point, also compared with the model
+  task automatic read_register(bit [5:0] address, output bit [31:0] value);
+    bit [1:0] status;
+    bit [31:0] expected;
+    int latency;
+    wait_quiet();
+    ring_access(0, address, 0, status, value, latency);
+    void'(model.register_access(0, address, 0, expected));
+    if (status != STATUS_OK || value != expected)
+      fail($sformatf("register %h: status %0d value %h, model %h", address, status, value, expected));
+  endtask
+
+  task automatic counter_change(int index, bit [31:0] previous, output int change);
+    bit [31:0] current;
+    read_register(6'(6'h10 + index), current);
+    change = int'(current - previous);
+  endtask
+
+  task automatic stack_count(bit t, output int frames);
+    bit [31:0] value;
+    read_register(6'h03, value);
+    frames = t ? int'(value[21:16]) : int'(value[13:8]);
+  endtask
+
+  // training at threshold 7 uses no row, so no line of a case is sent before its check
+  task automatic train_call(bit t, bit [47:0] f);
+    call(t, f);
+    idle_cycles(3);
+  endtask
+
+  task automatic train_return(bit t);
+    return_from(t);
+    idle_cycles(1);
+  endtask
+
+  // one call of a trained function from an empty stack, which offers no training operation
+  task automatic walk_from(bit t, bit [47:0] f, output int hops);
+    bit [31:0] previous;
+    read_register(6'(6'h10 + WALK_HOPS), previous);
+    seen_line.delete();
+    call(t, f);
+    return_from(t);
+    counter_change(WALK_HOPS, previous, hops);
+  endtask
+
+  // X calls A, A calls B and then E, B calls C and C calls D. B is in A's set, so the walk
+  // from X stops at hop 2 after sending A's candidates B and E, at depths 3 and 2.
+  task automatic stop_at_second_hop(bit t);
+    bit [8:0] used[$];
+    bit [47:0] x, a, b, c, d, e;
+    int hops;
+    x = lone_function(used);
+    a = lone_function(used);
+    b = same_set(a);
+    c = lone_function(used);
+    d = lone_function(used);
+    e = lone_function(used);
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_call(t, x);
+      train_call(t, a);
+      train_call(t, b);
+      train_call(t, c);
+      train_call(t, d);
+      repeat (3) train_return(t);
+      train_call(t, e);
+      repeat (3) train_return(t);
+    end
+    write_register(6'h02, 32'h31);
+
+    walk_from(t, x, hops);
+    expect_true(hops == 1, $sformatf("second hop, thread %0d: %0d hops counted, 1 expected", t, hops));
+    expect_true(sent(a) && sent(b) && sent(e), $sformatf("second hop, thread %0d: a candidate of hop 1 not sent", t));
+    expect_true(!sent(c) && !sent(d), $sformatf("second hop, thread %0d: the stopped hop's row was used", t));
+
+    write_register(6'h02, 32'h21);
+    walk_from(t, x, hops);
+    expect_true(hops == 1, $sformatf("second hop at depth 2, thread %0d: %0d hops counted, 1 expected", t, hops));
+    write_register(6'h02, 32'h31);
+  endtask
+
+  // A2 shares A's way and calls A and then F, so the way lists A in slot 0: a walk that
+  // reaches A stops at hop 2 where the base revision reads the way again up to the depth
+  task automatic stop_in_own_way(bit t);
+    bit [8:0] used[$];
+    bit [47:0] x, a, a2, f;
+    int hops;
+    x = lone_function(used);
+    a = lone_function(used);
+    a2 = same_way(a);
+    f = lone_function(used);
+    expect_true(a2 != a && set_index(a2[47:6]) == set_index(a[47:6]) && partial_tag(a2[47:6]) == partial_tag(a[47:6]),
+                "own way: the two functions do not share a way");
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_call(t, x);
+      train_call(t, a);
+      repeat (2) train_return(t);
+      train_call(t, a2);
+      train_call(t, a);
+      train_return(t);
+      train_call(t, f);
+      repeat (2) train_return(t);
+    end
+    write_register(6'h02, 32'h31);
+
+    walk_from(t, x, hops);
+    expect_true(hops == 1, $sformatf("own way, thread %0d: %0d hops counted, 1 expected", t, hops));
+    expect_true(sent(a) && sent(f), $sformatf("own way, thread %0d: a candidate of hop 1 not sent", t));
+  endtask
+
+  // X, A, B, C and D in a chain, B also calling E, and C in B's set: the walk stops at hop 3
+  task automatic stop_at_third_hop(bit t);
+    bit [8:0] used[$];
+    bit [47:0] x, a, b, c, d, e;
+    int hops;
+    x = lone_function(used);
+    a = lone_function(used);
+    b = lone_function(used);
+    c = same_set(b);
+    d = lone_function(used);
+    e = lone_function(used);
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_call(t, x);
+      train_call(t, a);
+      train_call(t, b);
+      train_call(t, c);
+      train_call(t, d);
+      repeat (2) train_return(t);
+      train_call(t, e);
+      repeat (4) train_return(t);
+    end
+    write_register(6'h02, 32'h31);
+
+    walk_from(t, x, hops);
+    expect_true(hops == 2, $sformatf("third hop, thread %0d: %0d hops counted, 2 expected", t, hops));
+    expect_true(sent(a) && sent(b) && sent(c) && sent(e), $sformatf("third hop, thread %0d: a candidate of hop 2 not sent", t));
+    expect_true(!sent(d), $sformatf("third hop, thread %0d: the stopped hop's row was used", t));
+  endtask
+
+  // the walk X, A, B stops in cycle r, and the thread's next walk, Y, P, Q, starts in r, r+1 or
+  // r+2, with Q in P's set. Y is called 3, 4 or 5 cycles after X, and its lookup uses the other
+  // bank than A so that hop 1 keeps its cycle.
+  task automatic new_walk_near_stop(bit t, int gap);
+    bit [8:0] used[$];
+    bit [47:0] x, a, b, c, y, p, q, r;
+    bit [31:0] previous;
+    int hops;
+    x = lone_function(used);
+    a = lone_function(used);
+    b = same_set(a);
+    c = lone_function(used);
+    do begin
+      y = lone_function(used);
+    end while (model.bank_of(y[47:6]) == model.bank_of(a[47:6]));
+    p = lone_function(used);
+    q = same_set(p);
+    r = lone_function(used);
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_call(t, x);
+      train_call(t, a);
+      train_call(t, b);
+      train_call(t, c);
+      repeat (4) train_return(t);
+      train_call(t, y);
+      train_call(t, p);
+      train_call(t, q);
+      train_call(t, r);
+      repeat (4) train_return(t);
+    end
+    write_register(6'h02, 32'h31);
+
+    read_register(6'(6'h10 + WALK_HOPS), previous);
+    seen_line.delete();
+    call(t, x);
+    return_from(t);
+    idle_cycles(gap - 2);
+    call(t, y);
+    return_from(t);
+    counter_change(WALK_HOPS, previous, hops);
+    expect_true(hops == 2, $sformatf("new walk %0d cycles after the stop, thread %0d: %0d hops counted, 2 expected",
+                                     gap - 3, t, hops));
+    expect_true(gap == 3 ? !sent(b) : sent(b),
+                $sformatf("new walk %0d cycles after the stop, thread %0d: A's row %s", gap - 3, t, gap == 3 ? "used" : "not used"));
+    expect_true(sent(a) && sent(p) && sent(q) && !sent(c) && !sent(r),
+                $sformatf("new walk %0d cycles after the stop, thread %0d: lines sent do not match two stopped walks", gap - 3, t));
+  endtask
+
+  // thread 0's walk X, A, B stops in cycle r while thread 1's first hop P, on A's bank, asks
+  // from r+1. P is granted in r+1 as if no hop of thread 0 asked, so its callee Q is sent nine
+  // cycles after the call of Y, as from an uncontended walk.
+  task automatic stop_beside_other_thread();
+    bit [8:0] used[$];
+    bit [47:0] x, a, b, c, y, p, q;
+    bit [31:0] previous;
+    int unsigned start;
+    int hops;
+    x = lone_function(used);
+    a = lone_function(used);
+    b = same_set(a);
+    c = lone_function(used);
+    do begin
+      y = lone_function(used);
+    end while (model.bank_of(y[47:6]) == model.bank_of(a[47:6]));
+    do begin
+      p = lone_function(used);
+    end while (model.bank_of(p[47:6]) != model.bank_of(a[47:6]));
+    q = lone_function(used);
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_call(0, x);
+      train_call(0, a);
+      train_call(0, b);
+      train_call(0, c);
+      repeat (4) train_return(0);
+      train_call(1, y);
+      train_call(1, p);
+      train_call(1, q);
+      repeat (3) train_return(1);
+    end
+    write_register(6'h02, 32'h31);
+
+    read_register(6'(6'h10 + WALK_HOPS), previous);
+    seen_line.delete();
+    @(posedge clk_core);
+    start = cycle;
+    call(0, x);
+    return_from(0);
+    idle_cycles(1);
+    call(1, y);
+    return_from(1);
+    counter_change(WALK_HOPS, previous, hops);
+    expect_true(hops == 3, $sformatf("two threads: %0d hops counted, 3 expected", hops));
+    expect_true(!sent(c), "two threads: thread 0's stopped hop was read");
+    if (!sent(q)) fail("two threads: thread 1's hop 1 gave no candidate");
+    else expect_true(seen_cycle[q[47:6]] - start == 12,
+                     $sformatf("two threads: Q sent %0d cycles after the call of Y, 9 expected", seen_cycle[q[47:6]] - start - 3));
+  endtask
+
+  // f calls itself once and then g: only the call of g trains, at f's position 1
+  task automatic direct_recursion(bit t);
+    bit [8:0] used[$];
+    bit [47:0] f, g;
+    bit [31:0] writes;
+    bit [31:0] drops;
+    int change;
+    int hops;
+    f = lone_function(used);
+    g = lone_function(used);
+    read_register(6'(6'h10 + TRAINING_WRITES), writes);
+    read_register(6'(6'h10 + TRAINING_DROPS), drops);
+    call(t, f);
+    call(t, f);
+    call(t, g);
+    repeat (3) return_from(t);
+    counter_change(TRAINING_WRITES, writes, change);
+    expect_true(change == 1, $sformatf("direct recursion, thread %0d: %0d training writes, 1 expected", t, change));
+    counter_change(TRAINING_DROPS, drops, change);
+    expect_true(change == 0, $sformatf("direct recursion, thread %0d: %0d training drops", t, change));
+
+    walk_from(t, f, hops);
+    expect_true(!sent(f), $sformatf("direct recursion, thread %0d: f's row holds f", t));
+    expect_true(sent(g) && hops == 0, $sformatf("direct recursion, thread %0d: f's row does not hold g in slot 1 alone", t));
+  endtask
+
+  // 63 recursive calls with training off, then with training on one more, which pushes a new
+  // frame of f, a recursive call on that frame and a call of g from it at position 1. The pushing
+  // call offers nothing in either revision, since 63 recursions leave f's position at 4, so the
+  // base revision differs only at the recursive call on the new frame.
+  task automatic recursion_at_limit(bit t);
+    bit [8:0] used[$];
+    bit [47:0] f, g;
+    bit [31:0] writes;
+    int change;
+    int frames;
+    int hops;
+    f = lone_function(used);
+    g = lone_function(used);
+    write_register(6'h01, 32'h17);
+    repeat (64) call(t, f);
+    write_register(6'h01, 32'h1f);
+    read_register(6'(6'h10 + TRAINING_WRITES), writes);
+    call(t, f);
+    call(t, f);
+    stack_count(t, frames);
+    expect_true(frames == 2, $sformatf("recursion limit, thread %0d: %0d frames after the 64th recursive call, 2 expected", t, frames));
+    call(t, g);
+    repeat (67) return_from(t);
+    counter_change(TRAINING_WRITES, writes, change);
+    expect_true(change == 1, $sformatf("recursion limit, thread %0d: %0d training writes, 1 expected", t, change));
+    stack_count(t, frames);
+    expect_true(frames == 0, $sformatf("recursion limit, thread %0d: %0d frames left", t, frames));
+
+    walk_from(t, f, hops);
+    expect_true(!sent(f) && sent(g), $sformatf("recursion limit, thread %0d: f's row does not hold g alone", t));
+  endtask
+
+  // f calls another entry address of its own line, which calls g; then f calls h
+  task automatic call_within_line(bit t);
+    bit [8:0] used[$];
+    bit [47:0] f, f2, g, h;
+    bit [31:0] writes;
+    int change;
+    int frames;
+    int hops;
+    f = lone_function(used);
+    f2 = {f[47:6], f[5:0] ^ 6'h20};
+    g = lone_function(used);
+    h = lone_function(used);
+    read_register(6'(6'h10 + TRAINING_WRITES), writes);
+    call(t, f);
+    call(t, f2);
+    stack_count(t, frames);
+    expect_true(frames == 2, $sformatf("call within the line, thread %0d: %0d frames, 2 expected", t, frames));
+    call(t, g);
+    repeat (2) return_from(t);
+    call(t, h);
+    repeat (2) return_from(t);
+    counter_change(TRAINING_WRITES, writes, change);
+    expect_true(change == 2, $sformatf("call within the line, thread %0d: %0d training writes, 2 expected", t, change));
+
+    walk_from(t, f, hops);
+    expect_true(!sent(f) && sent(g) && sent(h),
+                $sformatf("call within the line, thread %0d: the line's row does not hold g and h", t));
+  endtask
+
+  // A callee in a bank 1 set of its own, with line bit 18 (slot bit 18) as given. Its lookups
+  // leave bank 0 to the training reads of a case.
+  function automatic bit [47:0] lone_callee(ref bit [8:0] used[$], input bit line_bit_18);
+    bit [47:0] f;
+    bit [8:0] index;
+    bit taken;
+    do begin
+      f = random_function(REGION);
+      f[24] = line_bit_18;
+      index = set_index(f[47:6]);
+      taken = !index[0] || model.tag_ram[index[0]][index[8:1]] != 0;
+      foreach (used[i]) if (used[i] == index) taken = 1;
+    end while (taken);
+    used.push_back(index);
+    return f;
+  endfunction
+
+  // one training operation at position 0, whose write reaches the SRAM before the next one
+  task automatic teach(bit t, bit [47:0] caller, bit [47:0] callee);
+    train_call(t, caller);
+    train_call(t, callee);
+    repeat (2) train_return(t);
+    wait_quiet();
+  endtask
+
+  task automatic lookup_hit(bit t, bit [47:0] f, output bit hit);
+    bit [31:0] previous;
+    int change;
+    read_register(6'(6'h10 + LOOKUP_HITS), previous);
+    call(t, f);
+    return_from(t);
+    counter_change(LOOKUP_HITS, previous, change);
+    hit = change == 1;
+  endtask
+
+  // A and B fill ways 0 and 1 of an empty bank 0 set, and C's miss takes way 2 with a callee
+  // whose line bit 18 is set. B and C are taught on the two threads one cycle apart, so that C's
+  // training read follows B's and C's miss takes its tag row from B's write as that enters the
+  // write buffer. Four sets are taught in turn, three writes apiece, so that B's write meets
+  // every entry of the buffer.
+  task automatic allocate_way_2(bit t);
+    bit [8:0] used[$];
+    bit [7:0] row;
+    bit [47:0] caller[4][5];
+    bit [47:0] callee[4][5];
+    bit [47:0] other;
+    bit [11:0] tags[$];
+    bit [63:0] tag_row;
+    bit [127:0] data_row;
+    bit [1:0] way;
+    bit hit;
+
+    for (int set = 0; set < 4; set++) begin
+      do begin
+        row = empty_row(0);
+      end while ({row, 1'b0} inside {used});
+      used.push_back({row, 1'b0});
+      tags.delete();
+      for (int i = 0; i < 5; i++) begin
+        do begin
+          caller[set][i] = function_in_set(0, row, REGION);
+        end while (partial_tag(caller[set][i][47:6]) inside {tags});
+        tags.push_back(partial_tag(caller[set][i][47:6]));
+      end
+    end
+    foreach (callee[set, i]) callee[set][i] = lone_callee(used, i == 2);
+    other = lone_callee(used, 1'(pick.range(0, 1)));
+
+    write_register(6'h02, 32'h37);
+    for (int set = 0; set < 4; set++) begin
+      teach(t, caller[set][0], callee[set][0]);
+      call(t, caller[set][1]);
+      call(!t, caller[set][2]);
+      call(t, callee[set][1]);
+      call(!t, callee[set][2]);
+      return_from(t);
+      return_from(!t);
+      return_from(t);
+      return_from(!t);
+      wait_quiet();
+      expect_true(model.table_lookup(caller[set][2][47:6], tag_row, data_row, way) && way == 2 &&
+                  data_row[31:0] == {1'b1, callee[set][2][36:6]},
+                  $sformatf("way 2, thread %0d, set %0d: the model did not learn C in way 2", t, set));
+    end
+
+    // at threshold 0 A, B and C hit, and C's callee goes out with bit 18 set
+    write_register(6'h02, 32'h30);
+    seen_line.delete();
+    for (int set = 0; set < 4; set++) begin
+      for (int i = 0; i < 3; i++) begin
+        lookup_hit(t, caller[set][i], hit);
+        expect_true(hit, $sformatf("way 2, thread %0d, set %0d: function %0d missed after C was learned", t, set, i));
+      end
+      expect_true(sent(callee[set][0]) && sent(callee[set][1]) && sent(callee[set][2]),
+                  $sformatf("way 2, thread %0d, set %0d: a callee of A, B or C not sent", t, set));
+    end
+
+    // In the first set D takes way 3 and, with A and B raised and D lowered, C and D tie at
+    // confidence 0. E replaces the lower of the two, so only C in way 2 loses its row to E, whose
+    // callee has bit 18 clear.
+    write_register(6'h02, 32'h37);
+    teach(t, caller[0][3], callee[0][3]);
+    teach(t, caller[0][0], callee[0][0]);
+    teach(t, caller[0][1], callee[0][1]);
+    teach(t, caller[0][3], other);
+    teach(t, caller[0][4], callee[0][4]);
+    expect_true(model.table_lookup(caller[0][4][47:6], tag_row, data_row, way) && way == 2 &&
+                !model.table_lookup(caller[0][2][47:6], tag_row, data_row, way),
+                $sformatf("way 2, thread %0d: the model did not replace C with E", t));
+
+    // at threshold 0 C misses, D keeps its row in way 3 and E's callee comes from way 2
+    write_register(6'h02, 32'h30);
+    seen_line.delete();
+    lookup_hit(t, caller[0][2], hit);
+    expect_true(!hit && !sent(callee[0][2]), $sformatf("way 2, thread %0d: C kept its row, so it was not below D", t));
+    lookup_hit(t, caller[0][3], hit);
+    expect_true(hit && sent(other), $sformatf("way 2, thread %0d: D lost its row", t));
+    lookup_hit(t, caller[0][4], hit);
+    expect_true(hit && sent(callee[0][4]), $sformatf("way 2, thread %0d: E's row not found", t));
+    for (int i = 0; i < 2; i++) begin
+      lookup_hit(t, caller[0][i], hit);
+      expect_true(hit, $sformatf("way 2, thread %0d: function %0d lost its row", t, i));
+    end
+    write_register(6'h02, 32'h31);
+  endtask
+
+  // +case=NAME runs one case. The whole run ends with the recursion run's sequence, because
+  // this run takes the recursion run's place in a run list that is full.
+  task automatic run_recursion_stop();
+    string cases[$] = '{"second_hop", "own_way", "third_hop", "new_walk_0", "new_walk_1", "new_walk_2",
+                        "direct", "limit", "same_line", "way_2", "threads"};
+    string selected;
+    bit known;
+    if (!$value$plusargs("case=%s", selected)) selected = "all";
+    known = selected == "all";
+    foreach (cases[i]) if (selected == cases[i]) known = 1;
+    if (!known) fail($sformatf("unknown case %s", selected));
+
+    write_register(6'h02, 32'h31);
+    for (int t = 0; t < 2; t++) begin
+      if (selected == "all" || selected == "second_hop") stop_at_second_hop(t);
+      if (selected == "all" || selected == "own_way") stop_in_own_way(t);
+      if (selected == "all" || selected == "third_hop") stop_at_third_hop(t);
+      for (int gap = 3; gap <= 5; gap++)
+        if (selected == "all" || selected == $sformatf("new_walk_%0d", gap - 3)) new_walk_near_stop(t, gap);
+      if (selected == "all" || selected == "direct") direct_recursion(t);
+      if (selected == "all" || selected == "limit") recursion_at_limit(t);
+      if (selected == "all" || selected == "same_line") call_within_line(t);
+      if (selected == "all" || selected == "way_2") allocate_way_2(t);
+    end
+    if (selected == "all" || selected == "threads") stop_beside_other_thread();
+    write_register(6'h02, 32'h32);
+    if (selected == "all") run_recursion();
+  endtask
+
   task automatic run_redirect();
     bit [47:0] a;
     bit [47:0] b;
@@ -2581,6 +3113,10 @@
     idle_random = new(seed, SOURCE_IDLE);
     ring_random = new(seed, SOURCE_RING);
     model = new();
+    if ($value$plusargs("revision=%s", revision)) begin
+      if (revision == "base") model.eco_revision = 0;
+      else if (revision != "eco") fail($sformatf("unknown revision %s", revision));
+    end
     if (test_name == "credits") far_percent = 0;
     if (test_name == "random") far_percent = graph_random.range(0, 30);
     build_graph();
@@ -2604,6 +3140,7 @@
       "training": run_training();
       "working_sets": run_working_sets();
       "recursion": run_recursion();
+      "recursion_stop": run_recursion_stop();
       "redirect": run_redirect();
       "credits": run_credits();
       "resets": run_resets();
