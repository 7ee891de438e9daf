module cgp
  import cgp_pkg::*;
#(
  parameter int STACK_DEPTH = 40
) (
  input  logic                 clk_core,
  input  logic                 clk_ring,
  input  logic                 rst_core_n,
  input  logic                 rst_ring_n,

  input  logic                 ev_valid,
  input  logic [1:0]           ev_type,
  input  logic [ADDR_BITS-1:0] ev_target,
  input  logic [ADDR_BITS-1:0] ev_return,
  input  logic                 ev_thread,
  input  logic [5:0]           ev_tag,

  output logic [1:0]           pf_valid,
  output logic [ADDR_BITS-1:0] pf_addr0,
  output logic [ADDR_BITS-1:0] pf_addr1,
  input  logic [1:0]           cr_return,

  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // resets
  logic core_reset;
  logic ring_reset;

  cgp_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  cgp_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .reset_n(rst_ring_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // configuration
  logic                 enable;
  logic [1:0]           thread_enable;
  logic                 training_enable;
  logic                 walk_enable;
  logic [CONF_BITS-1:0] threshold;
  logic [1:0]           depth;

  // intake to table
  logic                         lookup_valid;
  logic                         lookup_thread;
  logic [LINE_BITS-1:SLOT_BITS] lookup_line;
  logic [INDEX_BITS-1:0]        lookup_index;
  logic [TAG_BITS-1:0]          lookup_tag;
  logic                         train_valid;
  logic [LINE_BITS-1:0]         train_caller_line;
  logic [1:0]                   train_position;
  logic [SLOT_BITS-1:0]         train_callee_line;

  // table to candidates
  logic                         sweep_busy;
  logic [6:0]                   candidate_valid;
  logic [6:0][LINE_BITS-1:0]    candidate_line;
  logic [1:0]                   head_valid;
  logic [1:0][LINE_BITS-1:0]    head_line;

  // status
  logic [1:0][5:0] stack_count;
  logic [3:0]      checkpoint_entries;
  logic [3:0]      credits;

  // counts
  logic       count_event;
  logic       count_call;
  logic       count_return;
  logic       count_redirect;
  logic       count_stack_overflow;
  logic       count_stack_underflow;
  logic       count_return_mismatch;
  logic       count_redirect_miss;
  logic       count_lookup_hit;
  logic       count_training_drop;
  logic       count_training_write;
  logic [1:0] count_walk_hop;
  logic [2:0] count_candidate_drop;
  logic [1:0] count_filter_drop;
  logic [1:0] count_output_drop;
  logic [1:0] count_request;
  logic [1:0] count_credit_excess;

  // ring handshake
  logic                     request;
  logic                     request_write;
  logic [REG_ADDR_BITS-1:0] request_address;
  logic [REG_DATA_BITS-1:0] request_data;
  logic                     acknowledge;
  logic [1:0]               response_status;
  logic [REG_DATA_BITS-1:0] response_data;
  logic                     core_closed;
  logic                     close_request;
  logic                     close_acknowledge;

  cgp_intake #(
    .STACK_DEPTH(STACK_DEPTH)
  ) u_intake (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .ev_valid(ev_valid),
    .ev_type(ev_type),
    .ev_target(ev_target),
    .ev_return(ev_return),
    .ev_thread(ev_thread),
    .ev_tag(ev_tag),
    .enable(enable),
    .thread_enable(thread_enable),
    .training_enable(training_enable),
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
    .count_event(count_event),
    .count_call(count_call),
    .count_return(count_return),
    .count_redirect(count_redirect),
    .count_stack_overflow(count_stack_overflow),
    .count_stack_underflow(count_stack_underflow),
    .count_return_mismatch(count_return_mismatch),
    .count_redirect_miss(count_redirect_miss)
  );

  cgp_table u_table (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .walk_enable(walk_enable),
    .threshold(threshold),
    .depth(depth),
    .lookup_valid(lookup_valid),
    .lookup_thread(lookup_thread),
    .lookup_line(lookup_line),
    .lookup_index(lookup_index),
    .lookup_tag(lookup_tag),
    .train_valid(train_valid),
    .train_caller_line(train_caller_line),
    .train_position(train_position),
    .train_callee_line(train_callee_line),
    .sweep_busy(sweep_busy),
    .candidate_valid(candidate_valid),
    .candidate_line(candidate_line),
    .count_lookup_hit(count_lookup_hit),
    .count_training_drop(count_training_drop),
    .count_training_write(count_training_write),
    .count_walk_hop(count_walk_hop)
  );

  cgp_candidate_queue u_candidate_queue (
    .clk(clk_core),
    .reset(core_reset),
    .candidate_valid(candidate_valid),
    .candidate_line(candidate_line),
    .head_valid(head_valid),
    .head_line(head_line),
    .count_candidate_drop(count_candidate_drop)
  );

  cgp_output u_output (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_line(head_line),
    .cr_return(cr_return),
    .pf_valid(pf_valid),
    .pf_addr0(pf_addr0),
    .pf_addr1(pf_addr1),
    .credits(credits),
    .count_filter_drop(count_filter_drop),
    .count_output_drop(count_output_drop),
    .count_request(count_request),
    .count_credit_excess(count_credit_excess)
  );

  cgp_registers u_registers (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_status(response_status),
    .response_data(response_data),
    .closed(core_closed),
    .close_request(close_request),
    .close_acknowledge(close_acknowledge),
    .enable(enable),
    .thread_enable(thread_enable),
    .training_enable(training_enable),
    .walk_enable(walk_enable),
    .threshold(threshold),
    .depth(depth),
    .sweep_busy(sweep_busy),
    .credits(credits),
    .stack_count(stack_count),
    .checkpoint_entries(checkpoint_entries),
    .count_event(count_event),
    .count_call(count_call),
    .count_return(count_return),
    .count_redirect(count_redirect),
    .count_stack_overflow(count_stack_overflow),
    .count_stack_underflow(count_stack_underflow),
    .count_return_mismatch(count_return_mismatch),
    .count_redirect_miss(count_redirect_miss),
    .count_lookup_hit(count_lookup_hit),
    .count_training_drop(count_training_drop),
    .count_training_write(count_training_write),
    .count_walk_hop(count_walk_hop),
    .count_candidate_drop(count_candidate_drop),
    .count_filter_drop(count_filter_drop),
    .count_output_drop(count_output_drop),
    .count_request(count_request),
    .count_credit_excess(count_credit_excess)
  );

  cgp_ring_node u_ring_node (
    .clk(clk_ring),
    .reset(ring_reset),
    .scan_en(scan_en),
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
    .core_closed(core_closed),
    .close_request(close_request),
    .close_acknowledge(close_acknowledge)
  );

  // the scan step of the flow stitches the chains and drives scan_out
  assign scan_out = '0;

endmodule
