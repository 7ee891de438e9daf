--- a/rtl/cgp_intake.sv
+++ b/rtl/cgp_intake.sv
@@ -369,10 +369,13 @@
   end
 
   // training offer
+  logic same_line;
   logic training_on;
 
+  assign same_line = event_target[ADDR_BITS-1:6] == current.entry[ADDR_BITS-1:6];
   assign training_on = enable && thread_enable[event_thread] && training_enable && !sweep_busy;
-  assign train_valid = is_call && has_top && !current.position[2] && same_region && training_on;
+  assign train_valid = is_call && has_top && !current.position[2] && same_region && !same_line
+                     && training_on;
   assign train_caller_line = current.entry[ADDR_BITS-1:6];
   assign train_position = current.position[1:0];
   assign train_callee_line = event_target[SLOT_BITS+5:6];
--- a/rtl/cgp_pkg.sv
+++ b/rtl/cgp_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [1:0] STATUS_ERROR = 2'd2;
   localparam logic [1:0] STATUS_BUSY = 2'd3;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4347_5001;
+  localparam logic [31:0] BLOCK_ID = 32'h4347_5002;
 
   function automatic logic [INDEX_BITS-1:0] set_index(input logic [LINE_BITS-1:0] line);
     set_index = line[8:0] ^ line[17:9] ^ line[26:18] ^ line[35:27] ^ {3'b000, line[41:36]};
--- a/rtl/cgp_table.sv
+++ b/rtl/cgp_table.sv
@@ -256,7 +256,7 @@
     .result_confidence (result_confidence),
     .result_slots      (result_slots),
     .hop_grant         (hop_grant),
-    .hop_request       (hop_request),
+    .hop_ask           (hop_request),
     .hop_index         (hop_index),
     .hop_tag           (hop_tag),
     .walk_start        (walk_start),
--- a/rtl/cgp_walker.sv
+++ b/rtl/cgp_walker.sv
@@ -19,7 +19,7 @@
   input  logic [1:0][63:0]                    result_slots,
 
   input  logic [1:0]                          hop_grant,
-  output logic [1:0]                          hop_request,
+  output logic [1:0]                          hop_ask,
   output logic [1:0][INDEX_BITS-1:0]          hop_index,
   output logic [1:0][TAG_BITS-1:0]            hop_tag,
   output logic [1:0]                          walk_start,
@@ -34,6 +34,9 @@
   logic [1:0][LINE_BITS-1:0]   next_line;
   logic [1:0][REGION_BITS-1:0] hop_region;
   logic [1:0][1:0]             hop_count;
+  logic [1:0]                  hop_request;
+  logic [1:0]                  stop_n;
+  logic [1:0][INDEX_BITS-1:0]  next_index;
 
   // start, result and next hop
   // a result that meets a new walk of its thread belongs to the old walk
@@ -46,6 +49,7 @@
       hop_load[thread] = walk_start[thread] | walk_continue[thread];
       next_line[thread] = walk_start[thread] ? start_line
                                              : {hop_region[thread], result_slots[thread][SLOT_BITS-1:0]};
+      next_index[thread] = set_index(next_line[thread]);
       candidate_valid[2*thread] = reach[thread] & result_slots[thread][31];
       candidate_valid[2*thread+1] = reach[thread] & result_slots[thread][63];
       candidate_line[2*thread] = {hop_region[thread], result_slots[thread][SLOT_BITS-1:0]};
@@ -53,6 +57,18 @@
     end
   end
 
+  // recursion stop
+  // A next hop that reads the set of the row in use is loaded but never asks, and its request
+  // clears in the next cycle. The flag has no reset because it only masks a request loaded in
+  // the cycle before, which the reset clears.
+  always_ff @(posedge clk) begin
+    for (int thread = 0; thread < 2; thread++) begin
+      stop_n[thread] <= ~(walk_continue[thread] & (next_index[thread] == hop_index[thread]));
+    end
+  end
+
+  assign hop_ask = hop_request & stop_n;
+
   // hop requests
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -63,7 +79,7 @@
         if (hop_load[thread]) begin
           hop_request[thread] <= 1'b1;
           hop_count[thread] <= walk_start[thread] ? 2'd1 : hop_count[thread] + 2'd1;
-        end else if (hop_grant[thread]) begin
+        end else if (hop_grant[thread] | ~stop_n[thread]) begin
           hop_request[thread] <= 1'b0;
         end
       end
@@ -85,7 +101,7 @@
 
     always_ff @(posedge hop_clk) begin
       region <= next_line[thread][LINE_BITS-1 -: REGION_BITS];
-      index <= set_index(next_line[thread]);
+      index <= next_index[thread];
       tag <= partial_tag(next_line[thread]);
     end
 
