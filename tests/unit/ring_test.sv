module ring_test;
  import cgp_pkg::*;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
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
  logic        count_event = 1'b0;

  // unrelated periods so the handshake meets every phase
  always #0.625 clk_core = !clk_core;
  always #5.03 clk_ring = !clk_ring;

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
    .core_closed(closed),
    .close_request(close_request),
    .close_acknowledge(close_acknowledge)
  );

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
    .closed(closed),
    .close_request(close_request),
    .close_acknowledge(close_acknowledge),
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
    .count_event(count_event),
    .count_call(1'b0),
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
    .count_credit_excess(2'd3)
  );

  int errors = 0;
  int checks = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      failed++;
      errors++;
      if (errors < 30) $display("%t: %s", $time, what);
    end
  endtask

  function automatic logic [47:0] frame(int hop, bit write, bit [1:0] status, bit [5:0] address, bit [31:0] data);
    return {7'(hop), write, status, address, data};
  endfunction

  int accesses = 0;
  int pulses = 0;
  int pulses_at_access = 0;

  always @(posedge clk_core) begin
    if (u_registers.access) accesses <= accesses + 1;
    if (count_event) pulses <= pulses + 1;
    if (u_registers.access) pulses_at_access <= pulses;
  end

  // every frame that leaves the node, with its ring cycle
  logic [47:0] seen[$];
  int          seen_cycle[$];
  int          ring_cycle = 0;

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid) begin
      seen.push_back(ring_out_data);
      seen_cycle.push_back(ring_cycle);
    end
  end

  task automatic send(logic [47:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  task automatic wait_response(output logic [47:0] response, output bit timed_out);
    int limit;
    limit = 0;
    timed_out = 0;
    while (seen.size() == 0 && limit < 200) begin
      @(posedge clk_ring);
      limit++;
    end
    #0.1;
    if (seen.size() == 0) begin
      timed_out = 1;
      response = '0;
    end else begin
      response = seen.pop_front();
      void'(seen_cycle.pop_front());
    end
  endtask

  task automatic access(bit write, bit [5:0] address, bit [31:0] data, bit [1:0] status, bit [31:0] value, string what);
    logic [47:0] response;
    bit timed_out;
    send(frame(0, write, STATUS_REQUEST, address, data));
    wait_response(response, timed_out);
    check(!timed_out, {what, ": no response"});
    check(response == frame(0, write, status, address, value), $sformatf("%s: response %h, expected %h", what, response, frame(0, write, status, address, value)));
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  initial begin
    logic [47:0] response;
    bit timed_out;

    repeat (3) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    quiet(4);

    // identification, forwarding and the register map
    access(0, 6'h00, 32'h0, STATUS_OK, BLOCK_ID, "identification read");
    access(1, 6'h00, 32'h1234, STATUS_ERROR, 32'h1234, "identification write");
    send(frame(3, 1, STATUS_REQUEST, 6'h01, 32'hffff));
    wait_response(response, timed_out);
    check(response == frame(2, 1, STATUS_REQUEST, 6'h01, 32'hffff), $sformatf("forwarded request %h", response));
    send(frame(0, 0, STATUS_BUSY, 6'h02, 32'h77));
    wait_response(response, timed_out);
    check(response == frame(0, 0, STATUS_BUSY, 6'h02, 32'h77), $sformatf("forwarded response %h", response));
    access(0, 6'h01, 32'h0, STATUS_OK, 32'h1f, "CTRL reset value");
    access(0, 6'h02, 32'h0, STATUS_OK, 32'h32, "TUNE reset value");
    access(1, 6'h01, 32'hffff_ffea, STATUS_OK, 32'hffff_ffea, "CTRL write");
    check(enable == 0 && thread_enable == 2'b01 && training_enable == 1 && walk_enable == 0, "CTRL fields");
    access(0, 6'h01, 32'h0, STATUS_OK, 32'h0a, "CTRL read");
    access(1, 6'h02, 32'h0000_00ff, STATUS_OK, 32'h0000_00ff, "TUNE write");
    check(threshold == 3'd7 && depth == 2'd3, "TUNE fields");
    access(0, 6'h02, 32'h0, STATUS_OK, 32'h37, "TUNE read");
    access(0, 6'h03, 32'h0, STATUS_OK, 32'h0305_2081, "STATUS read");
    access(1, 6'h03, 32'h5, STATUS_ERROR, 32'h5, "STATUS write");
    access(1, 6'h10, 32'h5, STATUS_ERROR, 32'h5, "counter write");
    access(0, 6'h11, 32'h0, STATUS_OK, 32'h0, "CALLS read");
    access(0, 6'h21, 32'h0, STATUS_ERROR, 32'h0, "unlisted read");
    access(0, 6'h3f, 32'h0, STATUS_ERROR, 32'h0, "unlisted read");

    // counters
    @(negedge clk_core);
    count_event = 1'b1;
    repeat (10) @(negedge clk_core);
    count_event = 1'b0;
    access(0, 6'h10, 32'h0, STATUS_OK, 32'd10, "EVENTS read");
    @(negedge clk_core);
    count_event = 1'b1;
    send(frame(0, 0, STATUS_REQUEST, 6'h10, 32'h0));
    wait_response(response, timed_out);
    count_event = 1'b0;
    check(response == frame(0, 0, STATUS_OK, 6'h10, 32'(pulses_at_access)), $sformatf("EVENTS read while counting %h, expected %0d", response, pulses_at_access));
    send(frame(0, 0, STATUS_REQUEST, 6'h20, 32'h0));
    wait_response(response, timed_out);
    check(response[39:38] == STATUS_OK && response[31:0] > 32'd100, "CREDIT_EXCESS counts more than one a cycle");

    // a second request while busy is returned in its own slot
    begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame(0, 1, STATUS_REQUEST, 6'h02, 32'h12);
      @(negedge clk_ring);
      ring_in_data = frame(0, 1, STATUS_REQUEST, 6'h01, 32'h1f);
      @(negedge clk_ring);
      ring_in_data = frame(0, 0, STATUS_REQUEST, 6'h00, 32'h0);
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      wait_response(response, timed_out);
      check(response == frame(0, 1, STATUS_BUSY, 6'h01, 32'h1f), $sformatf("busy answer %h", response));
      wait_response(response, timed_out);
      check(response == frame(0, 0, STATUS_OK, 6'h00, BLOCK_ID), $sformatf("identification while busy %h", response));
      wait_response(response, timed_out);
      check(response == frame(0, 1, STATUS_OK, 6'h02, 32'h12), $sformatf("first request after busy %h", response));
      check(threshold == 3'd2 && depth == 2'd1 && enable == 0, "busy request changed nothing");
    end

    // a request in the cycle after a response finds the node free
    for (int trial = 0; trial < 8; trial++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame(0, 0, STATUS_REQUEST, 6'h02, 32'h0);
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      while (!ring_out_valid) @(negedge clk_ring);
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame(0, 0, STATUS_REQUEST, 6'h01, 32'h0);
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      wait_response(response, timed_out);
      check(response == frame(0, 0, STATUS_OK, 6'h02, 32'h12), $sformatf("first of two close requests %h", response));
      wait_response(response, timed_out);
      check(response == frame(0, 0, STATUS_OK, 6'h01, 32'h0a), $sformatf("request right after a response %h", response));
      repeat (trial) @(negedge clk_core);
    end

    // a waiting response lets forwarded frames go first
    begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame(0, 0, STATUS_REQUEST, 6'h02, 32'h0);
      for (int i = 0; i < 20; i++) begin
        @(negedge clk_ring);
        ring_in_data = frame(i + 1, 0, STATUS_REQUEST, 6'h03, 32'(i));
      end
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      quiet(3);
      for (int i = 0; i < 20; i++) begin
        wait_response(response, timed_out);
        check(response == frame(i, 0, STATUS_REQUEST, 6'h03, 32'(i)), $sformatf("forwarded frame %0d is %h", i, response));
      end
      wait_response(response, timed_out);
      check(response == frame(0, 0, STATUS_OK, 6'h02, 32'h12), $sformatf("response after the forwarded frames %h", response));
    end

    // core reset in the middle of a transfer, at every phase
    for (int length = 1; length <= 40; length += 13) begin
      for (int delay = 0; delay < 40; delay += 3) begin
        bit ok;
        bit error;
        bit reset_value;
        bit written;
        accesses = 0;
        fork
          send(frame(0, 1, STATUS_REQUEST, 6'h02, 32'h25));
          begin
            @(negedge clk_ring);
            repeat (delay) @(negedge clk_core);
            rst_core_n = 1'b0;
            repeat (length) @(negedge clk_core);
            rst_core_n = 1'b1;
          end
        join
        wait_response(response, timed_out);
        quiet(12);
        ok = response == frame(0, 1, STATUS_OK, 6'h02, 32'h25);
        error = response == frame(0, 1, STATUS_ERROR, 6'h02, 32'h25);
        reset_value = threshold == 3'd2 && depth == 2'd3;
        written = threshold == 3'd5 && depth == 2'd2;
        check(!timed_out, $sformatf("core reset %0d after %0d: no response", length, delay));
        check(seen.size() == 0, "core reset: a second response");
        check(accesses <= 1, $sformatf("core reset %0d after %0d: %0d accesses", length, delay, accesses));
        check(ok || error, $sformatf("core reset %0d after %0d: response %h", length, delay, response));
        check(reset_value || written, $sformatf("core reset %0d after %0d: TUNE neither reset nor written", length, delay));
        check(!ok || accesses == 1, $sformatf("core reset %0d after %0d: OK without an access", length, delay));
        access(1, 6'h02, 32'h12, STATUS_OK, 32'h12, "write after a core reset");
        access(0, 6'h02, 32'h0, STATUS_OK, 32'h12, "read after a core reset");
      end
    end

    // a read in flight gives the value from before the reset, or an error
    for (int delay = 0; delay < 40; delay += 2) begin
      fork
        send(frame(0, 0, STATUS_REQUEST, 6'h02, 32'h0));
        begin
          @(negedge clk_ring);
          repeat (delay) @(negedge clk_core);
          rst_core_n = 1'b0;
          repeat (4) @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      join
      wait_response(response, timed_out);
      check(response == frame(0, 0, STATUS_OK, 6'h02, 32'h12) || response == frame(0, 0, STATUS_ERROR, 6'h02, 32'h0), $sformatf("read with core reset after %0d: response %h", delay, response));
      quiet(12);
      access(1, 6'h02, 32'h12, STATUS_OK, 32'h12, "write after a core reset");
    end

    // requests during a long core reset are answered with an error
    rst_core_n = 1'b0;
    quiet(4);
    access(0, 6'h02, 32'h0, STATUS_ERROR, 32'h0, "read during core reset");
    access(0, 6'h00, 32'h0, STATUS_OK, BLOCK_ID, "identification during core reset");
    rst_core_n = 1'b1;
    quiet(4);
    access(0, 6'h02, 32'h0, STATUS_OK, 32'h32, "read after core reset");

    // ring reset in the middle of a write, at every phase
    for (int delay = 0; delay < 60; delay += 3) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      old_value = {26'd0, depth, 1'b0, threshold};
      new_value = old_value ^ 32'h15;
      fork
        send(frame(0, 1, STATUS_REQUEST, 6'h02, new_value));
        begin
          @(negedge clk_ring);
          repeat (delay) @(negedge clk_core);
          rst_ring_n = 1'b0;
          repeat (5) @(negedge clk_core);
          rst_ring_n = 1'b1;
        end
      join
      quiet(12);
      while (seen.size() != 0) begin
        response = seen.pop_front();
        void'(seen_cycle.pop_front());
        check(response == frame(0, 1, STATUS_OK, 6'h02, new_value), $sformatf("ring reset after %0d: response %h", delay, response));
      end
      check({26'd0, depth, 1'b0, threshold} == old_value || {26'd0, depth, 1'b0, threshold} == new_value, $sformatf("ring reset after %0d: TUNE %h", delay, {depth, 1'b0, threshold}));
      access(0, 6'h02, 32'h0, STATUS_OK, {26'd0, depth, 1'b0, threshold}, "read after a ring reset");
      access(0, 6'h00, 32'h0, STATUS_OK, BLOCK_ID, "identification after a ring reset");
    end

    if (errors != 0 && failed == 0) failed = 1;
    $display("ring: %0d passed, %0d failed", checks - failed, failed);
    if (errors != 0) $error("ring test failed");
    $finish;
  end

endmodule
