`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_RING_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 320;
  localparam int BURST_ROUNDS = 12;
  localparam int TAIL_CYCLES = 200;
  localparam int MAX_REPORTED = 10;
  localparam bit [47:0] REGION = 48'h1234_8000_0000;

  // inputs start known, only the design's registers start unknown
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic [1:0]  ev_type = 2'd0;
  logic [47:0] ev_target = '0;
  logic [47:0] ev_return = '0;
  logic        ev_thread = 1'b0;
  logic [5:0]  ev_tag = '0;
  logic [1:0]  cr_return = 2'd0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  logic [1:0]  pf_valid;
  logic [47:0] pf_addr0;
  logic [47:0] pf_addr1;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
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

  // clocks: 800 MHz core, 100 MHz ring
  always #0.625 clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // watchdog
  initial begin
    #5000;
    $error("XPROP FAIL watchdog");
    $finish;
  end

  // Outputs are sampled in the middle of each cycle. Checking starts on the third edge
  // of each clock inside the reset, once the synchronizer has asserted the internal reset.
  int unsigned core_edges = 0;
  int unsigned ring_edges = 0;
  bit          core_released = 1'b0;
  bit          ring_released = 1'b0;
  int unsigned core_checks [2];
  int unsigned ring_checks [2];
  int unsigned lines = 0;
  int unsigned responses = 0;
  int          errors = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_ring) ring_edges++;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $error("XPROP FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_edges >= 3) begin
      if ($isunknown(pf_valid)) begin
        fail($sformatf("pf_valid is %b%s", pf_valid, core_released ? "" : " in the core reset"));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b%s", scan_out, core_released ? "" : " in the core reset"));
      end
      core_checks[core_released]++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_edges >= 3) begin
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid is %b%s", ring_out_valid, ring_released ? "" : " in the ring reset"));
      end
      ring_checks[ring_released]++;
    end
  end

  // L1I prefetch queue: each line's credit comes back a few cycles later, at most two a cycle
  int unsigned outstanding = 0;

  always @(negedge clk_core) begin
    int unsigned returned;
    if (!$isunknown(pf_valid)) begin
      lines += pf_valid[0] + pf_valid[1];
      outstanding += pf_valid[0] + pf_valid[1];
    end
    returned = (outstanding > 2) ? 2 : outstanding;
    returned = ($urandom_range(0, 3) == 0) ? 0 : returned;
    cr_return <= (returned == 2) ? 2'b11 : (returned == 1) ? 2'b01 : 2'b00;
    outstanding -= returned;
  end

  // events
  int unsigned tag = 0;

  task automatic send(input bit [1:0] kind, input bit [47:0] target, input bit [47:0] return_address,
                      input bit thread, input int event_tag = -1);
    @(negedge clk_core);
    ev_valid <= 1'b1;
    ev_type <= kind;
    ev_target <= target;
    ev_return <= return_address;
    ev_thread <= thread;
    ev_tag <= 6'((event_tag < 0) ? tag : event_tag);
    tag++;
  endtask

  task automatic idle(input int cycles);
    @(negedge clk_core);
    ev_valid <= 1'b0;
    ev_type <= 2'd0;
    ev_target <= '0;
    ev_return <= '0;
    ev_thread <= 1'b0;
    repeat (cycles - 1) @(negedge clk_core);
  endtask

  function automatic bit [47:0] entry(input int function_index);
    return REGION + 48'(function_index) * 48'h1040;
  endfunction

  // one caller with three callees per thread, a recursive call and a return to each call
  task automatic round(input bit thread, input int round_index);
    bit [47:0] caller;
    caller = entry(thread * 8);
    send(2'd0, caller, entry(60) + 48'h10, thread);
    for (int callee = 1; callee <= 3; callee++) begin
      send(2'd0, entry(thread * 8 + callee), caller + 48'(4 * callee), thread);
      if (callee == 2) begin
        send(2'd0, entry(thread * 8 + callee), entry(thread * 8 + callee) + 48'h20, thread);
        send(2'd1, entry(thread * 8 + callee) + 48'h20, '0, thread);
      end
      send(2'd1, caller + 48'(4 * callee), '0, thread);
    end
    if (round_index == 2) begin
      send(2'd0, entry(40), caller + 48'h40, thread);
      send(2'd2, '0, '0, thread, tag - 1);
    end
    send(2'd1, entry(60) + 48'h10, '0, thread);
    send(2'd3, entry(50), '0, thread);
  endtask

  // ring requests for this node, each waiting for its response
  task automatic ring_access(input bit write, input bit [5:0] address, input bit [31:0] data);
    int unsigned waited;
    @(negedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {7'd0, write, 2'd0, address, data};
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_data[39:38] != 2'd0) && waited < 40) begin
      @(negedge clk_ring);
      waited++;
    end
    if (waited < 40) begin
      responses++;
    end
  endtask

  initial begin
    // both resets held for some ring cycles, released away from the clock edges
    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    #2.1 rst_core_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    core_released = 1'b1;
  end

  initial begin
    repeat (RESET_RING_CYCLES + 1) @(posedge clk_ring);
    #3.0 rst_ring_n = 1'b1;
    @(posedge clk_ring);
    @(posedge clk_ring);
    repeat (SETTLE_CYCLES) @(posedge clk_ring);
    ring_released = 1'b1;
  end

  initial begin
    wait (core_released && ring_released);
    idle(IDLE_CYCLES);

    // threshold 0, so that the burst's calls request lines
    ring_access(1'b1, 6'h02, 32'h30);

    fork
      begin
        for (int r = 0; r < BURST_ROUNDS; r++) begin
          round(r % 2, r);
        end
        idle(TAIL_CYCLES);
      end
      begin
        ring_access(1'b0, 6'h00, 32'd0);
        ring_access(1'b0, 6'h03, 32'd0);
      end
    join

    $display("core outputs checked in %0d cycles of the reset and %0d after it",
             core_checks[0], core_checks[1]);
    $display("ring_out_valid checked in %0d cycles of the reset and %0d after it",
             ring_checks[0], ring_checks[1]);
    $display("%0d events, %0d lines requested, %0d ring responses", tag, lines, responses);
    if (responses != 3) begin
      fail($sformatf("%0d of 3 ring requests answered", responses));
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
