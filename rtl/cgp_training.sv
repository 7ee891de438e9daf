module cgp_training
  import cgp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  input  logic [CONF_BITS-1:0]                    threshold,

  input  logic                                    train_valid,
  input  logic [LINE_BITS-1:0]                    train_caller_line,
  input  logic [1:0]                              train_position,
  input  logic [SLOT_BITS-1:0]                    train_callee_line,
  output logic                                    count_training_drop,

  output logic [1:0]                              train_request,
  output logic [ROW_BITS-1:0]                     train_row,
  output logic [TAG_BITS-1:0]                     train_tag,
  input  logic [1:0]                              train_grant,
  output logic [ROW_BITS-1:0]                     match_row,

  input  logic [1:0][WAYS-1:0]                    row_first,
  input  logic [1:0][TAG_ROW_BITS-1:0]            row_tags,
  input  logic [1:0][DATA_BITS-1:0]               row_data,
  input  logic [1:0][2:0]                         write_count,
  input  logic [1:0][4:0]                         pending_valid,
  input  logic [1:0][4:0]                         pending_match,
  input  logic [1:0][3:0][3:0]                    pending_newer,
  input  logic [1:0][3:0]                         youngest_entry,
  input  logic [1:0][4:0][1:0]                    pending_way,
  input  logic [1:0][4:0][TAG_ROW_BITS-1:0]       pending_tags,
  input  logic [1:0][4:0][DATA_BITS-1:0]          pending_data,

  output logic [1:0]                              push_valid,
  output logic                                    push_merge,
  output logic [ROW_BITS-1:0]                     push_row,
  output logic [1:0]                              push_way,
  output logic [TAG_ROW_BITS-1:0]                 push_tags,
  output logic [DATA_BITS-1:0]                    push_data,
  output logic                                    count_training_write,

  output logic                                    candidate_valid,
  output logic [LINE_BITS-1:0]                    candidate_line
);

  localparam int SOURCES = 6;
  localparam int SRAM = 5;
  localparam int BUFFER = 4;

  logic [3:0][REGION_BITS-1:0] queue_region;
  logic [3:0][INDEX_BITS-1:0]  queue_index;
  logic [3:0][TAG_BITS-1:0]    queue_tag;
  logic [3:0][1:0]             queue_position;
  logic [3:0][SLOT_BITS-1:0]   queue_callee;
  logic [3:0]                  queue_load;
  logic [1:0]                  head;
  logic [1:0]                  tail;
  logic [2:0]                  count;
  logic                        issue;
  logic                        full;
  (* keep *)
  logic                        enqueue;
  logic [2:0]                  count_same;
  logic [2:0]                  count_plus;
  logic [3:0]                  load_ready;
  logic [INDEX_BITS-1:0]       head_index;
  logic [1:0][1:0]             bank_reads;
  logic [1:0]                  issue_allowed;

  logic                        stage1_valid;
  logic [INDEX_BITS-1:0]       stage1_index;
  logic [REGION_BITS-1:0]      stage1_region;
  logic [TAG_BITS-1:0]         stage1_tag;
  logic [1:0]                  stage1_position;
  logic [SLOT_BITS-1:0]        stage1_callee;
  logic                        stage1_clk;
  logic                        stage2_valid;
  logic [INDEX_BITS-1:0]       stage2_index;
  logic [REGION_BITS-1:0]      stage2_region;
  logic [TAG_BITS-1:0]         stage2_tag;
  logic [1:0]                  stage2_position;
  logic [SLOT_BITS-1:0]        stage2_callee;
  logic                        stage2_clk;

  logic                                 bank;
  logic [ROW_BITS-1:0]                  row;
  logic [31:0]                          callee_slot;
  logic [SRAM-1:0]                      set_match;
  logic [SRAM-1:0][WAYS-1:0]            way_match;
  logic [SOURCES-1:0][TAG_ROW_BITS-1:0] source_tags;
  logic [SOURCES-1:0][DATA_BITS-1:0]    source_data;
  logic [SOURCES-1:0][WAYS-1:0]         source_first;
  logic [SOURCES-1:0][WAYS-1:0]         source_way;
  logic [SOURCES-1:0][WAYS-1:0]         source_allocate;
  logic [SOURCES-1:0][WAYS-1:0]         source_saturated;
  logic [SOURCES-1:0][WAYS-1:0]         source_reached;
  logic [SOURCES-1:0][WAYS-1:0][CONF_BITS-1:0] source_raised;
  logic [SOURCES-1:0][WAYS-1:0][CONF_BITS-1:0] source_lowered;
  logic [SOURCES-1:0]                   source_slot_match;
  logic [SOURCES-1:0]                   source_slot_valid;
  logic [SOURCES-1:0]                   source_next_valid;
  logic [SOURCES-1:0]                   tag_take;
  logic [SOURCES-1:0][WAYS-1:0]         data_take;
  logic [SOURCES-1:0]                   data_source;
  logic                                 newer_set;
  logic [WAYS-1:0]                      newer_way;
  logic [WAYS-1:0]                      buffer_way;
  logic [WAYS-1:0]                      merge_way;

  logic [TAG_ROW_BITS-1:0]              tags;
  logic [WAYS-1:0]                      first;
  logic [WAYS-1:0]                      allocate;
  logic [WAYS-1:0]                      saturated;
  logic [WAYS-1:0]                      reached;
  logic [WAYS-1:0][CONF_BITS-1:0]       raised;
  logic [WAYS-1:0][CONF_BITS-1:0]       lowered;
  logic [WAYS-1:0]                      way_slot_match;
  logic [WAYS-1:0]                      way_slot_valid;
  logic [WAYS-1:0]                      way_next_valid;
  logic [WAYS-1:0]                      write_way;
  logic                                 hit;
  logic                                 slot_match;
  logic                                 slot_valid;
  logic [DATA_BITS-1:0]                 data;
  logic [SLOT_BITS-1:0]                 next_line;
  logic                                 changed;

  // lowest set way
  function automatic logic [WAYS-1:0] first_way(input logic [WAYS-1:0] ways);
    first_way[0] = ways[0];
    first_way[1] = ways[1] & ~ways[0];
    first_way[2] = ways[2] & ~(|ways[1:0]);
    first_way[3] = ways[3] & ~(|ways[2:0]);
  endfunction

  // first invalid way, else the lowest way of lowest confidence
  function automatic logic [WAYS-1:0] lowest_way(input logic [TAG_ROW_BITS-1:0] tag_row);
    logic [WAYS-1:0] invalid;
    logic [WAYS-1:0] lowest;
    for (int way = 0; way < WAYS; way++) begin
      invalid[way] = ~tag_row[16*way+15];
      lowest[way] = 1'b1;
      for (int other = 0; other < WAYS; other++) begin
        if (other < way) begin
          lowest[way] = lowest[way] & (tag_row[16*way +: CONF_BITS] < tag_row[16*other +: CONF_BITS]);
        end else if (other > way) begin
          lowest[way] = lowest[way] & (tag_row[16*way +: CONF_BITS] <= tag_row[16*other +: CONF_BITS]);
        end
      end
    end
    lowest_way = (|invalid) ? first_way(invalid) : lowest;
  endfunction

  // queue
  // The offer comes late in its cycle, so it enters each next value at its last gate: an entry
  // loads on the offer and a term of registers and the grant, and count and tail select on
  // enqueue, which is kept as one net so that synthesis does not fold the offer into the adders.
  assign enqueue = train_valid & ~full;

  always_comb begin
    issue = |train_grant;
    full = (count == 3'd4) & ~issue;
    count_same = count - 3'(issue);
    count_plus = count + 3'd1 - 3'(issue);
    count_training_drop = train_valid & full;
    for (int entry = 0; entry < 4; entry++) begin
      load_ready[entry] = ~full & (tail == 2'(entry));
      queue_load[entry] = train_valid & load_ready[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + 2'(issue);
      tail <= enqueue ? tail + 2'd1 : tail;
      count <= enqueue ? count_plus : count_same;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic [REGION_BITS-1:0] region;
    logic [INDEX_BITS-1:0]  index;
    logic [TAG_BITS-1:0]    tag;
    logic [1:0]             position;
    logic [SLOT_BITS-1:0]   callee;
    logic                   entry_clk;

    cgp_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      region <= train_caller_line[LINE_BITS-1 -: REGION_BITS];
      index <= set_index(train_caller_line);
      tag <= partial_tag(train_caller_line);
      position <= train_position;
      callee <= train_callee_line;
    end

    assign queue_region[entry] = region;
    assign queue_index[entry] = index;
    assign queue_tag[entry] = tag;
    assign queue_position[entry] = position;
    assign queue_callee[entry] = callee;
  end

  // issue rule
  // buffered writes plus reads still on their way to a write stay below four,
  // so a write buffer never overflows
  always_comb begin
    head_index = queue_index[head];
    train_row = head_index[INDEX_BITS-1:1];
    train_tag = queue_tag[head];
    for (int b = 0; b < 2; b++) begin
      bank_reads[b] = 2'(stage1_valid & (stage1_index[0] == b[0]))
                    + 2'(stage2_valid & (stage2_index[0] == b[0]));
      issue_allowed[b] = (write_count[b] + 3'(bank_reads[b])) < 3'd4;
      train_request[b] = (count != 3'd0) & (head_index[0] == b[0]) & issue_allowed[b];
    end
  end

  // read and modify stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  cgp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  cgp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_index <= head_index;
    stage1_region <= queue_region[head];
    stage1_tag <= queue_tag[head];
    stage1_position <= queue_position[head];
    stage1_callee <= queue_callee[head];
  end

  always_ff @(posedge stage2_clk) begin
    stage2_index <= stage1_index;
    stage2_region <= stage1_region;
    stage2_tag <= stage1_tag;
    stage2_position <= stage1_position;
    stage2_callee <= stage1_callee;
  end

  assign match_row = stage1_index[INDEX_BITS-1:1];

  // row sources
  // every figure of the modify stage is formed for each source on its own,
  // so that only the final selects wait for the set match
  always_comb begin
    bank = stage2_index[0];
    row = stage2_index[INDEX_BITS-1:1];
    callee_slot = {1'b1, stage2_callee};
    for (int source = 0; source < SRAM; source++) begin
      source_tags[source] = pending_tags[bank][source];
      source_data[source] = pending_data[bank][source];
      set_match[source] = pending_valid[bank][source] & pending_match[bank][source];
      for (int way = 0; way < WAYS; way++) begin
        way_match[source][way] = source_tags[source][16*way+15]
                               & (source_tags[source][16*way+3 +: TAG_BITS] == stage2_tag);
        source_way[source][way] = set_match[source] & (pending_way[bank][source] == 2'(way));
      end
      source_first[source] = first_way(way_match[source]);
    end
    source_tags[SRAM] = row_tags[bank];
    source_data[SRAM] = row_data[bank];
    source_first[SRAM] = row_first[bank];
    source_way[SRAM] = row_first[bank];
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      for (int way = 0; way < WAYS; way++) begin
        source_saturated[source][way] = source_tags[source][16*way +: CONF_BITS] == 3'd7;
        source_reached[source][way] = source_tags[source][16*way +: CONF_BITS] >= threshold;
        source_raised[source][way] = source_saturated[source][way] ? 3'd7
                                   : source_tags[source][16*way +: CONF_BITS] + 3'd1;
        source_lowered[source][way] = (source_tags[source][16*way +: CONF_BITS] == 3'd0) ? 3'd0
                                    : source_tags[source][16*way +: CONF_BITS] - 3'd1;
      end
      source_allocate[source] = lowest_way(source_tags[source]);
      source_slot_match[source] = source_data[source][32*stage2_position +: 32] == callee_slot;
      source_slot_valid[source] = source_data[source][32*stage2_position+31];
      source_next_valid[source] = (stage2_position != 2'd3)
                                & source_data[source][32*(2'(stage2_position + 2'd1))+31];
    end
  end

  // newest source of the tag row and of each way's data row
  // the buffer entries are ranked by the bank's age masks, then come the
  // write granted in the previous cycle and the SRAM
  always_comb begin
    buffer_way = '0;
    for (int source = 0; source < BUFFER; source++) begin
      newer_set = |(set_match[BUFFER-1:0] & pending_newer[bank][source]);
      newer_way = '0;
      for (int other = 0; other < BUFFER; other++) begin
        newer_way = newer_way | ({WAYS{pending_newer[bank][source][other]}} & source_way[other]);
      end
      tag_take[source] = set_match[source] & ~newer_set;
      data_take[source] = source_way[source] & ~newer_way;
      buffer_way = buffer_way | source_way[source];
    end
    tag_take[BUFFER] = set_match[BUFFER] & ~(|set_match[BUFFER-1:0]);
    data_take[BUFFER] = source_way[BUFFER] & ~buffer_way;
    tag_take[SRAM] = ~(|set_match);
    data_take[SRAM] = source_way[SRAM] & ~buffer_way & ~source_way[BUFFER];
    tags = '0;
    first = '0;
    allocate = '0;
    saturated = '0;
    reached = '0;
    raised = '0;
    lowered = '0;
    for (int source = 0; source < SOURCES; source++) begin
      tags = tags | ({TAG_ROW_BITS{tag_take[source]}} & source_tags[source]);
      first = first | ({WAYS{tag_take[source]}} & source_first[source]);
      allocate = allocate | ({WAYS{tag_take[source]}} & source_allocate[source]);
      saturated = saturated | ({WAYS{tag_take[source]}} & source_saturated[source]);
      reached = reached | ({WAYS{tag_take[source]}} & source_reached[source]);
      raised = raised | ({WAYS*CONF_BITS{tag_take[source]}} & source_raised[source]);
      lowered = lowered | ({WAYS*CONF_BITS{tag_take[source]}} & source_lowered[source]);
    end
    way_slot_match = '0;
    way_slot_valid = '0;
    way_next_valid = '0;
    for (int source = 0; source < SOURCES; source++) begin
      way_slot_match = way_slot_match | (data_take[source] & {WAYS{source_slot_match[source]}});
      way_slot_valid = way_slot_valid | (data_take[source] & {WAYS{source_slot_valid[source]}});
      way_next_valid = way_next_valid | (data_take[source] & {WAYS{source_next_valid[source]}});
    end
    hit = |first;
    slot_match = |(first & way_slot_match);
    slot_valid = |(first & way_slot_valid);
    data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      data_source[source] = |(first & data_take[source]);
      data = data | ({DATA_BITS{data_source[source]}} & source_data[source]);
    end
  end

  // modified rows
  // filling an empty slot of the hit way keeps its tag field as it was
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (hit) begin
        if (first[way] & slot_match) begin
          push_tags[16*way +: 16] = {1'b1, stage2_tag, raised[way]};
        end else if (first[way] & slot_valid) begin
          push_tags[16*way +: 16] = {1'b1, stage2_tag, lowered[way]};
        end else begin
          push_tags[16*way +: 16] = tags[16*way +: 16];
        end
      end else begin
        if (allocate[way]) begin
          push_tags[16*way +: 16] = {1'b1, stage2_tag, 3'd1};
        end else begin
          push_tags[16*way +: 16] = {tags[16*way+3 +: 13], lowered[way]};
        end
      end
    end
    push_data = data;
    // a case and not an indexed write, which Yosys turns into a select at a
    // negative offset that Verilator reads as zero
    case (stage2_position)
      2'd0: push_data[31:0] = callee_slot;
      2'd1: push_data[63:32] = callee_slot;
      2'd2: push_data[95:64] = callee_slot;
      default: push_data[127:96] = callee_slot;
    endcase
    push_row = row;
    write_way = hit ? first : allocate;
    push_way = {write_way[3] | write_way[2], write_way[3] | write_way[1]};
  end

  // merge with the youngest buffered write
  // the youngest entry is matched by set and way ahead of the modify, so only
  // the written way is left to select
  always_comb begin
    merge_way = '0;
    for (int source = 0; source < BUFFER; source++) begin
      merge_way = merge_way | ({WAYS{youngest_entry[bank][source]}} & source_way[source]);
    end
    push_merge = |(write_way & merge_way);
  end

  // write decision and candidate
  // only a hit that finds the callee in place at confidence 7 leaves both
  // rows as they were
  always_comb begin
    changed = ~(|(first & way_slot_match & saturated));
    push_valid[0] = stage2_valid & changed & ~bank;
    push_valid[1] = stage2_valid & changed & bank;
    count_training_write = stage2_valid & changed;
    case (stage2_position)
      2'd0: next_line = data[32 +: SLOT_BITS];
      2'd1: next_line = data[64 +: SLOT_BITS];
      default: next_line = data[96 +: SLOT_BITS];
    endcase
    candidate_valid = stage2_valid & (|(first & reached & way_next_valid));
    candidate_line = {stage2_region, next_line};
  end

endmodule
