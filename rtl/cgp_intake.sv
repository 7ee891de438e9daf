module cgp_intake
  import cgp_pkg::*;
#(
  parameter int STACK_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  ev_valid,
  input  logic [1:0]            ev_type,
  input  logic [ADDR_BITS-1:0]  ev_target,
  input  logic [ADDR_BITS-1:0]  ev_return,
  input  logic                  ev_thread,
  input  logic [5:0]            ev_tag,

  input  logic                  enable,
  input  logic [1:0]            thread_enable,
  input  logic                  training_enable,
  input  logic                  sweep_busy,

  output logic                  lookup_valid,
  output logic                  lookup_thread,
  output logic [LINE_BITS-1:SLOT_BITS] lookup_line,
  output logic [INDEX_BITS-1:0] lookup_index,
  output logic [TAG_BITS-1:0]   lookup_tag,

  (* keep *) output logic       train_valid,
  output logic [LINE_BITS-1:0]  train_caller_line,
  output logic [1:0]            train_position,
  output logic [SLOT_BITS-1:0]  train_callee_line,

  output logic [1:0][5:0]       stack_count,
  output logic [3:0]            checkpoint_entries,

  output logic                  count_event,
  output logic                  count_call,
  output logic                  count_return,
  output logic                  count_redirect,
  output logic                  count_stack_overflow,
  output logic                  count_stack_underflow,
  output logic                  count_return_mismatch,
  output logic                  count_redirect_miss
);

  localparam int TOP_BITS = $clog2(STACK_DEPTH);
  localparam int COUNT_BITS = $clog2(STACK_DEPTH + 1);
  localparam int CHECKPOINTS = 8;
  localparam logic [5:0] RECURSION_LIMIT = 6'd63;

  typedef struct packed {
    logic [ADDR_BITS-1:0] entry;
    logic [2:0]           position;
    logic [5:0]           recursion;
    logic [FOLD_BITS-1:0] fold;
  } frame_t;

  typedef struct packed {
    logic                  thread;
    logic [5:0]            tag;
    logic [TOP_BITS-1:0]   top;
    logic [COUNT_BITS-1:0] count;
    frame_t                frame;
  } checkpoint_t;

  function automatic logic [TOP_BITS-1:0] index_after(input logic [TOP_BITS-1:0] index);
    index_after = (index == TOP_BITS'(STACK_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [TOP_BITS-1:0] index_before(input logic [TOP_BITS-1:0] index);
    index_before = (index == '0) ? TOP_BITS'(STACK_DEPTH - 1) : index - 1'b1;
  endfunction

  // event register
  logic                 event_valid;
  logic [1:0]           event_type;
  logic [ADDR_BITS-1:0] event_target;
  logic [ADDR_BITS-1:0] event_return;
  logic                 event_thread;
  logic [5:0]           event_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= ev_valid && ev_type != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    event_type <= ev_type;
    event_target <= ev_target;
    event_return <= ev_return;
    event_thread <= ev_thread;
    event_tag <= ev_tag;
  end

  logic is_call;
  logic is_return;
  logic is_redirect;

  assign is_call = event_valid && event_type == EVENT_CALL;
  assign is_return = event_valid && event_type == EVENT_RETURN;
  assign is_redirect = event_valid && event_type == EVENT_REDIRECT;

  // stack state
  logic [1:0][TOP_BITS-1:0]      top;
  logic [1:0][COUNT_BITS-1:0]    count;
  frame_t                        frames [2][STACK_DEPTH];
  // top_select holds each thread's top pointer again, one-hot, so that the top frame is read
  // without a decoder. It is loaded with top, from the rotated selects or the restored pointer.
  logic [1:0][STACK_DEPTH-1:0]   top_select;
  logic [1:0][STACK_DEPTH-1:0]   next_select;
  logic [1:0][STACK_DEPTH-1:0]   before_select;
  frame_t                        top_frame [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      next_select[t] = {top_select[t][STACK_DEPTH-2:0], top_select[t][STACK_DEPTH-1]};
      before_select[t] = {top_select[t][0], top_select[t][STACK_DEPTH-1:1]};
      top_frame[t] = '0;
      for (int i = 0; i < STACK_DEPTH; i++) begin
        top_frame[t] = top_frame[t] | (frames[t][i] & {$bits(frame_t){top_select[t][i]}});
      end
    end
  end

  // event thread's stack before the event
  logic [TOP_BITS-1:0]   current_top;
  logic [COUNT_BITS-1:0] current_count;
  frame_t                current;
  logic                  has_top;
  logic                  stack_full;

  assign current_top = top[event_thread];
  assign current_count = count[event_thread];
  assign current = top_frame[event_thread];
  assign has_top = current_count != '0;
  assign stack_full = current_count == COUNT_BITS'(STACK_DEPTH);

  // call and return
  logic       recursive_call;
  logic       push;
  logic       unwind;
  logic       pop;
  logic [2:0] advanced_position;

  // The entry compare is made in three parts: the region (bits 47:37), which the training offer
  // reads as well, the line within the region (bits 36:6) and the offset (bits 5:0). The line part
  // is kept as one net, high when the lines differ, so that a later change to the offer can read
  // it in one place and mask the offer with one AND gate.
  logic       same_region;
  (* keep *)
  logic       line_differs;
  logic       same_offset;

  assign same_region = event_target[ADDR_BITS-1:ADDR_BITS-REGION_BITS] == current.entry[ADDR_BITS-1:ADDR_BITS-REGION_BITS];
  assign line_differs = event_target[ADDR_BITS-REGION_BITS-1:6] != current.entry[ADDR_BITS-REGION_BITS-1:6];
  assign same_offset = event_target[5:0] == current.entry[5:0];
  assign recursive_call = is_call && has_top && same_region && !line_differs && same_offset
                          && current.recursion != RECURSION_LIMIT;
  assign push = is_call && !recursive_call;
  assign unwind = is_return && has_top && current.recursion != '0;
  assign pop = is_return && has_top && current.recursion == '0;
  assign advanced_position = current.position[2] ? 3'd4 : current.position + 3'd1;

  // checkpoint search
  checkpoint_t                             checkpoints [CHECKPOINTS];
  logic [CHECKPOINTS-1:0]                  checkpoint_valid;
  logic [CHECKPOINTS-1:0][CHECKPOINTS-1:0] older;
  logic [CHECKPOINTS-1:0]                  same_thread;
  logic [CHECKPOINTS-1:0]                  match;
  logic [CHECKPOINTS-1:0]                  oldest_match;
  logic [CHECKPOINTS-1:0]                  remove;
  logic                                    found;
  logic                                    restore;
  logic [TOP_BITS-1:0]                     restored_top;
  logic [COUNT_BITS-1:0]                   restored_count;
  frame_t                                  restored_frame;

  always_comb begin
    for (int i = 0; i < CHECKPOINTS; i++) begin
      same_thread[i] = checkpoint_valid[i] && checkpoints[i].thread == event_thread;
      match[i] = same_thread[i] && checkpoints[i].tag == event_tag;
    end
  end

  assign found = |match;
  assign restore = is_redirect && found;

  // the oldest match and all younger entries of the thread go, without a priority chain
  always_comb begin
    restored_top = '0;
    restored_count = '0;
    restored_frame = '0;
    for (int i = 0; i < CHECKPOINTS; i++) begin
      oldest_match[i] = match[i] && !(|(match & older[i]));
      remove[i] = is_redirect && same_thread[i] && (!found || match[i] || |(match & older[i]));
      restored_top = restored_top | (checkpoints[i].top & {TOP_BITS{oldest_match[i]}});
      restored_count = restored_count | (checkpoints[i].count & {COUNT_BITS{oldest_match[i]}});
      restored_frame = restored_frame | (checkpoints[i].frame & {$bits(frame_t){oldest_match[i]}});
    end
  end

  // frame write ports
  logic                   top_write;
  frame_t                 top_write_frame;
  frame_t                 new_frame;
  logic [STACK_DEPTH-1:0] restored_select;

  assign top_write = (is_call && has_top) || unwind || restore;

  always_comb begin
    top_write_frame = current;
    if (is_redirect) begin
      top_write_frame = restored_frame;
    end else if (is_call) begin
      top_write_frame.position = advanced_position;
      if (recursive_call) begin
        top_write_frame.recursion = current.recursion + 6'd1;
      end
    end else begin
      top_write_frame.recursion = current.recursion - 6'd1;
    end
  end

  assign new_frame.entry = event_target;
  assign new_frame.position = 3'd0;
  assign new_frame.recursion = 6'd0;
  assign new_frame.fold = return_fold(event_return);

  always_comb begin
    for (int i = 0; i < STACK_DEPTH; i++) begin
      restored_select[i] = restored_top == TOP_BITS'(i);
    end
  end

  // frames
  for (genvar t = 0; t < 2; t++) begin : g_thread
    for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_frame
      logic   write;
      logic   take_new;
      logic   gated_clk;
      frame_t stored;

      assign write = event_thread == t && ((top_write && (is_redirect ? restored_select[i] : top_select[t][i])) || (push && next_select[t][i]));
      assign take_new = !is_redirect && next_select[t][i];

      cgp_clock_gate u_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= take_new ? new_frame : top_write_frame;
      end

      assign frames[t][i] = stored;
    end
  end

  // top and count
  always_ff @(posedge clk) begin
    if (reset) begin
      top <= '0;
      top_select <= {2{STACK_DEPTH'(1)}};
      count <= '0;
    end else if (push) begin
      top[event_thread] <= index_after(current_top);
      top_select[event_thread] <= next_select[event_thread];
      if (!stack_full) begin
        count[event_thread] <= current_count + 1'b1;
      end
    end else if (pop) begin
      top[event_thread] <= index_before(current_top);
      top_select[event_thread] <= before_select[event_thread];
      count[event_thread] <= current_count - 1'b1;
    end else if (restore) begin
      top[event_thread] <= restored_top;
      top_select[event_thread] <= restored_select;
      count[event_thread] <= restored_count;
    end
  end

  // checkpoint append
  logic                   save;
  logic [CHECKPOINTS-1:0] free;
  logic [CHECKPOINTS-1:0] first_free;
  logic [CHECKPOINTS-1:0] oldest;
  logic [CHECKPOINTS-1:0] slot;
  checkpoint_t            saved;

  assign save = is_call || is_return;
  assign free = ~checkpoint_valid;
  assign first_free = free & (~free + 1'b1);

  always_comb begin
    for (int i = 0; i < CHECKPOINTS; i++) begin
      oldest[i] = checkpoint_valid[i] && !(|(checkpoint_valid & older[i]));
    end
  end

  assign slot = (|free) ? first_free : oldest;

  assign saved.thread = event_thread;
  assign saved.tag = event_tag;
  assign saved.top = current_top;
  assign saved.count = current_count;
  assign saved.frame = current;

  for (genvar i = 0; i < CHECKPOINTS; i++) begin : g_checkpoint
    logic        gated_clk;
    checkpoint_t stored;

    cgp_clock_gate u_gate (
      .clk(clk),
      .enable(save && slot[i]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= saved;
    end

    assign checkpoints[i] = stored;
  end

  // a new entry is younger than every other valid entry
  always_ff @(posedge clk) begin
    if (reset) begin
      checkpoint_valid <= '0;
      older <= '0;
    end else begin
      for (int i = 0; i < CHECKPOINTS; i++) begin
        if (save && slot[i]) begin
          checkpoint_valid[i] <= 1'b1;
          for (int j = 0; j < CHECKPOINTS; j++) begin
            older[i][j] <= i != j && checkpoint_valid[j];
            older[j][i] <= 1'b0;
          end
        end else if (remove[i]) begin
          checkpoint_valid[i] <= 1'b0;
        end
      end
    end
  end

  // lookup request
  logic lookup_load;

  assign lookup_load = is_call && enable && thread_enable[event_thread] && !sweep_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_load;
    end
  end

  always_ff @(posedge clk) begin
    lookup_thread <= event_thread;
    lookup_line <= event_target[ADDR_BITS-1:ADDR_BITS-REGION_BITS];
    lookup_index <= set_index(event_target[ADDR_BITS-1:6]);
    lookup_tag <= partial_tag(event_target[ADDR_BITS-1:6]);
  end

  // training offer
  logic training_on;

  assign training_on = enable && thread_enable[event_thread] && training_enable && !sweep_busy;
  assign train_valid = is_call && has_top && !current.position[2] && same_region && training_on;
  assign train_caller_line = current.entry[ADDR_BITS-1:6];
  assign train_position = current.position[1:0];
  assign train_callee_line = event_target[SLOT_BITS+5:6];

  // status and counts
  assign stack_count[0] = 6'(count[0]);
  assign stack_count[1] = 6'(count[1]);
  assign checkpoint_entries = 4'($countones(checkpoint_valid));

  assign count_event = event_valid;
  assign count_call = is_call;
  assign count_return = is_return;
  assign count_redirect = is_redirect;
  assign count_stack_overflow = push && stack_full;
  assign count_stack_underflow = is_return && !has_top;
  assign count_return_mismatch = pop && return_fold(event_target) != current.fold;
  assign count_redirect_miss = is_redirect && !found;

endmodule
