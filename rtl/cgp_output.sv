module cgp_output
  import cgp_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic [1:0]                head_valid,
  input  logic [1:0][LINE_BITS-1:0] head_line,

  input  logic [1:0]                cr_return,
  output logic [1:0]                pf_valid,
  output logic [ADDR_BITS-1:0]      pf_addr0,
  output logic [ADDR_BITS-1:0]      pf_addr1,

  output logic [3:0]                credits,

  output logic [1:0]                count_filter_drop,
  output logic [1:0]                count_output_drop,
  output logic [1:0]                count_request,
  output logic [1:0]                count_credit_excess
);

  localparam int FILTER_ENTRIES = 32;
  localparam int FILTER_BITS = $clog2(FILTER_ENTRIES);
  localparam int QUEUE_ENTRIES = 4;

  logic [FILTER_ENTRIES-1:0] filter_valid;
  logic [FILTER_BITS-1:0]    filter_pointer;
  logic [LINE_BITS-1:0]      filter_lines [FILTER_ENTRIES];
  logic [LINE_BITS-1:0]      queue_lines [QUEUE_ENTRIES];
  logic [2:0]                queue_count;
  logic [3:0]                credit_count;
  logic [1:0]                lane_valid;
  logic [LINE_BITS-1:0]      lane0_line;
  logic [LINE_BITS-1:0]      lane1_line;

  // duplicate check against the filter and the output queue
  logic [QUEUE_ENTRIES-1:0]  queue_valid;
  logic [1:0]                duplicate;

  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      queue_valid[i] = 3'(i) < queue_count;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      duplicate[c] = 1'b0;
      for (int i = 0; i < FILTER_ENTRIES; i++) begin
        duplicate[c] = duplicate[c] | (filter_valid[i] && filter_lines[i] == head_line[c]);
      end
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        duplicate[c] = duplicate[c] | (queue_valid[i] && queue_lines[i] == head_line[c]);
      end
    end
  end

  logic second_repeats;
  logic [1:0] accept;

  assign second_repeats = head_line[1] == head_line[0];
  assign accept[0] = head_valid[0] && !duplicate[0];
  assign accept[1] = head_valid[1] && !duplicate[1] && !second_repeats;

  // everything below is formed from registers and the credit returns for each of the four
  // accept patterns, and the late accept bits only pick one pattern, so the filter compare
  // stays the only deep step
  localparam int PATTERNS = 4;

  logic [PATTERNS-1:0]                               pattern;
  logic [PATTERNS-1:0][1:0]                          send_of;
  logic [PATTERNS-1:0][2:0]                          queue_count_of;
  logic [PATTERNS-1:0]                               first_kept_of;
  logic [PATTERNS-1:0]                               second_kept_of;
  logic [PATTERNS-1:0][FILTER_BITS-1:0]              pointer_of;
  logic [PATTERNS-1:0][3:0]                          credit_of;
  logic [PATTERNS-1:0][1:0]                          filter_drop_of;
  logic [PATTERNS-1:0][1:0]                          output_drop_of;
  logic [PATTERNS-1:0][1:0]                          credit_excess_of;
  logic [PATTERNS-1:0][QUEUE_ENTRIES-1:0][LINE_BITS-1:0] queue_of;
  logic [PATTERNS-1:0][1:0][LINE_BITS-1:0]           lane_of;

  always_comb begin
    for (int p = 0; p < PATTERNS; p++) begin
      pattern[p] = accept == 2'(p);
    end
  end

  always_comb begin
    for (int p = 0; p < PATTERNS; p++) begin
      logic [2:0]                              count;
      logic [2:0]                              total;
      logic [2:0]                              left;
      logic [3:0]                              credit_sum;
      logic [LINE_BITS-1:0]                    first;
      logic [QUEUE_ENTRIES+1:0][LINE_BITS-1:0] lines;

      // queued lines first, then the accepted candidates
      count = 3'(p & 1) + 3'(p >> 1);
      total = queue_count + count;
      first = (p & 1) != 0 ? head_line[0] : head_line[1];
      for (int m = 0; m < QUEUE_ENTRIES + 2; m++) begin
        if (m < QUEUE_ENTRIES && 3'(m) < queue_count) begin
          lines[m] = queue_lines[m % QUEUE_ENTRIES];
        end else if (3'(m) == queue_count) begin
          lines[m] = first;
        end else begin
          lines[m] = head_line[1];
        end
      end

      send_of[p] = 2'd2;
      if (credit_count < 4'd2) begin
        send_of[p] = credit_count[1:0];
      end
      if (total < 3'(send_of[p])) begin
        send_of[p] = total[1:0];
      end

      left = total - 3'(send_of[p]);
      queue_count_of[p] = (left > 3'(QUEUE_ENTRIES)) ? 3'(QUEUE_ENTRIES) : left;
      output_drop_of[p] = 2'(left - queue_count_of[p]);
      filter_drop_of[p] = 2'(head_valid[0] && (p & 1) == 0) + 2'(head_valid[1] && (p & 2) == 0);

      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        queue_of[p][i] = lines[i];
        if (send_of[p] == 2'd1) begin
          queue_of[p][i] = lines[i + 1];
        end
        if (send_of[p] == 2'd2) begin
          queue_of[p][i] = lines[i + 2];
        end
      end
      lane_of[p][0] = lines[0];
      lane_of[p][1] = lines[1];

      first_kept_of[p] = count != 3'd0 && {1'b0, queue_count} < {2'b00, send_of[p]} + 4'(QUEUE_ENTRIES);
      second_kept_of[p] = count == 3'd2 && {1'b0, queue_count} + 4'd1 < {2'b00, send_of[p]} + 4'(QUEUE_ENTRIES);
      pointer_of[p] = filter_pointer + FILTER_BITS'(first_kept_of[p]) + FILTER_BITS'(second_kept_of[p]);

      // credits
      credit_sum = credit_count - 4'(send_of[p]) + 4'(cr_return[0]) + 4'(cr_return[1]);
      credit_of[p] = (credit_sum > 4'(CREDITS)) ? 4'(CREDITS) : credit_sum;
      credit_excess_of[p] = 2'(credit_sum - credit_of[p]);
    end
  end

  // one-hot pick of the pattern
  logic [1:0]                                send;
  logic [2:0]                                queue_count_next;
  logic                                      first_kept;
  logic                                      second_kept;
  logic [FILTER_BITS-1:0]                    pointer_next;
  logic [3:0]                                credit_next;
  logic [QUEUE_ENTRIES-1:0][LINE_BITS-1:0]   queue_next;
  logic [1:0][LINE_BITS-1:0]                 lane_next;
  logic [LINE_BITS-1:0]                      first_accepted;

  always_comb begin
    send = '0;
    queue_count_next = '0;
    first_kept = 1'b0;
    second_kept = 1'b0;
    pointer_next = '0;
    credit_next = '0;
    count_filter_drop = '0;
    count_output_drop = '0;
    count_credit_excess = '0;
    queue_next = '0;
    lane_next = '0;
    for (int p = 0; p < PATTERNS; p++) begin
      send = send | (send_of[p] & {2{pattern[p]}});
      queue_count_next = queue_count_next | (queue_count_of[p] & {3{pattern[p]}});
      first_kept = first_kept | (first_kept_of[p] && pattern[p]);
      second_kept = second_kept | (second_kept_of[p] && pattern[p]);
      pointer_next = pointer_next | (pointer_of[p] & {FILTER_BITS{pattern[p]}});
      credit_next = credit_next | (credit_of[p] & {4{pattern[p]}});
      count_filter_drop = count_filter_drop | (filter_drop_of[p] & {2{pattern[p]}});
      count_output_drop = count_output_drop | (output_drop_of[p] & {2{pattern[p]}});
      count_credit_excess = count_credit_excess | (credit_excess_of[p] & {2{pattern[p]}});
      queue_next = queue_next | (queue_of[p] & {(QUEUE_ENTRIES * LINE_BITS){pattern[p]}});
      lane_next = lane_next | (lane_of[p] & {(2 * LINE_BITS){pattern[p]}});
    end
  end

  assign first_accepted = accept[0] ? head_line[0] : head_line[1];

  // output queue
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      queue_lines[i] <= queue_next[i];
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid[0] <= send != 2'd0;
      lane_valid[1] <= send == 2'd2;
    end
  end

  logic [1:0] lane_clk;

  cgp_clock_gate u_lane0_gate (
    .clk(clk),
    .enable(send != 2'd0),
    .test_enable(scan_en),
    .gated_clk(lane_clk[0])
  );

  cgp_clock_gate u_lane1_gate (
    .clk(clk),
    .enable(send == 2'd2),
    .test_enable(scan_en),
    .gated_clk(lane_clk[1])
  );

  always_ff @(posedge lane_clk[0]) begin
    lane0_line <= lane_next[0];
  end

  always_ff @(posedge lane_clk[1]) begin
    lane1_line <= lane_next[1];
  end

  assign pf_valid = lane_valid;
  assign pf_addr0 = {lane0_line, 6'b000000};
  assign pf_addr1 = {lane1_line, 6'b000000};
  assign count_request = send;

  // filter entries, written in turn
  logic [FILTER_BITS-1:0]    pointer_after;
  logic                      valid_clk;

  assign pointer_after = filter_pointer + 1'b1;

  cgp_clock_gate u_valid_gate (
    .clk(clk),
    .enable(reset || first_kept || second_kept),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  for (genvar i = 0; i < FILTER_ENTRIES; i++) begin : g_filter
    logic                 at_pointer;
    logic                 after_pointer;
    logic                 gated_clk;
    logic [LINE_BITS-1:0] stored;

    assign at_pointer = filter_pointer == FILTER_BITS'(i);
    assign after_pointer = pointer_after == FILTER_BITS'(i);

    cgp_clock_gate u_gate (
      .clk(clk),
      .enable((first_kept && at_pointer) || (second_kept && after_pointer)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= at_pointer ? first_accepted : head_line[1];
    end

    assign filter_lines[i] = stored;

    always_ff @(posedge valid_clk) begin
      if (reset) begin
        filter_valid[i] <= 1'b0;
      end else if ((first_kept && at_pointer) || (second_kept && after_pointer)) begin
        filter_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_pointer <= '0;
    end else begin
      filter_pointer <= pointer_next;
    end
  end

  // credits
  assign credits = credit_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 4'(CREDITS);
    end else begin
      credit_count <= credit_next;
    end
  end

endmodule
