module top_test;
  import cgp_pkg::*;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic [1:0]  ev_type = '0;
  logic [47:0] ev_target = '0;
  logic [47:0] ev_return = '0;
  logic        ev_thread = 1'b0;
  logic [5:0]  ev_tag = '0;
  logic [1:0]  pf_valid;
  logic [47:0] pf_addr0;
  logic [47:0] pf_addr1;
  logic [1:0]  cr_return = '0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [15:0] scan_out;

  always #0.625 clk_core = !clk_core;
  always #5 clk_ring = !clk_ring;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%t: %s", $time, what);
    end
  endtask

  // the L1I side returns every credit two cycles after its request
  int cycle = 0;
  int requests = 0;
  int call_cycle = -1;
  int latency = -1;
  bit [1:0] owed[2];

  localparam logic [47:0] MAIN = 48'h1230_0000_0000;
  localparam logic [47:0] CALLER = 48'h1230_0004_0000;
  localparam logic [47:0] FIRST = 48'h1230_0008_0000;
  localparam logic [47:0] SECOND = 48'h1230_000c_0000;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    requests <= requests + int'(pf_valid[0]) + int'(pf_valid[1]);
    owed[0] <= pf_valid;
    owed[1] <= owed[0];
    cr_return <= owed[1];
    if (pf_valid[0] && pf_addr0 == FIRST && latency < 0) latency <= cycle - call_cycle;
  end

  task automatic event_now(bit [1:0] kind, bit [47:0] target, bit [47:0] address, bit [5:0] tag);
    @(negedge clk_core);
    ev_valid = 1'b1;
    ev_type = kind;
    ev_target = target;
    ev_return = address;
    ev_tag = tag;
    if (kind == EVENT_CALL && target == CALLER) call_cycle = cycle;
    @(negedge clk_core);
    ev_valid = 1'b0;
    repeat (6) @(negedge clk_core);
  endtask

  // a busy answer is sent again
  task automatic ring_read(bit [5:0] address, output logic [47:0] response);
    response = {7'd0, 1'b0, STATUS_BUSY, address, 32'd0};
    for (int attempt = 0; attempt < 10 && response[39:38] == STATUS_BUSY; attempt++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = {7'd0, 1'b0, STATUS_REQUEST, address, 32'd0};
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      response = '0;
      for (int i = 0; i < 50 && !ring_out_valid; i++) @(negedge clk_ring);
      if (ring_out_valid) response = ring_out_data;
    end
  endtask

  initial begin
    logic [47:0] response;
    repeat (4) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_ring);

    ring_read(6'h03, response);
    check(response[39:38] == STATUS_OK && response[0] == 1'b1, $sformatf("STATUS during the sweep %h", response));
    repeat (300) @(negedge clk_core);
    ring_read(6'h03, response);
    check(response[39:38] == STATUS_OK && response[31:0] == 32'h0000_0080, $sformatf("STATUS after the sweep %h", response));
    ring_read(6'h00, response);
    check(response[31:0] == BLOCK_ID, "identification");

    // the caller calls two functions in turn until the table predicts them
    event_now(EVENT_CALL, MAIN, 48'h40, 6'd0);
    for (int i = 0; i < 4; i++) begin
      event_now(EVENT_CALL, CALLER, 48'h1230_0000_0040, 6'd1);
      event_now(EVENT_CALL, FIRST, 48'h1230_0004_0040, 6'd2);
      event_now(EVENT_RETURN, 48'h1230_0004_0040, 48'h0, 6'd3);
      event_now(EVENT_CALL, SECOND, 48'h1230_0004_0080, 6'd4);
      event_now(EVENT_RETURN, 48'h1230_0004_0080, 48'h0, 6'd5);
      event_now(EVENT_RETURN, 48'h1230_0000_0040, 48'h0, 6'd6);
    end
    repeat (20) @(negedge clk_core);

    check(latency == 6, $sformatf("first request %0d cycles after the call", latency));
    check(requests >= 2, $sformatf("%0d requests", requests));
    ring_read(6'h10, response);
    check(response[31:0] == 32'd25, $sformatf("EVENTS %0d", response[31:0]));
    ring_read(6'h18, response);
    check(response[31:0] != 32'd0, "LOOKUP_HITS");
    ring_read(6'h1f, response);
    check(response[31:0] == 32'(requests), $sformatf("REQUESTS %0d against %0d seen", response[31:0], requests));
    ring_read(6'h03, response);
    check(response[31:0] == 32'h0800_0180, $sformatf("STATUS at the end %h", response));
    check(scan_out == '0, "scan_out");

    $display("top: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $error("top test failed");
    $finish;
  end

endmodule
