module cgp_registers
  import cgp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // ring node side, held on clk_ring while the request is high
  input  logic                     request,
  input  logic                     request_write,
  input  logic [REG_ADDR_BITS-1:0] request_address,
  input  logic [REG_DATA_BITS-1:0] request_data,
  output logic                     acknowledge,
  output logic [1:0]               response_status,
  output logic [REG_DATA_BITS-1:0] response_data,
  output logic                     closed,
  input  logic                     close_request,
  output logic                     close_acknowledge,

  // configuration
  output logic                     enable,
  output logic [1:0]               thread_enable,
  output logic                     training_enable,
  output logic                     walk_enable,
  output logic [2:0]               threshold,
  output logic [1:0]               depth,

  // status
  input  logic                     sweep_busy,
  input  logic [3:0]               credits,
  input  logic [1:0][5:0]          stack_count,
  input  logic [3:0]               checkpoint_entries,

  // counter increments
  input  logic                     count_event,
  input  logic                     count_call,
  input  logic                     count_return,
  input  logic                     count_redirect,
  input  logic                     count_stack_overflow,
  input  logic                     count_stack_underflow,
  input  logic                     count_return_mismatch,
  input  logic                     count_redirect_miss,
  input  logic                     count_lookup_hit,
  input  logic                     count_training_drop,
  input  logic                     count_training_write,
  input  logic [1:0]               count_walk_hop,
  input  logic [2:0]               count_candidate_drop,
  input  logic [1:0]               count_filter_drop,
  input  logic [1:0]               count_output_drop,
  input  logic [1:0]               count_request,
  input  logic [1:0]               count_credit_excess
);

  localparam int COUNTERS = 17;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_CTRL = 6'h01;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_TUNE = 6'h02;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_STATUS = 6'h03;
  localparam logic [REG_ADDR_BITS-1:0] ADDRESS_COUNTERS = 6'h10;

  // handshake
  logic request_seen;
  logic access;

  // the synchronizer resets high so that a request still held across a reset is not taken for a new one
  cgp_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .reset(reset),
    .d(request),
    .q(request_seen)
  );

  // after a reset the core waits for the request to fall, so an access in flight is never performed twice
  always_ff @(posedge clk) begin
    if (reset) begin
      closed <= 1'b1;
    end else if (!request_seen) begin
      closed <= 1'b0;
    end
  end

  // while the ring node closes this side, no access starts and the acknowledge is cleared
  logic close_seen;

  cgp_sync u_close_sync (
    .clk(clk),
    .reset(reset),
    .d(close_request),
    .q(close_seen)
  );

  assign close_acknowledge = close_seen;
  assign access = request_seen && !acknowledge && !closed && !close_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (close_seen) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // configuration registers
  logic [4:0] control;
  logic [2:0] tune_threshold;
  logic [1:0] tune_depth;

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= 5'h1f;
      tune_threshold <= 3'd2;
      tune_depth <= 2'd3;
    end else if (access && request_write) begin
      if (request_address == ADDRESS_CTRL) begin
        control <= request_data[4:0];
      end
      if (request_address == ADDRESS_TUNE) begin
        tune_threshold <= request_data[2:0];
        tune_depth <= request_data[5:4];
      end
    end
  end

  assign enable = control[0];
  assign thread_enable = control[2:1];
  assign training_enable = control[3];
  assign walk_enable = control[4];
  assign threshold = tune_threshold;
  assign depth = tune_depth;

  // counters
  logic [COUNTERS-1:0][REG_DATA_BITS-1:0] counters;
  logic [COUNTERS-1:0][2:0]               increment;

  assign increment[0] = 3'(count_event);
  assign increment[1] = 3'(count_call);
  assign increment[2] = 3'(count_return);
  assign increment[3] = 3'(count_redirect);
  assign increment[4] = 3'(count_stack_overflow);
  assign increment[5] = 3'(count_stack_underflow);
  assign increment[6] = 3'(count_return_mismatch);
  assign increment[7] = 3'(count_redirect_miss);
  assign increment[8] = 3'(count_lookup_hit);
  assign increment[9] = 3'(count_training_drop);
  assign increment[10] = 3'(count_training_write);
  assign increment[11] = 3'(count_walk_hop);
  assign increment[12] = count_candidate_drop;
  assign increment[13] = 3'(count_filter_drop);
  assign increment[14] = 3'(count_output_drop);
  assign increment[15] = 3'(count_request);
  assign increment[16] = 3'(count_credit_excess);

  // the increments come late in their cycle, so each is held a cycle before it is added,
  // and a read adds the one still held to see every count up to its cycle
  logic [COUNTERS-1:0][2:0] pending;

  // The held increment is added to the low byte alone, and its carry picks the upper bits as
  // they are or counted up by one. The upper sum is formed from the counter alone, so no 32-bit
  // carry chain follows the increment.
  localparam int LOW_BITS = 8;
  localparam int HIGH_BITS = REG_DATA_BITS - LOW_BITS;

  logic [COUNTERS-1:0][LOW_BITS:0]    low_sum;
  logic [COUNTERS-1:0][HIGH_BITS-1:0] high_up;
  logic [COUNTERS-1:0][HIGH_BITS-1:0] high_next;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      low_sum[i] = {1'b0, counters[i][LOW_BITS-1:0]} + (LOW_BITS + 1)'(pending[i]);
      high_up[i] = counters[i][REG_DATA_BITS-1:LOW_BITS] + 1'b1;
      high_next[i] = low_sum[i][LOW_BITS] ? high_up[i] : counters[i][REG_DATA_BITS-1:LOW_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= increment;
    end
  end

  // Each counter is clocked only in the cycles that change it. The events, calls, returns and
  // filter drops (counters 0 to 2 and 13) count in a large share of cycles, so only their upper
  // bits are gated, on the carry out of the low byte.
  localparam logic [COUNTERS-1:0] CARRY_GATED = 17'h02007;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic                 gated_clk;
    logic [LOW_BITS-1:0]  low;
    logic [HIGH_BITS-1:0] high;

    if (CARRY_GATED[i]) begin : g_carry
      cgp_clock_gate u_gate (
        .clk(clk),
        .enable(reset || low_sum[i][LOW_BITS]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge clk) begin
        if (reset) begin
          low <= '0;
        end else begin
          low <= low_sum[i][LOW_BITS-1:0];
        end
      end

      always_ff @(posedge gated_clk) begin
        if (reset) begin
          high <= '0;
        end else begin
          high <= high_up[i];
        end
      end
    end else begin : g_pending
      cgp_clock_gate u_gate (
        .clk(clk),
        .enable(reset || pending[i] != 3'd0),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (reset) begin
          low <= '0;
          high <= '0;
        end else begin
          low <= low_sum[i][LOW_BITS-1:0];
          high <= high_next[i];
        end
      end
    end

    assign counters[i] = {high, low};
  end

  // register read
  logic [REG_DATA_BITS-1:0] status;
  logic [REG_DATA_BITS-1:0] read_data;
  logic                     readable;
  logic                     writable;
  logic                     counter_read;
  logic [REG_DATA_BITS-1:0] counter_value;
  logic [2:0]               counter_pending;

  assign status = {4'b0000, checkpoint_entries, 2'b00, stack_count[1], 2'b00, stack_count[0], credits, 3'b000, sweep_busy};
  assign writable = request_address == ADDRESS_CTRL || request_address == ADDRESS_TUNE;

  always_comb begin
    counter_read = 1'b0;
    counter_value = '0;
    counter_pending = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (request_address == ADDRESS_COUNTERS + REG_ADDR_BITS'(i)) begin
        counter_read = 1'b1;
        counter_value = counters[i];
        counter_pending = pending[i];
      end
    end
  end

  always_comb begin
    readable = 1'b1;
    read_data = '0;
    if (request_address == ADDRESS_CTRL) begin
      read_data = {27'b0, control};
    end else if (request_address == ADDRESS_TUNE) begin
      read_data = {26'b0, tune_depth, 1'b0, tune_threshold};
    end else if (request_address == ADDRESS_STATUS) begin
      read_data = status;
    end else if (counter_read) begin
      read_data = counter_value + REG_DATA_BITS'(counter_pending);
    end else begin
      readable = 1'b0;
    end
  end

  // held response
  logic gated_clk;

  cgp_clock_gate u_response_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (request_write) begin
      response_status <= writable ? STATUS_OK : STATUS_ERROR;
      response_data <= request_data;
    end else begin
      response_status <= readable ? STATUS_OK : STATUS_ERROR;
      response_data <= read_data;
    end
  end

endmodule
