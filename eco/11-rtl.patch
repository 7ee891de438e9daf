--- a/rtl/cgp_pkg.sv
+++ b/rtl/cgp_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [1:0] STATUS_ERROR = 2'd2;
   localparam logic [1:0] STATUS_BUSY = 2'd3;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4347_5002;
+  localparam logic [31:0] BLOCK_ID = 32'h4347_5003;
 
   function automatic logic [INDEX_BITS-1:0] set_index(input logic [LINE_BITS-1:0] line);
     set_index = line[8:0] ^ line[17:9] ^ line[26:18] ^ line[35:27] ^ {3'b000, line[41:36]};
--- a/rtl/cgp_table.sv
+++ b/rtl/cgp_table.sv
@@ -36,6 +36,8 @@
   logic [REGION_BITS-1:0]             read_region;
   logic                               result_thread;
   logic [REGION_BITS-1:0]             result_region;
+  logic [INDEX_BITS-1:0]              read_index;
+  logic [INDEX_BITS-1:0]              result_index;
 
   logic [1:0]                         lookup_request;
   logic [1:0][1:0]                    hop_request_bank;
@@ -105,8 +107,10 @@
   always_ff @(posedge clk) begin
     read_thread <= lookup_thread;
     read_region <= lookup_line;
+    read_index <= lookup_index;
     result_thread <= read_thread;
     result_region <= read_region;
+    result_index <= read_index;
   end
 
   // bank requests
@@ -251,6 +255,7 @@
     .start_valid       (candidate_valid[0]),
     .start_thread      (result_thread),
     .start_line        (candidate_line[0]),
+    .start_index       (result_index),
     .result_valid      (result_valid),
     .result_hit        (result_hit),
     .result_confidence (result_confidence),
--- a/rtl/cgp_walker.sv
+++ b/rtl/cgp_walker.sv
@@ -12,6 +12,7 @@
   input  logic                                start_valid,
   input  logic                                start_thread,
   input  logic [LINE_BITS-1:0]                start_line,
+  input  logic [INDEX_BITS-1:0]               start_index,
 
   input  logic [1:0]                          result_valid,
   input  logic [1:0]                          result_hit,
@@ -58,12 +59,13 @@
   end
 
   // recursion stop
-  // A next hop that reads the set of the row in use is loaded but never asks, and its request
-  // clears in the next cycle. The flag has no reset because it only masks a request loaded in
-  // the cycle before, which the reset clears.
+  // A hop that reads the set of the row in use is loaded but never asks, and its request clears
+  // in the next cycle. For a first hop the row in use is the lookup's. The flag has no reset
+  // because it only masks a request loaded in the cycle before, which the reset clears.
   always_ff @(posedge clk) begin
     for (int thread = 0; thread < 2; thread++) begin
-      stop_n[thread] <= ~(walk_continue[thread] & (next_index[thread] == hop_index[thread]));
+      stop_n[thread] <= ~((walk_continue[thread] & (next_index[thread] == hop_index[thread]))
+                          | (walk_start[thread] & (next_index[thread] == start_index)));
     end
   end
 
