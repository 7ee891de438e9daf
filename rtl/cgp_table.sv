module cgp_table
  import cgp_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic                             walk_enable,
  input  logic [CONF_BITS-1:0]             threshold,
  input  logic [1:0]                       depth,

  input  logic                             lookup_valid,
  input  logic                             lookup_thread,
  input  logic [LINE_BITS-1:SLOT_BITS]     lookup_line,
  input  logic [INDEX_BITS-1:0]            lookup_index,
  input  logic [TAG_BITS-1:0]              lookup_tag,

  input  logic                             train_valid,
  input  logic [LINE_BITS-1:0]             train_caller_line,
  input  logic [1:0]                       train_position,
  input  logic [SLOT_BITS-1:0]             train_callee_line,

  output logic                             sweep_busy,
  output logic [6:0]                       candidate_valid,
  output logic [6:0][LINE_BITS-1:0]        candidate_line,
  output logic                             count_lookup_hit,
  output logic                             count_training_drop,
  output logic                             count_training_write,
  output logic [1:0]                       count_walk_hop
);

  logic [ROW_BITS-1:0]                sweep_row;
  logic                               sweep_request;

  logic                               read_thread;
  logic [REGION_BITS-1:0]             read_region;
  logic                               result_thread;
  logic [REGION_BITS-1:0]             result_region;

  logic [1:0]                         lookup_request;
  logic [1:0][1:0]                    hop_request_bank;
  logic [1:0][1:0]                    hop_grant_bank;
  logic [1:0][ROW_BITS-1:0]           hop_row;
  logic [1:0]                         walk_start;

  logic [1:0]                         hop_request;
  logic [1:0][INDEX_BITS-1:0]         hop_index;
  logic [1:0][TAG_BITS-1:0]           hop_tag;
  logic [1:0]                         hop_grant;

  logic [1:0]                         train_request;
  logic [ROW_BITS-1:0]                train_row;
  logic [TAG_BITS-1:0]                train_tag;
  logic [1:0]                         train_grant;

  logic [1:0]                         push_valid;
  logic                               push_merge;
  logic [ROW_BITS-1:0]                push_row;
  logic [1:0]                         push_way;
  logic [TAG_ROW_BITS-1:0]            push_tags;
  logic [DATA_BITS-1:0]               push_data;
  logic [ROW_BITS-1:0]                match_row;
  logic [1:0][2:0]                    write_count;
  logic [1:0][4:0]                    pending_valid;
  logic [1:0][4:0]                    pending_match;
  logic [1:0][3:0][3:0]               pending_newer;
  logic [1:0][3:0]                    youngest_entry;
  logic [1:0][4:0][1:0]               pending_way;
  logic [1:0][4:0][TAG_ROW_BITS-1:0]  pending_tags;
  logic [1:0][4:0][DATA_BITS-1:0]     pending_data;

  logic [1:0]                         row_lookup;
  logic [1:0][1:0]                    row_hop;
  logic [1:0]                         row_hit;
  logic [1:0][WAYS-1:0]               row_first;
  logic [1:0][CONF_BITS-1:0]          row_confidence;
  logic [1:0][TAG_ROW_BITS-1:0]       row_tags;
  logic [1:0][DATA_BITS-1:0]          row_data;

  logic                               lookup_hit;
  logic [CONF_BITS-1:0]               lookup_confidence;
  logic [63:0]                        lookup_slots;
  logic                               lookup_reach;
  logic [1:0]                         result_valid;
  logic [1:0]                         result_hit;
  logic [1:0][CONF_BITS-1:0]          result_confidence;
  logic [1:0][63:0]                   result_slots;

  // init sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= sweep_row != 8'd255;
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // the sweep also writes row 0 in the cycles of a reset, which no read can
  // see, since the sweep that follows clears every tag row again
  assign sweep_request = sweep_busy;

  // lookup context
  always_ff @(posedge clk) begin
    read_thread <= lookup_thread;
    read_region <= lookup_line;
    result_thread <= read_thread;
    result_region <= read_region;
  end

  // bank requests
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lookup_request[b] = lookup_valid & (lookup_index[0] == b[0]);
      for (int thread = 0; thread < 2; thread++) begin
        hop_request_bank[b][thread] = hop_request[thread] & (hop_index[thread][0] == b[0]);
      end
    end
    for (int thread = 0; thread < 2; thread++) begin
      hop_row[thread] = hop_index[thread][INDEX_BITS-1:1];
      hop_grant[thread] = hop_grant_bank[0][thread] | hop_grant_bank[1][thread];
    end
    count_walk_hop = 2'(|hop_grant_bank[0]) + 2'(|hop_grant_bank[1]);
  end

  cgp_bank u_bank0 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .sweep_request  (sweep_request),
    .sweep_row      (sweep_row),
    .lookup_request (lookup_request[0]),
    .lookup_row     (lookup_index[INDEX_BITS-1:1]),
    .lookup_tag     (lookup_tag),
    .hop_request    (hop_request_bank[0]),
    .hop_row        (hop_row),
    .hop_tag        (hop_tag),
    .train_request  (train_request[0]),
    .train_row      (train_row),
    .train_tag      (train_tag),
    .walk_start     (walk_start),
    .match_row      (match_row),
    .hop_grant      (hop_grant_bank[0]),
    .train_grant    (train_grant[0]),
    .push_valid     (push_valid[0]),
    .push_merge     (push_merge),
    .push_row       (push_row),
    .push_way       (push_way),
    .push_tags      (push_tags),
    .push_data      (push_data),
    .write_count    (write_count[0]),
    .pending_valid  (pending_valid[0]),
    .pending_match  (pending_match[0]),
    .pending_newer  (pending_newer[0]),
    .youngest_entry (youngest_entry[0]),
    .pending_way    (pending_way[0]),
    .pending_tags   (pending_tags[0]),
    .pending_data   (pending_data[0]),
    .row_lookup     (row_lookup[0]),
    .row_hop        (row_hop[0]),
    .row_hit        (row_hit[0]),
    .row_first      (row_first[0]),
    .row_confidence (row_confidence[0]),
    .row_tags       (row_tags[0]),
    .row_data       (row_data[0])
  );

  cgp_bank u_bank1 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .sweep_request  (sweep_request),
    .sweep_row      (sweep_row),
    .lookup_request (lookup_request[1]),
    .lookup_row     (lookup_index[INDEX_BITS-1:1]),
    .lookup_tag     (lookup_tag),
    .hop_request    (hop_request_bank[1]),
    .hop_row        (hop_row),
    .hop_tag        (hop_tag),
    .train_request  (train_request[1]),
    .train_row      (train_row),
    .train_tag      (train_tag),
    .walk_start     (walk_start),
    .match_row      (match_row),
    .hop_grant      (hop_grant_bank[1]),
    .train_grant    (train_grant[1]),
    .push_valid     (push_valid[1]),
    .push_merge     (push_merge),
    .push_row       (push_row),
    .push_way       (push_way),
    .push_tags      (push_tags),
    .push_data      (push_data),
    .write_count    (write_count[1]),
    .pending_valid  (pending_valid[1]),
    .pending_match  (pending_match[1]),
    .pending_newer  (pending_newer[1]),
    .youngest_entry (youngest_entry[1]),
    .pending_way    (pending_way[1]),
    .pending_tags   (pending_tags[1]),
    .pending_data   (pending_data[1]),
    .row_lookup     (row_lookup[1]),
    .row_hop        (row_hop[1]),
    .row_hit        (row_hit[1]),
    .row_first      (row_first[1]),
    .row_confidence (row_confidence[1]),
    .row_tags       (row_tags[1]),
    .row_data       (row_data[1])
  );

  // rows of the lookup and of each thread's hop
  always_comb begin
    lookup_hit = 1'b0;
    lookup_confidence = '0;
    lookup_slots = '0;
    result_valid = '0;
    result_hit = '0;
    result_confidence = '0;
    result_slots = '0;
    for (int b = 0; b < 2; b++) begin
      lookup_hit = lookup_hit | (row_lookup[b] & row_hit[b]);
      lookup_confidence = lookup_confidence | ({CONF_BITS{row_lookup[b]}} & row_confidence[b]);
      lookup_slots = lookup_slots | ({64{row_lookup[b]}} & row_data[b][63:0]);
      for (int thread = 0; thread < 2; thread++) begin
        result_valid[thread] = result_valid[thread] | row_hop[b][thread];
        result_hit[thread] = result_hit[thread] | (row_hop[b][thread] & row_hit[b]);
        result_confidence[thread] = result_confidence[thread]
                                  | ({CONF_BITS{row_hop[b][thread]}} & row_confidence[b]);
        result_slots[thread] = result_slots[thread] | ({64{row_hop[b][thread]}} & row_data[b][63:0]);
      end
    end
  end

  // lookup result
  always_comb begin
    lookup_reach = lookup_hit & (lookup_confidence >= threshold);
    count_lookup_hit = lookup_reach;
    candidate_valid[0] = lookup_reach & lookup_slots[31];
    candidate_valid[1] = lookup_reach & lookup_slots[63];
    candidate_line[0] = {result_region, lookup_slots[SLOT_BITS-1:0]};
    candidate_line[1] = {result_region, lookup_slots[32 +: SLOT_BITS]};
  end

  cgp_walker u_walker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .walk_enable       (walk_enable),
    .threshold         (threshold),
    .depth             (depth),
    .start_valid       (candidate_valid[0]),
    .start_thread      (result_thread),
    .start_line        (candidate_line[0]),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_confidence (result_confidence),
    .result_slots      (result_slots),
    .hop_grant         (hop_grant),
    .hop_request       (hop_request),
    .hop_index         (hop_index),
    .hop_tag           (hop_tag),
    .walk_start        (walk_start),
    .candidate_valid   (candidate_valid[6:3]),
    .candidate_line    (candidate_line[6:3])
  );

  cgp_training u_training (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .threshold            (threshold),
    .train_valid          (train_valid),
    .train_caller_line    (train_caller_line),
    .train_position       (train_position),
    .train_callee_line    (train_callee_line),
    .count_training_drop  (count_training_drop),
    .train_request        (train_request),
    .train_row            (train_row),
    .train_tag            (train_tag),
    .train_grant          (train_grant),
    .match_row            (match_row),
    .row_first            (row_first),
    .row_tags             (row_tags),
    .row_data             (row_data),
    .write_count          (write_count),
    .pending_valid        (pending_valid),
    .pending_match        (pending_match),
    .pending_newer        (pending_newer),
    .youngest_entry       (youngest_entry),
    .pending_way          (pending_way),
    .pending_tags         (pending_tags),
    .pending_data         (pending_data),
    .push_valid           (push_valid),
    .push_merge           (push_merge),
    .push_row             (push_row),
    .push_way             (push_way),
    .push_tags            (push_tags),
    .push_data            (push_data),
    .count_training_write (count_training_write),
    .candidate_valid      (candidate_valid[2]),
    .candidate_line       (candidate_line[2])
  );

endmodule
