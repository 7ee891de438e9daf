--- a/tb/cgp_model.sv
+++ b/tb/cgp_model.sv
@@ -40,6 +40,17 @@
   localparam int OWNER_HOP = 1;
   localparam int OWNER_TRAINING = 2;
 
+  // what a bank granted in a cycle
+  localparam int GRANT_NONE = 0;
+  localparam int GRANT_LOOKUP = 1;
+  localparam int GRANT_HOP_0 = 2;
+  localparam int GRANT_HOP_1 = 3;
+  localparam int GRANT_READ = 4;
+  localparam int GRANT_WRITE = 5;
+
+  localparam bit [31:0] BASE_ID = 32'h4347_5001;
+  localparam bit [31:0] ECO_ID = 32'h4347_5003;
+
   typedef struct packed {
     bit [47:0] entry;
     bit [2:0]  position;
@@ -178,12 +189,15 @@
     bit          reset_stage2;
     bit          test_mode;
 
-    // the ECO revision's recursion stop; cleared, the model follows the base revision
+    // the ECO revision's recursion stop (release 1.1); cleared, the model follows the base revision
     bit          eco_revision = 1;
 
     // activity of the last step, for directed checks
     bit [41:0]   last_candidates[$];
     int          last_lines;
+    int          last_grant[2];
+    bit          last_asked[2];
+    bit          last_stopped[2];
 
     // data registers of the block start unknown; these flags say which lanes the model can predict
     function new();
@@ -244,6 +258,10 @@
       return ctrl[0] && ctrl[1 + thread];
     endfunction
 
+    function bit [31:0] identification();
+      return eco_revision ? ECO_ID : BASE_ID;
+    endfunction
+
     function bit [31:0] status();
       bit [31:0] value;
       value = 0;
@@ -260,7 +278,7 @@
       value = write ? data : 32'h0;
       if (address == 6'h00) begin
         if (write) return STATUS_ERROR;
-        value = BLOCK_ID;
+        value = identification();
         return STATUS_OK;
       end
       if (address == 6'h01) begin
@@ -392,6 +410,11 @@
       reset_stage1 = reset_pin;
       last_candidates.delete();
       last_lines = 0;
+      for (int i = 0; i < 2; i++) begin
+        last_grant[i] = GRANT_NONE;
+        last_asked[i] = 0;
+        last_stopped[i] = 0;
+      end
 
       // The lane registers have no reset. In the reset's first cycle they load as in any other,
       // from the queues and credits that the reset then clears, and hold from then on.
@@ -407,6 +430,7 @@
         walk_started[t] = 0;
         hop_granted[t] = 0;
         next_hop[t] = hop_request[t];
+        last_asked[t] = hop_request[t].valid;
       end
 
       // bank arbitration
@@ -446,6 +470,10 @@
           write_granted[b] = 1;
           granted_write[b] = write_buffer[b][0];
         end
+        if (new_read[b].valid && new_read[b].owner == OWNER_LOOKUP) last_grant[b] = GRANT_LOOKUP;
+        else if (new_read[b].valid && new_read[b].owner == OWNER_HOP) last_grant[b] = new_read[b].thread ? GRANT_HOP_1 : GRANT_HOP_0;
+        else if (read_granted[b]) last_grant[b] = GRANT_READ;
+        else if (write_granted[b]) last_grant[b] = GRANT_WRITE;
         if (new_read[b].valid) begin
           new_read[b].row = row_of(new_read[b].line);
           new_read[b].tag = partial_tag(new_read[b].line);
@@ -482,12 +510,22 @@
           if (data[31]) candidates.push_back(slot_line(r.line, data, 0));
           if (data[63]) candidates.push_back(slot_line(r.line, data, 1));
           if (data[31] && ctrl[4] && depth() >= 1) begin
+            bit [41:0] first_line;
+            first_line = slot_line(r.line, data, 0);
             walk_started[r.thread] = 1;
             walk_id[r.thread]++;
-            walk_active[r.thread] = 1;
             hops_made[r.thread] = 0;
-            next_hop[r.thread].valid = 1;
-            next_hop[r.thread].line = slot_line(r.line, data, 0);
+
+            // the first hop stops on the lookup's own set, and the walk it replaced is gone too
+            if (eco_revision && set_index(first_line) == set_index(r.line)) begin
+              walk_active[r.thread] = 0;
+              next_hop[r.thread].valid = 0;
+              last_stopped[r.thread] = 1;
+            end else begin
+              walk_active[r.thread] = 1;
+              next_hop[r.thread].valid = 1;
+              next_hop[r.thread].line = first_line;
+            end
           end
         end
       end
@@ -522,6 +560,7 @@
               // a stopped hop never asks for a bank, so the model does not load it at all
               if (eco_revision && set_index(next_line) == set_index(r.line)) begin
                 walk_active[t] = 0;
+                last_stopped[t] = 1;
               end else begin
                 next_hop[t].valid = 1;
                 next_hop[t].line = next_line;
--- a/tb/cgp_tb.sv
+++ b/tb/cgp_tb.sv
@@ -207,6 +207,21 @@
   bit          candidate_seen[bit [41:0]];
   int unsigned seen_cycle[bit [41:0]];
 
+  // the model's bank grants, hop requests, stops, walk hops and candidates in each cycle of a case
+  typedef struct {
+    int        grant[2];
+    bit        asked[2];
+    bit        stopped[2];
+    bit [31:0] hops;
+    string     candidates;
+    bit        reset;
+  } activity_t;
+
+  bit          recording = 0;
+  int unsigned recording_start;
+  activity_t   activity[$];
+  string       line_name[bit [41:0]];
+
   // call graph
   localparam int FUNCTIONS = 160;
   bit [47:0]   entry[FUNCTIONS];
@@ -284,6 +299,18 @@
     return {line, 6'h0};
   endfunction
 
+  // lines by the names a case gave them, else in hex
+  function automatic string line_list(bit [41:0] lines[$]);
+    string text;
+    text = "";
+    foreach (lines[i]) begin
+      if (i != 0) text = {text, " "};
+      if (line_name.exists(lines[i])) text = {text, line_name[lines[i]]};
+      else text = {text, $sformatf("%h", lines[i])};
+    end
+    return text == "" ? "none" : text;
+  endfunction
+
   // ---------------------------------------------------------------- core side
 
   task automatic compare_outputs();
@@ -410,6 +437,16 @@
     cr_return = returns;
 
     model.step(next.valid, next.kind, next.target, next.return_address, next.thread, next.tag, returns, rst_core_n);
+    if (recording) begin
+      activity_t step;
+      step.grant = model.last_grant;
+      step.asked = model.last_asked;
+      step.stopped = model.last_stopped;
+      step.hops = model.counters[WALK_HOPS];
+      step.candidates = line_list(model.last_candidates);
+      step.reset = !rst_core_n;
+      activity.push_back(step);
+    end
     foreach (model.last_candidates[i]) candidate_seen[model.last_candidates[i]] = 1;
     if (model.candidate_queue.size() > peak_candidates) peak_candidates = model.candidate_queue.size();
     if (trace && (model.last_candidates.size() != 0 || next.valid))
@@ -2052,11 +2089,820 @@
     write_register(6'h02, 32'h31);
   endtask
 
+  // ---------------------------------------------------------------- first hop stop
+
+  // the activity that a case expects of the model, by cycle from the start of its recording; the
+  // grants are kept by 2 * cycle + bank, and the hop requests and stops by 2 * cycle + thread
+  int          planned_grant[int];
+  bit          planned_ask[int];
+  bit          planned_stop[int];
+  string       planned_candidates[int];
+  int          planned_sent[bit [41:0]];
+  bit          planned_unsent[bit [41:0]];
+  bit [31:0]   recording_hops;
+
+  function automatic string grant_name(int grant);
+    case (grant)
+      GRANT_NONE: return "nothing";
+      GRANT_LOOKUP: return "a lookup";
+      GRANT_HOP_0: return "a hop of thread 0";
+      GRANT_HOP_1: return "a hop of thread 1";
+      GRANT_READ: return "a training read";
+      GRANT_WRITE: return "a training write";
+      default: return "?";
+    endcase
+  endfunction
+
+  function automatic void name_line(bit [47:0] f, string name);
+    line_name[f[47:6]] = name;
+  endfunction
+
+  function automatic void plan_clear();
+    planned_grant.delete();
+    planned_ask.delete();
+    planned_stop.delete();
+    planned_candidates.delete();
+    planned_sent.delete();
+    planned_unsent.delete();
+  endfunction
+
+  function automatic void plan_lookup(int offset, bit [47:0] f);
+    planned_grant[2 * offset + model.bank_of(f[47:6])] = GRANT_LOOKUP;
+  endfunction
+
+  // a hop of thread t that asks for the bank of f in this cycle and is granted
+  function automatic void plan_hop(int offset, bit t, bit [47:0] f);
+    planned_grant[2 * offset + model.bank_of(f[47:6])] = t ? GRANT_HOP_1 : GRANT_HOP_0;
+    planned_ask[2 * offset + t] = 1;
+  endfunction
+
+  function automatic void plan_training(int offset, bit [47:0] caller, int grant);
+    planned_grant[2 * offset + model.bank_of(caller[47:6])] = grant;
+  endfunction
+
+  function automatic void plan_candidates(int offset, bit [47:0] lines[$]);
+    bit [41:0] candidates[$];
+    foreach (lines[i]) candidates.push_back(lines[i][47:6]);
+    planned_candidates[offset] = line_list(candidates);
+  endfunction
+
+  // f on the prefetch port in this cycle, or never
+  function automatic void plan_sent(int offset, bit [47:0] f);
+    planned_sent[f[47:6]] = offset;
+  endfunction
+
+  function automatic void plan_stop(int offset, bit t);
+    planned_stop[2 * offset + t] = 1;
+  endfunction
+
+  function automatic void plan_unsent(bit [47:0] f);
+    planned_unsent[f[47:6]] = 1;
+  endfunction
+
+  // The events that a case queues next are driven from cycle 0 of the recording on, one a cycle.
+  task automatic record_start();
+    read_register(6'(6'h10 + WALK_HOPS), recording_hops);
+    record_begin();
+  endtask
+
+  task automatic record_begin();
+    seen_line.delete();
+    @(posedge clk_core);
+    activity.delete();
+    recording = 1;
+    recording_start = cycle;
+  endtask
+
+  // the cycle of the recording in which an event queued now is driven
+  function automatic int record_cycle();
+    return int'(cycle - recording_start) + event_queue.size();
+  endfunction
+
+  // Every cycle up to the quiet point must show the planned grants, hop requests, stops and
+  // candidates and nothing else, the walk counter must rise with each planned hop grant, and
+  // the block must send the planned lines in their cycles and count the same hops. A core reset
+  // in the recording zeroes both counts, so only the hops planned after it are counted then.
+  task automatic record_check(string name);
+    int hops;
+    int total;
+    int change;
+    int last_reset;
+    bit [31:0] base;
+    wait_quiet();
+    recording = 0;
+
+    last_reset = -1;
+    foreach (activity[k]) if (activity[k].reset) last_reset = k;
+    total = 0;
+    foreach (planned_grant[key])
+      if (planned_grant[key] inside {GRANT_HOP_0, GRANT_HOP_1} && key / 2 > last_reset) total++;
+    hops = 0;
+    base = recording_hops;
+    foreach (activity[k]) begin
+      string found;
+      string expected;
+      found = "";
+      expected = "";
+      if (activity[k].reset) begin
+        hops = 0;
+        base = 0;
+      end
+      for (int b = 0; b < 2; b++) begin
+        int grant;
+        grant = planned_grant.exists(2 * k + b) ? planned_grant[2 * k + b] : GRANT_NONE;
+        if (grant == GRANT_HOP_0 || grant == GRANT_HOP_1) hops++;
+        if (activity[k].grant[b] != grant)
+          found = {found, $sformatf(" bank %0d granted %s, %s planned;", b, grant_name(activity[k].grant[b]), grant_name(grant))};
+      end
+      for (int t = 0; t < 2; t++) begin
+        bit ask;
+        bit stop;
+        ask = planned_ask.exists(2 * k + t);
+        stop = planned_stop.exists(2 * k + t);
+        if (activity[k].asked[t] != ask)
+          found = {found, $sformatf(" thread %0d's hop %s;", t, ask ? "did not ask" : "asked")};
+        if (activity[k].stopped[t] != stop)
+          found = {found, $sformatf(" thread %0d's walk %s;", t, stop ? "did not stop" : "stopped")};
+      end
+      if (activity[k].hops - base != hops)
+        found = {found, $sformatf(" %0d walk hops counted, %0d planned;", activity[k].hops - base, hops)};
+      expected = planned_candidates.exists(k) ? planned_candidates[k] : "none";
+      if (activity[k].candidates != expected)
+        found = {found, $sformatf(" candidates %s, %s planned;", activity[k].candidates, expected)};
+      if (found != "") begin
+        fail($sformatf("%s, cycle %0d:%s", name, k, found));
+        break;
+      end
+    end
+    foreach (planned_grant[key]) if (key / 2 >= activity.size()) fail($sformatf("%s: cycle %0d not reached", name, key / 2));
+
+    foreach (planned_sent[line]) begin
+      string label;
+      label = line_name.exists(line) ? line_name[line] : $sformatf("%h", line);
+      if (!seen_line.exists(line)) fail($sformatf("%s: %s not sent, planned in cycle %0d", name, label, planned_sent[line]));
+      else if (int'(seen_cycle[line] - recording_start) != planned_sent[line])
+        fail($sformatf("%s: %s sent in cycle %0d, planned in %0d", name, label, seen_cycle[line] - recording_start, planned_sent[line]));
+    end
+    foreach (planned_unsent[line])
+      if (seen_line.exists(line)) fail($sformatf("%s: %s sent", name, line_name.exists(line) ? line_name[line] : "a line"));
+
+    counter_change(WALK_HOPS, base, change);
+    expect_true(change == total, $sformatf("%s: the block counted %0d walk hops, %0d planned", name, change, total));
+    plan_clear();
+    line_name.delete();
+  endtask
+
+  function automatic bit [47:0] lone_in_bank(ref bit [8:0] used[$], input int bank);
+    bit [47:0] f;
+    do begin
+      f = lone_function(used);
+    end while (model.bank_of(f[47:6]) != bank);
+    return f;
+  endfunction
+
+  // A lists B, a function of A's own set, in slot 0 and C in slot 1, and B lists D and E
+  task automatic train_first_stop(bit t, bit [47:0] a, bit [47:0] b, bit [47:0] c, bit [47:0] d, bit [47:0] e);
+    train_call(t, a);
+    train_call(t, b);
+    train_call(t, d);
+    train_return(t);
+    train_call(t, e);
+    repeat (2) train_return(t);
+    train_call(t, c);
+    repeat (2) train_return(t);
+  endtask
+
+  task automatic first_stop_functions(ref bit [8:0] used[$], output bit [47:0] a, output bit [47:0] b,
+                                      output bit [47:0] c, output bit [47:0] d, output bit [47:0] e);
+    a = lone_function(used);
+    b = same_set(a);
+    c = lone_function(used);
+    d = lone_function(used);
+    e = lone_function(used);
+    name_line(a, "A");
+    name_line(b, "B");
+    name_line(c, "C");
+    name_line(d, "D");
+    name_line(e, "E");
+  endtask
+
+  // The call of A starts a walk whose first hop, B, stops: A's candidates B and C are sent in
+  // cycle n+6, and B is never read, at walk depths 1, 2 and 3.
+  task automatic first_hop(bit t, int depth);
+    bit [8:0] used[$];
+    bit [47:0] a, b, c, d, e;
+    first_stop_functions(used, a, b, c, d, e);
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) train_first_stop(t, a, b, c, d, e);
+    write_register(6'h01, 32'h17);
+    write_register(6'h02, 32'(depth << 4 | 1));
+
+    record_start();
+    call(t, a);
+    return_from(t);
+    plan_lookup(2, a);
+    plan_candidates(4, '{b, c});
+    plan_stop(4, t);
+    plan_sent(6, b);
+    plan_sent(6, c);
+    plan_unsent(d);
+    plan_unsent(e);
+    record_check($sformatf("first hop at depth %0d, thread %0d", depth, t));
+
+    write_register(6'h01, 32'h1f);
+    write_register(6'h02, 32'h31);
+  endtask
+
+  // A's row, in use in cycle r, stops the walk's first hop, and another walk of the thread has
+  // a row in use in r (gap 0) or starts in r+gap, up to r+4. With gap 0, X's walk reads P in r-2
+  // and P's row is dropped in r. Otherwise Y's walk reads P from the cycle after its start, as
+  // from an ended walk, and goes on to R. Training is off while the walks run.
+  task automatic first_new_walk(bit t, int gap);
+    bit [8:0] used[$];
+    bit [47:0] a, b, c, d, e, w, p, r, s;
+    int n;
+    int start;
+    first_stop_functions(used, a, b, c, d, e);
+    w = lone_function(used);
+    p = lone_in_bank(used, 1 - model.bank_of(a[47:6]));
+    r = lone_function(used);
+    s = lone_function(used);
+    name_line(w, gap == 0 ? "X" : "Y");
+    name_line(p, "P");
+    name_line(r, "R");
+    name_line(s, "S");
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_first_stop(t, a, b, c, d, e);
+      train_call(t, w);
+      train_call(t, p);
+      train_call(t, r);
+      train_return(t);
+      train_call(t, s);
+      repeat (3) train_return(t);
+    end
+    write_register(6'h01, 32'h17);
+    write_register(6'h02, 32'h31);
+
+    record_start();
+    if (gap == 0) begin
+      n = 3;
+      call(t, w);
+      return_from(t);
+      idle_cycles(1);
+      call(t, a);
+      return_from(t);
+      plan_lookup(2, w);
+      plan_candidates(4, '{p});
+      plan_hop(5, t, p);
+      plan_sent(6, p);
+      plan_unsent(r);
+      plan_unsent(s);
+    end else begin
+      n = 0;
+      call(t, a);
+      if (gap >= 2) begin
+        return_from(t);
+        idle_cycles(gap - 2);
+      end
+      call(t, w);
+      return_from(t);
+      if (gap == 1) return_from(t);
+      start = n + 4 + gap;
+      plan_lookup(n + 2 + gap, w);
+      plan_candidates(start, '{p});
+      plan_hop(start + 1, t, p);
+      plan_candidates(start + 3, '{r, s});
+      plan_hop(start + 4, t, r);
+      plan_sent(start + 2, p);
+      plan_sent(start + 5, r);
+      plan_sent(start + 5, s);
+    end
+    plan_lookup(n + 2, a);
+    plan_candidates(n + 4, '{b, c});
+    plan_stop(n + 4, t);
+    plan_sent(n + 6, b);
+    plan_sent(n + 6, c);
+    plan_unsent(d);
+    plan_unsent(e);
+    record_check($sformatf("first hop stopped with a new walk in r+%0d, thread %0d", gap, t));
+
+    write_register(6'h01, 32'h1f);
+  endtask
+
+  // A's row stops thread t's first hop B in cycle r = n+4 while the other thread's walk Y, P,
+  // Q asks for A's bank in r+1 with its hop Q. Q is granted in r+1, as if t had no walk, and
+  // its callees V and U are sent in r+5.
+  task automatic first_other_thread(bit t);
+    bit [8:0] used[$];
+    bit [47:0] a, b, c, d, e, y, p, q, v, u;
+    first_stop_functions(used, a, b, c, d, e);
+    y = lone_function(used);
+    p = lone_in_bank(used, 1 - model.bank_of(a[47:6]));
+    q = lone_in_bank(used, model.bank_of(a[47:6]));
+    v = lone_function(used);
+    u = lone_function(used);
+    name_line(y, "Y");
+    name_line(p, "P");
+    name_line(q, "Q");
+    name_line(v, "V");
+    name_line(u, "U");
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_first_stop(t, a, b, c, d, e);
+      train_call(!t, y);
+      train_call(!t, p);
+      train_call(!t, q);
+      train_call(!t, v);
+      train_return(!t);
+      train_call(!t, u);
+      repeat (4) train_return(!t);
+    end
+    write_register(6'h01, 32'h17);
+    write_register(6'h02, 32'h31);
+
+    record_start();
+    call(!t, y);
+    return_from(!t);
+    idle_cycles(1);
+    call(t, a);
+    return_from(t);
+    plan_lookup(2, y);
+    plan_candidates(4, '{p});
+    plan_hop(5, !t, p);
+    plan_lookup(5, a);
+    plan_candidates(7, '{b, c, q});
+    plan_stop(7, t);
+    plan_hop(8, !t, q);
+    plan_candidates(10, '{v, u});
+    plan_hop(11, !t, v);
+    plan_sent(6, p);
+    plan_sent(9, b);
+    plan_sent(9, c);
+    plan_sent(10, q);
+    plan_sent(12, v);
+    plan_sent(12, u);
+    plan_unsent(d);
+    plan_unsent(e);
+    record_check($sformatf("first hop beside the other thread's hop, thread %0d", t));
+
+    write_register(6'h01, 32'h1f);
+  endtask
+
+  // The rows in use in cycle r = n+4 stop thread t's first hop B and the other thread's second
+  // hop Q, B on bank a and Q on the other bank. The other thread's Y, on bank a, is at position 1 when it
+  // calls Z, and that training read is granted on bank a in r+1, so Y's slot 2 (V) is sent in
+  // r+5. Before it, Y's call of M trains slot 0, which lowers Y's confidence by one.
+  task automatic first_both_stop(bit t);
+    bit [8:0] used[$];
+    bit [47:0] a, b, c, d, e, y, p, q, w, v, m, z;
+    int bank;
+    first_stop_functions(used, a, b, c, d, e);
+    bank = model.bank_of(a[47:6]);
+    y = lone_in_bank(used, bank);
+    p = lone_in_bank(used, 1 - bank);
+    q = same_set(p);
+    w = lone_function(used);
+    v = lone_function(used);
+    m = lone_in_bank(used, 1 - bank);
+    z = lone_in_bank(used, 1 - bank);
+    name_line(y, "Y");
+    name_line(p, "P");
+    name_line(q, "Q");
+    name_line(w, "W");
+    name_line(v, "V");
+    name_line(m, "M");
+    name_line(z, "Z");
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_first_stop(t, a, b, c, d, e);
+      train_call(!t, y);
+      train_call(!t, p);
+      train_call(!t, q);
+      repeat (2) train_return(!t);
+      train_call(!t, w);
+      train_return(!t);
+      train_call(!t, v);
+      repeat (2) train_return(!t);
+    end
+    write_register(6'h02, 32'h31);
+
+    record_start();
+    call(!t, y);
+    call(!t, m);
+    return_from(!t);
+    call(t, a);
+    return_from(t);
+    idle_cycles(1);
+    call(!t, z);
+    repeat (2) return_from(!t);
+    plan_lookup(2, y);
+    plan_training(3, y, GRANT_READ);
+    plan_lookup(3, m);
+    plan_candidates(4, '{p, w});
+    plan_lookup(5, a);
+    plan_hop(5, !t, p);
+    plan_candidates(5, '{w});
+    plan_training(6, y, GRANT_WRITE);
+    plan_candidates(7, '{b, c, q});
+    plan_stop(7, t);
+    plan_stop(7, !t);
+    plan_training(8, y, GRANT_READ);
+    plan_lookup(8, z);
+    plan_candidates(10, '{v});
+    plan_training(11, y, GRANT_WRITE);
+    plan_sent(6, p);
+    plan_sent(6, w);
+    plan_sent(9, b);
+    plan_sent(9, c);
+    plan_sent(10, q);
+    plan_sent(12, v);
+    plan_unsent(d);
+    plan_unsent(e);
+    record_check($sformatf("first and second hops stopped in one cycle, thread %0d first", t));
+  endtask
+
+  // Calls in seven cycles running, the threads taking turns, each of a set of its own: N0 to N6,
+  // with A in cycle 2 on thread t. A lists B and C, and B lists D and E. B is in A's own set
+  // (offset 0), so that the first hop stops, or in the set of the call before A (offset -1) or
+  // after it (offset 1), whose index the lookup stages hold a cycle before or after A's. Then the
+  // walk makes B in r+1 and D in r+4, and the lookups of r+1 and r+2 use the other bank.
+  task automatic first_carry(bit t, int offset);
+    bit [8:0] used[$];
+    bit [47:0] a, b, c, d, e;
+    bit [47:0] calls[7];
+    int bank;
+    a = lone_function(used);
+    c = lone_function(used);
+    d = lone_function(used);
+    e = lone_function(used);
+    foreach (calls[i]) if (i != 2 && i < 5) calls[i] = lone_function(used);
+    calls[2] = a;
+    b = same_set(calls[2 + offset]);
+    bank = model.bank_of(b[47:6]);
+    for (int i = 5; i < 7; i++) calls[i] = offset == 0 ? lone_function(used) : lone_in_bank(used, 1 - bank);
+    name_line(a, "A");
+    name_line(b, "B");
+    name_line(c, "C");
+    name_line(d, "D");
+    name_line(e, "E");
+    foreach (calls[i]) if (i != 2) name_line(calls[i], $sformatf("N%0d", i));
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) train_first_stop(t, a, b, c, d, e);
+    write_register(6'h01, 32'h17);
+    write_register(6'h02, 32'h31);
+
+    record_start();
+    foreach (calls[i]) call(i % 2 == 0 ? t : !t, calls[i]);
+    for (int i = 0; i < 7; i++) return_from(i % 2 == 0 ? t : !t);
+    foreach (calls[i]) plan_lookup(i + 2, calls[i]);
+    plan_candidates(6, '{b, c});
+    plan_sent(8, b);
+    plan_sent(8, c);
+    if (offset == 0) begin
+      plan_stop(6, t);
+      plan_unsent(d);
+      plan_unsent(e);
+    end else begin
+      plan_hop(7, t, b);
+      plan_candidates(9, '{d, e});
+      plan_hop(10, t, d);
+      plan_sent(11, d);
+      plan_sent(11, e);
+    end
+    record_check($sformatf("first hop with a call in every cycle, B in the set of the call %s, thread %0d",
+                           offset == 0 ? "itself" : offset < 0 ? "before" : "after", t));
+
+    write_register(6'h01, 32'h1f);
+  endtask
+
+  // X's walk has its first hop P granted in g, and Y's walk replaces it in g+1. P's row, in use
+  // in r = g+2, lists Q of P's own set and R, and it is ignored: it gives no candidate and stops
+  // nothing. Y's first hop U, loaded in g+1, asks in r and goes on to K, or (stopped) U is in Y's
+  // set and Y's row stops it in g+1.
+  task automatic first_in_flight(bit t, bit stopped);
+    bit [8:0] used[$];
+    bit [47:0] x, p, q, r, y, u, v, k;
+    x = lone_function(used);
+    p = lone_function(used);
+    q = same_set(p);
+    r = lone_function(used);
+    y = lone_function(used);
+    u = stopped ? same_set(y) : lone_function(used);
+    v = lone_function(used);
+    k = lone_function(used);
+    name_line(x, "X");
+    name_line(p, "P");
+    name_line(q, "Q");
+    name_line(r, "R");
+    name_line(y, "Y");
+    name_line(u, "U");
+    name_line(v, "V");
+    name_line(k, "K");
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_call(t, x);
+      train_call(t, p);
+      train_call(t, q);
+      train_return(t);
+      train_call(t, r);
+      repeat (3) train_return(t);
+      train_call(t, y);
+      train_call(t, u);
+      train_call(t, k);
+      repeat (2) train_return(t);
+      train_call(t, v);
+      repeat (2) train_return(t);
+    end
+    write_register(6'h01, 32'h17);
+    write_register(6'h02, 32'h31);
+
+    record_start();
+    call(t, x);
+    return_from(t);
+    call(t, y);
+    return_from(t);
+    plan_lookup(2, x);
+    plan_candidates(4, '{p});
+    plan_lookup(4, y);
+    plan_hop(5, t, p);
+    plan_candidates(6, '{u, v});
+    plan_sent(6, p);
+    plan_sent(8, u);
+    plan_sent(8, v);
+    plan_unsent(q);
+    plan_unsent(r);
+    if (stopped) begin
+      plan_stop(6, t);
+      plan_unsent(k);
+    end else begin
+      plan_hop(7, t, u);
+      plan_candidates(9, '{k});
+      plan_hop(10, t, k);
+      plan_sent(11, k);
+    end
+    record_check($sformatf("first hop of a walk that replaced one with a hop in flight%s, thread %0d",
+                           stopped ? ", stopped" : "", t));
+
+    write_register(6'h01, 32'h1f);
+  endtask
+
+  // A, in row 255 of its bank, lists B of its own set before a core reset. From the sweep's row
+  // 248 on, thread t calls A in cycle 0 and the other thread Z in cycle 1, and neither makes a
+  // lookup. The sweep writes its last row in cycle 7. The other thread's call of Y in cycle 6 is
+  // refused, so Z does not learn Y, and thread t's call of B in cycle 7 is the first accepted: its
+  // lookup misses, A learns B at confidence 1, and A's call in cycle 12 stops the first hop B.
+  task automatic first_after_sweep(bit t);
+    bit [8:0] used[$];
+    bit [47:0] a, b, c, d, e, z, y;
+    a = function_in_set(t, 8'hff, REGION);
+    used.push_back({8'hff, t});
+    b = same_set(a);
+    c = lone_function(used);
+    d = lone_function(used);
+    e = lone_function(used);
+    z = lone_function(used);
+    y = lone_function(used);
+    name_line(a, "A");
+    name_line(b, "B");
+    name_line(c, "C");
+    name_line(d, "D");
+    name_line(e, "E");
+    name_line(z, "Z");
+    name_line(y, "Y");
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) train_first_stop(t, a, b, c, d, e);
+    wait_quiet();
+    core_reset(3);
+
+    // the ring node sees the core leave its reset up to three ring cycles late
+    core_wait(32);
+    write_register(6'h02, 32'h31);
+    recording_hops = 0;
+    if (!model.sweep_running || model.sweep_row > 247) fail("first hop after the sweep: the sweep passed row 247 before the case");
+    while (model.sweep_row != 247) @(posedge clk_core);
+
+    record_begin();
+    call(t, a);
+    call(!t, z);
+    idle_cycles(4);
+    call(!t, y);
+    call(t, b);
+    repeat (2) return_from(t);
+    repeat (2) return_from(!t);
+    call(t, a);
+    return_from(t);
+    idle_cycles(4);
+    call(!t, z);
+    return_from(!t);
+    plan_lookup(9, b);
+    plan_training(10, a, GRANT_READ);
+    plan_training(13, a, GRANT_WRITE);
+    plan_lookup(14, a);
+    plan_candidates(16, '{b});
+    plan_stop(16, t);
+    plan_lookup(20, z);
+    plan_sent(18, b);
+    plan_unsent(c);
+    plan_unsent(d);
+    plan_unsent(e);
+    plan_unsent(y);
+    record_check($sformatf("first hop after the sweep, thread %0d", t));
+    expect_true(model.sweep_running == 0, "first hop after the sweep: sweep still running");
+  endtask
+
+  // A's row stops the first hop B in cycle r = 4, and the core reset is asserted in the stop
+  // cycle r+1. B and C, taken by the filter in r+1, are not sent, no hop is made or counted, and
+  // after the sweep A's lookup misses, since every tag row was cleared.
+  task automatic first_reset_stop(bit t);
+    bit [8:0] used[$];
+    bit [47:0] a, b, c, d, e;
+    int m;
+    first_stop_functions(used, a, b, c, d, e);
+
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) train_first_stop(t, a, b, c, d, e);
+    write_register(6'h01, 32'h17);
+    write_register(6'h02, 32'h31);
+
+    record_start();
+    call(t, a);
+    return_from(t);
+    core_wait(5);
+    core_reset_request = 1;
+    core_wait(3);
+    core_reset_request = 0;
+    wait_sweep();
+    m = record_cycle();
+    call(t, a);
+    return_from(t);
+    plan_lookup(2, a);
+    plan_candidates(4, '{b, c});
+    plan_stop(4, t);
+    plan_lookup(m + 2, a);
+    plan_unsent(b);
+    plan_unsent(c);
+    plan_unsent(d);
+    plan_unsent(e);
+    record_check($sformatf("core reset in the stop cycle, thread %0d", t));
+  endtask
+
+  // cases for logic outside the ECO
+
+  // Every other case's lines have bit 33 set, which both regions give. F and G lie in a region
+  // with that bit clear, and F must learn G.
+  task automatic training_region(bit t);
+    bit [47:0] f, g;
+    do f = random_function(11'h2a1); while (model.tag_ram[model.bank_of(f[47:6])][model.row_of(f[47:6])] != 0);
+    g = random_function(11'h2a1);
+    seen_line.delete();
+    write_register(6'h01, 32'h0f);
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      train_call(t, f);
+      train_call(t, g);
+      repeat (2) train_return(t);
+    end
+    write_register(6'h02, 32'h31);
+    call(t, f);
+    return_from(t);
+    wait_quiet();
+    expect_true(sent(g), $sformatf("training with line bit 33 clear, thread %0d: G not sent", t));
+    write_register(6'h01, 32'h1f);
+  endtask
+
+  // A full stack of 40 frames, each return fold with bit 12 set, and every return address given
+  // back: no return mismatch on any frame of either thread.
+  task automatic deep_stack();
+    bit [31:0] previous;
+    int change;
+    int frames;
+    for (int t = 0; t < 2; t++) begin
+      stack_count(t, frames);
+      expect_true(frames == 0, $sformatf("full stacks: thread %0d starts with %0d frames", t, frames));
+    end
+    read_register(6'(6'h10 + RETURN_MISMATCHES), previous);
+    write_register(6'h01, 32'h19);
+    for (int t = 0; t < 2; t++) begin
+      repeat (STACK_DEPTH) begin
+        bit [47:0] address;
+        address = {REGION, 37'(pick.next())};
+        address[12] = 1'b1 ^ address[28] ^ address[44];
+        queue_event(t, EVENT_CALL, random_function(REGION), address);
+      end
+      repeat (STACK_DEPTH) return_from(t);
+    end
+    counter_change(RETURN_MISMATCHES, previous, change);
+    expect_true(change == 0, $sformatf("full stacks with fold bit 12 set: %0d return mismatches", change));
+    write_register(6'h01, 32'h1f);
+  endtask
+
+  // Walks off and credits held back: G1 to G4 send eight lines, and G5's L and M wait in output
+  // queue entries 0 and 1, with line bit 29 set. G6 lists M and L with that bit clear, which are
+  // no duplicates, so each entry is compared with the other candidate lane. Then H1 to H5 fill
+  // the queue again and a core reset empties it, so nothing is sent after the reset.
+  task automatic output_queue();
+    bit [47:0] callers[11];
+    bit [47:0] callees[11][2];
+    bit [8:0] used[$];
+    bit [47:0] line_29;
+    foreach (callers[i]) begin
+      callers[i] = lone_function(used);
+      for (int slot = 0; slot < 2; slot++) callees[i][slot] = random_function(REGION);
+    end
+    for (int slot = 0; slot < 2; slot++) begin
+      line_29 = callees[4][slot] | (48'h1 << 35);
+      callees[4][slot] = line_29;
+      callees[5][1 - slot] = line_29 & ~(48'h1 << 35);
+    end
+
+    write_register(6'h01, 32'h0f);
+    write_register(6'h02, 32'h37);
+    for (int pass = 0; pass < passes; pass++) begin
+      foreach (callers[i]) begin
+        train_call(0, callers[i]);
+        train_call(0, callees[i][0]);
+        train_return(0);
+        train_call(0, callees[i][1]);
+        repeat (2) train_return(0);
+      end
+    end
+    write_register(6'h01, 32'h07);
+    write_register(6'h02, 32'h31);
+
+    seen_line.delete();
+    credit_mode = 1;
+    for (int i = 0; i < 6; i++) begin
+      call(i % 2, callers[i]);
+      return_from(i % 2);
+    end
+    drain();
+    core_wait(20);
+    credit_mode = 0;
+    wait_quiet();
+    expect_true(sent(callees[4][0]) && sent(callees[4][1]) && sent(callees[5][0]) && sent(callees[5][1]), "output queue: L or M not sent");
+
+    credit_mode = 1;
+    for (int i = 6; i < 11; i++) begin
+      call(i % 2, callers[i]);
+      return_from(i % 2);
+    end
+    drain();
+    core_wait(20);
+    expect_true(model.output_queue.size() != 0, "output queue: empty at the core reset");
+    core_reset(3);
+    credit_mode = 0;
+    wait_sweep();
+    wait_quiet();
+  endtask
+
+  // An error response carries the request's data for a write and 0 for a read: an unlisted
+  // address, a write to STATUS, a read in flight when a core reset is asserted and a read of a
+  // counter during the reset.
+  task automatic error_data();
+    bit [1:0] status;
+    bit [31:0] value;
+    int latency;
+    bit [47:0] response;
+    int unsigned sent_cycle;
+    int unsigned when;
+    ring_access(0, 6'h3f, 0, status, value, latency);
+    expect_true(status == STATUS_ERROR && value == 0, $sformatf("read of 3f: status %0d data %h", status, value));
+    ring_access(1, 6'h03, 32'h5a5a_5a5a, status, value, latency);
+    expect_true(status == STATUS_ERROR && value == 32'h5a5a_5a5a, $sformatf("write of 03: status %0d data %h", status, value));
+
+    write_register(6'h01, 32'h0b);
+    ring_received.delete();
+    ring_settle();
+    ring_send(frame(0, 0, STATUS_REQUEST, 6'h01, 0), sent_cycle);
+    core_reset_request = 1;
+    ring_wait_response(200, response, when);
+    expect_true(response[39:38] == STATUS_ERROR ? response[31:0] == 0 : response[39:38] == STATUS_OK && response[31:0] == 32'h0b,
+                $sformatf("read in flight at a core reset: response %h", response));
+    ring_access(0, 6'h10, 0, status, value, latency);
+    expect_true(status == STATUS_ERROR && value == 0, $sformatf("read in a core reset: status %0d data %h", status, value));
+    core_wait(20);
+    core_reset_request = 0;
+    wait_sweep();
+    check_registers();
+  endtask
+
   // +case=NAME runs one case. The whole run ends with the recursion run's sequence, because
   // this run takes the recursion run's place in a run list that is full.
   task automatic run_recursion_stop();
     string cases[$] = '{"second_hop", "own_way", "third_hop", "new_walk_0", "new_walk_1", "new_walk_2",
-                        "direct", "limit", "same_line", "way_2", "threads"};
+                        "direct", "limit", "same_line", "way_2", "threads",
+                        "first_hop_1", "first_hop_2", "first_hop_3", "first_new_walk_0", "first_new_walk_1",
+                        "first_new_walk_2", "first_other_thread", "first_both_stop", "first_carry_stop",
+                        "first_carry_made", "first_new_walk_late", "first_in_flight", "first_after_sweep",
+                        "first_reset_stop", "training_region", "deep_stack", "output_queue", "error_data"};
     string selected;
     bit known;
     if (!$value$plusargs("case=%s", selected)) selected = "all";
@@ -2077,6 +2923,42 @@
       if (selected == "all" || selected == "way_2") allocate_way_2(t);
     end
     if (selected == "all" || selected == "threads") stop_beside_other_thread();
+
+    // release 1.1's first hop stop, after the cases of release 1.0 so that these draw the same functions
+    for (int t = 0; t < 2; t++) begin
+      for (int depth = 1; depth <= 3; depth++)
+        if (selected == "all" || selected == $sformatf("first_hop_%0d", depth)) first_hop(t, depth);
+      for (int gap = 0; gap <= 2; gap++)
+        if (selected == "all" || selected == $sformatf("first_new_walk_%0d", gap)) first_new_walk(t, gap);
+      if (selected == "all" || selected == "first_other_thread") first_other_thread(t);
+      if (selected == "all" || selected == "first_both_stop") first_both_stop(t);
+      if (selected == "all" || selected == "first_carry_stop") first_carry(t, 0);
+      if (selected == "all" || selected == "first_carry_made") begin
+        first_carry(t, -1);
+        first_carry(t, 1);
+      end
+      if (selected == "all" || selected == "first_new_walk_late") begin
+        first_new_walk(t, 3);
+        first_new_walk(t, 4);
+      end
+      if (selected == "all" || selected == "first_in_flight") begin
+        first_in_flight(t, 0);
+        first_in_flight(t, 1);
+      end
+    end
+
+    for (int t = 0; t < 2; t++)
+      if (selected == "all" || selected == "training_region") training_region(t);
+    if (selected == "all" || selected == "deep_stack") deep_stack();
+
+    // each core reset clears the table, so these come last
+    for (int t = 0; t < 2; t++) begin
+      if (selected == "all" || selected == "first_after_sweep") first_after_sweep(t);
+      if (selected == "all" || selected == "first_reset_stop") first_reset_stop(t);
+    end
+    if (selected == "all" || selected == "output_queue") output_queue();
+    if (selected == "all" || selected == "error_data") error_data();
+    write_register(6'h01, 32'h1f);
     write_register(6'h02, 32'h32);
     if (selected == "all") run_recursion();
   endtask
@@ -2717,7 +3599,7 @@
     expect_true(response[39:38] == STATUS_ERROR ? response[31:0] == 0 : response[39:38] == STATUS_OK && response[31:0] == 32'h0b,
                 $sformatf("read in a core reset: response %h", response));
     ring_access(0, 6'h00, 0, status, value, latency);
-    expect_true(status == STATUS_OK && value == BLOCK_ID, "identification not answered in core reset");
+    expect_true(status == STATUS_OK && value == model.identification(), "identification not answered in core reset");
     ring_access(0, 6'h10, 0, status, value, latency);
     expect_true(status == STATUS_ERROR, "core register answered in core reset");
     core_wait(20);
@@ -2762,7 +3644,7 @@
     ring_reset_pin(1);
     ring_reset_pin(0);
     ring_access(0, 6'h00, 0, status, value, latency);
-    expect_true(status == STATUS_OK && value == BLOCK_ID, "identification after a ring reset in test mode");
+    expect_true(status == STATUS_OK && value == model.identification(), "identification after a ring reset in test mode");
     wait_sweep();
     check_registers();
     @(posedge clk_core);
@@ -2948,7 +3830,7 @@
 
     // identification, forwarded requests and responses
     ring_access(0, 6'h00, 0, status, value, latency);
-    expect_true(status == STATUS_OK && value == BLOCK_ID && latency == 1, "identification read");
+    expect_true(status == STATUS_OK && value == model.identification() && latency == 1, "identification read");
     ring_access(1, 6'h00, 32'h1234, status, value, latency);
     expect_true(status == STATUS_ERROR, "write to identification accepted");
     for (int hop = 1; hop < 4; hop++) begin
@@ -2998,7 +3880,7 @@
       #0.02;
       if (!take_frame(frame(0, 1, STATUS_BUSY, 6'h02, 32'h22), last_sent + 1))
         fail("second request not returned busy in its own slot");
-      if (trial == 1 && !take_frame(frame(0, 0, STATUS_OK, 6'h00, BLOCK_ID), when + 1))
+      if (trial == 1 && !take_frame(frame(0, 0, STATUS_OK, 6'h00, model.identification()), when + 1))
         fail("identification not answered in the next cycle while busy");
       ring_wait_response(200, response, when);
       expect_true(response[39:38] == STATUS_OK && response[37:32] == 6'h10 && response[31:0] == counter(EVENTS),
