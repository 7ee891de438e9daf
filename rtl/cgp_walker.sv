module cgp_walker
  import cgp_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                walk_enable,
  input  logic [CONF_BITS-1:0]                threshold,
  input  logic [1:0]                          depth,

  input  logic                                start_valid,
  input  logic                                start_thread,
  input  logic [LINE_BITS-1:0]                start_line,

  input  logic [1:0]                          result_valid,
  input  logic [1:0]                          result_hit,
  input  logic [1:0][CONF_BITS-1:0]           result_confidence,
  input  logic [1:0][63:0]                    result_slots,

  input  logic [1:0]                          hop_grant,
  output logic [1:0]                          hop_request,
  output logic [1:0][INDEX_BITS-1:0]          hop_index,
  output logic [1:0][TAG_BITS-1:0]            hop_tag,
  output logic [1:0]                          walk_start,

  output logic [3:0]                          candidate_valid,
  output logic [3:0][LINE_BITS-1:0]           candidate_line
);

  logic [1:0]                  reach;
  logic [1:0]                  walk_continue;
  logic [1:0]                  hop_load;
  logic [1:0][LINE_BITS-1:0]   next_line;
  logic [1:0][REGION_BITS-1:0] hop_region;
  logic [1:0][1:0]             hop_count;

  // start, result and next hop
  // a result that meets a new walk of its thread belongs to the old walk
  always_comb begin
    for (int thread = 0; thread < 2; thread++) begin
      walk_start[thread] = start_valid & (start_thread == thread[0]) & walk_enable & (depth != 2'd0);
      reach[thread] = result_valid[thread] & ~walk_start[thread] & result_hit[thread]
                    & (result_confidence[thread] >= threshold);
      walk_continue[thread] = reach[thread] & result_slots[thread][31] & (hop_count[thread] < depth);
      hop_load[thread] = walk_start[thread] | walk_continue[thread];
      next_line[thread] = walk_start[thread] ? start_line
                                             : {hop_region[thread], result_slots[thread][SLOT_BITS-1:0]};
      candidate_valid[2*thread] = reach[thread] & result_slots[thread][31];
      candidate_valid[2*thread+1] = reach[thread] & result_slots[thread][63];
      candidate_line[2*thread] = {hop_region[thread], result_slots[thread][SLOT_BITS-1:0]};
      candidate_line[2*thread+1] = {hop_region[thread], result_slots[thread][32 +: SLOT_BITS]};
    end
  end

  // hop requests
  always_ff @(posedge clk) begin
    if (reset) begin
      hop_request <= 2'b00;
      hop_count <= '0;
    end else begin
      for (int thread = 0; thread < 2; thread++) begin
        if (hop_load[thread]) begin
          hop_request[thread] <= 1'b1;
          hop_count[thread] <= walk_start[thread] ? 2'd1 : hop_count[thread] + 2'd1;
        end else if (hop_grant[thread]) begin
          hop_request[thread] <= 1'b0;
        end
      end
    end
  end

  for (genvar thread = 0; thread < 2; thread++) begin : g_hop
    logic [REGION_BITS-1:0] region;
    logic [INDEX_BITS-1:0]  index;
    logic [TAG_BITS-1:0]    tag;
    logic                   hop_clk;

    cgp_clock_gate u_gate (
      .clk         (clk),
      .enable      (hop_load[thread]),
      .test_enable (scan_en),
      .gated_clk   (hop_clk)
    );

    always_ff @(posedge hop_clk) begin
      region <= next_line[thread][LINE_BITS-1 -: REGION_BITS];
      index <= set_index(next_line[thread]);
      tag <= partial_tag(next_line[thread]);
    end

    assign hop_region[thread] = region;
    assign hop_index[thread] = index;
    assign hop_tag[thread] = tag;
  end

endmodule
