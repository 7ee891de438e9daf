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
  logic [LINE_BITS-1:0]      lane_line [2];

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
  assign count_filter_drop = 2'(head_valid[0] && !accept[0]) + 2'(head_valid[1] && !accept[1]);

  // queued lines first, then the accepted candidates
  logic [1:0]           accepted;
  logic [LINE_BITS-1:0] first_accepted;
  logic [2:0]           total;
  logic [1:0]           send;
  logic [LINE_BITS-1:0] lines [QUEUE_ENTRIES + 2];

  assign accepted = 2'(accept[0]) + 2'(accept[1]);
  assign first_accepted = accept[0] ? head_line[0] : head_line[1];
  assign total = queue_count + 3'(accepted);

  always_comb begin
    send = 2'd2;
    if (credit_count < 4'd2) begin
      send = credit_count[1:0];
    end
    if (total < 3'(send)) begin
      send = total[1:0];
    end
  end

  always_comb begin
    for (int m = 0; m < QUEUE_ENTRIES + 2; m++) begin
      if (m < QUEUE_ENTRIES && 3'(m) < queue_count) begin
        lines[m] = queue_lines[m % QUEUE_ENTRIES];
      end else if (3'(m) == queue_count) begin
        lines[m] = first_accepted;
      end else begin
        lines[m] = head_line[1];
      end
    end
  end

  // output queue
  logic [2:0] left;
  logic [2:0] queue_count_next;

  assign left = total - 3'(send);
  assign queue_count_next = (left > 3'(QUEUE_ENTRIES)) ? 3'(QUEUE_ENTRIES) : left;
  assign count_output_drop = 2'(left - queue_count_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      queue_lines[i] <= lines[i + 32'(send)];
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

  always_ff @(posedge clk) begin
    if (send != 2'd0) begin
      lane_line[0] <= lines[0];
    end
    if (send == 2'd2) begin
      lane_line[1] <= lines[1];
    end
  end

  assign pf_valid = lane_valid;
  assign pf_addr0 = {lane_line[0], 6'b000000};
  assign pf_addr1 = {lane_line[1], 6'b000000};
  assign count_request = send;

  // filter entries, written in turn
  logic                      first_kept;
  logic                      second_kept;
  logic [FILTER_BITS-1:0]    pointer_after;

  assign first_kept = accepted != 2'd0 && {1'b0, queue_count} < {2'b00, send} + 4'(QUEUE_ENTRIES);
  assign second_kept = accepted == 2'd2 && {1'b0, queue_count} + 4'd1 < {2'b00, send} + 4'(QUEUE_ENTRIES);
  assign pointer_after = filter_pointer + 1'b1;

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

    always_ff @(posedge clk) begin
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
      filter_pointer <= filter_pointer + FILTER_BITS'(first_kept) + FILTER_BITS'(second_kept);
    end
  end

  // credits
  logic [3:0] credit_sum;

  assign credit_sum = credit_count - 4'(send) + 4'(cr_return[0]) + 4'(cr_return[1]);
  assign count_credit_excess = (credit_sum > 4'(CREDITS)) ? 2'(credit_sum - 4'(CREDITS)) : 2'd0;
  assign credits = credit_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 4'(CREDITS);
    end else if (credit_sum > 4'(CREDITS)) begin
      credit_count <= 4'(CREDITS);
    end else begin
      credit_count <= credit_sum;
    end
  end

endmodule
