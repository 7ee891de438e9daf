module cgp_ring_node
  import cgp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  // core side, sampled through synchronizers
  output logic                     request,
  output logic                     request_write,
  output logic [REG_ADDR_BITS-1:0] request_address,
  output logic [REG_DATA_BITS-1:0] request_data,
  input  logic                     acknowledge,
  input  logic [1:0]               response_status,
  input  logic [REG_DATA_BITS-1:0] response_data,
  input  logic                     core_closed,
  output logic                     close_request,
  input  logic                     close_acknowledge
);

  localparam int HOP_BITS = 7;

  logic acknowledge_seen;
  logic core_in_reset;

  cgp_sync u_acknowledge_sync (
    .clk(clk),
    .reset(reset),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  cgp_sync u_core_reset_sync (
    .clk(clk),
    .reset(reset),
    .d(core_closed),
    .q(core_in_reset)
  );

  logic close_acknowledge_seen;

  // resets high, so that after a ring reset the node first waits for an acknowledge of an earlier
  // close to fall
  cgp_sync #(
    .RESET_VALUE(1'b1)
  ) u_close_acknowledge_sync (
    .clk(clk),
    .reset(reset),
    .d(close_acknowledge),
    .q(close_acknowledge_seen)
  );

  // incoming frame
  logic [HOP_BITS-1:0]      in_hop;
  logic                     in_write;
  logic [1:0]               in_status;
  logic [REG_ADDR_BITS-1:0] in_address;
  logic [REG_DATA_BITS-1:0] in_data;
  logic                     for_node;
  logic                     forward;
  logic [RING_BITS-1:0]     forward_frame;

  assign in_hop = ring_in_data[47:41];
  assign in_write = ring_in_data[40];
  assign in_status = ring_in_data[39:38];
  assign in_address = ring_in_data[37:32];
  assign in_data = ring_in_data[31:0];

  assign for_node = ring_in_valid && in_status == STATUS_REQUEST && in_hop == '0;
  assign forward = ring_in_valid && !for_node;
  // an answer carries the request's data for a write and zero for a read
  logic [REG_DATA_BITS-1:0] answer_data;

  assign answer_data = in_write ? in_data : '0;
  assign forward_frame = (in_status == STATUS_REQUEST) ? {in_hop - 1'b1, ring_in_data[40:0]} : ring_in_data;

  // node state
  logic releasing;
  logic close_wait;
  logic opening;
  logic queued;
  logic pending;
  logic busy;
  logic ready;
  logic identify;
  logic answer_busy;
  logic answer_error;
  logic start;
  logic take;
  logic abort;

  // a request that arrives while the acknowledge of the last access is still seen high, or while
  // the core side is being closed, is held, and its request line rises once the node is ready, so
  // the node is free as soon as its response has left
  assign busy = request || queued || pending;
  assign ready = !releasing && !close_wait && !close_request && !opening;
  assign identify = for_node && in_address == '0;
  assign answer_busy = for_node && !identify && busy;
  assign answer_error = for_node && !identify && !busy && core_in_reset;
  assign start = for_node && !identify && !busy && !core_in_reset;
  assign take = request && acknowledge_seen;
  assign abort = core_in_reset && (request && !acknowledge_seen || queued);

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      queued <= 1'b0;
    end else if (take || abort) begin
      request <= 1'b0;
      queued <= 1'b0;
    end else if ((start || queued) && ready) begin
      request <= 1'b1;
      queued <= 1'b0;
    end else if (start) begin
      queued <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      releasing <= 1'b0;
    end else if (take) begin
      releasing <= 1'b1;
    end else if (!acknowledge_seen) begin
      releasing <= 1'b0;
    end
  end

  // After a ring reset or an abort the core may still answer a request that the node has
  // dropped. The node therefore closes the core side, which stops accesses and clears the
  // acknowledge, and starts no access until it has seen the close acknowledged and released. A
  // close starts only once the acknowledge of any earlier one is seen low.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_wait <= 1'b1;
      close_request <= 1'b0;
      opening <= 1'b0;
    end else if (abort && !close_request) begin
      close_wait <= 1'b1;
      opening <= 1'b0;
    end else if (close_wait && !close_acknowledge_seen) begin
      close_wait <= 1'b0;
      close_request <= 1'b1;
    end else if (close_request && close_acknowledge_seen) begin
      close_request <= 1'b0;
      opening <= 1'b1;
    end else if (!close_acknowledge_seen) begin
      opening <= 1'b0;
    end
  end

  // queued request
  // It is kept apart from the held request, which changes only as the request line rises, since
  // until then the core may still perform a dropped request from the held one.
  logic                     queue_clk;
  logic                     queue_write;
  logic [REG_ADDR_BITS-1:0] queue_address;
  logic [REG_DATA_BITS-1:0] queue_data;

  cgp_clock_gate u_queue_gate (
    .clk(clk),
    .enable(start && !ready && !reset),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_write <= in_write;
    queue_address <= in_address;
    queue_data <= in_data;
  end

  // held request
  logic request_clk;
  logic raise;

  assign raise = !reset && !take && !abort && (start || queued) && ready;

  cgp_clock_gate u_request_gate (
    .clk(clk),
    .enable(raise),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (queued) begin
      request_write <= queue_write;
      request_address <= queue_address;
      request_data <= queue_data;
    end else begin
      request_write <= in_write;
      request_address <= in_address;
      request_data <= in_data;
    end
  end

  // held response, with the write bit and address of the request it answers
  logic                     response_clk;
  logic                     held_write;
  logic [REG_ADDR_BITS-1:0] held_address;
  logic [1:0]               held_status;
  logic [REG_DATA_BITS-1:0] held_data;

  cgp_clock_gate u_response_gate (
    .clk(clk),
    .enable(take || abort),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (take) begin
      held_write <= request_write;
      held_address <= request_address;
      held_status <= response_status;
      held_data <= response_data;
    end else if (queued) begin
      held_write <= queue_write;
      held_address <= queue_address;
      held_status <= STATUS_ERROR;
      held_data <= queue_write ? queue_data : '0;
    end else begin
      held_write <= request_write;
      held_address <= request_address;
      held_status <= STATUS_ERROR;
      held_data <= request_write ? request_data : '0;
    end
  end

  // a forwarded frame goes before the node's own response
  logic send_response;

  assign send_response = pending && !ring_in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (take || abort) begin
      pending <= 1'b1;
    end else if (send_response) begin
      pending <= 1'b0;
    end
  end

  // frame stage
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || identify || answer_busy || answer_error || send_response;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      ring_out_data <= forward_frame;
    end else if (identify && !in_write) begin
      ring_out_data <= {7'd0, in_write, STATUS_OK, in_address, BLOCK_ID};
    end else if (identify || answer_error) begin
      ring_out_data <= {7'd0, in_write, STATUS_ERROR, in_address, answer_data};
    end else if (answer_busy) begin
      ring_out_data <= {7'd0, in_write, STATUS_BUSY, in_address, answer_data};
    end else begin
      ring_out_data <= {7'd0, held_write, held_status, held_address, held_data};
    end
  end

endmodule
