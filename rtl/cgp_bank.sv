module cgp_bank
  import cgp_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               sweep_request,
  input  logic [ROW_BITS-1:0]                sweep_row,
  input  logic                               lookup_request,
  input  logic [ROW_BITS-1:0]                lookup_row,
  input  logic [TAG_BITS-1:0]                lookup_tag,
  input  logic [1:0]                         hop_request,
  input  logic [1:0][ROW_BITS-1:0]           hop_row,
  input  logic [1:0][TAG_BITS-1:0]           hop_tag,
  input  logic                               train_request,
  input  logic [ROW_BITS-1:0]                train_row,
  input  logic [TAG_BITS-1:0]                train_tag,
  input  logic [1:0]                         walk_start,
  input  logic [ROW_BITS-1:0]                match_row,
  output logic [1:0]                         hop_grant,
  output logic                               train_grant,

  input  logic                               push_valid,
  input  logic                               push_merge,
  input  logic [ROW_BITS-1:0]                push_row,
  input  logic [1:0]                         push_way,
  input  logic [TAG_ROW_BITS-1:0]            push_tags,
  input  logic [DATA_BITS-1:0]               push_data,
  output logic [2:0]                         write_count,
  output logic [4:0]                         pending_valid,
  output logic [4:0]                         pending_match,
  output logic [3:0][3:0]                    pending_newer,
  output logic [3:0]                         youngest_entry,
  output logic [4:0][1:0]                    pending_way,
  output logic [4:0][TAG_ROW_BITS-1:0]       pending_tags,
  output logic [4:0][DATA_BITS-1:0]          pending_data,

  output logic                               row_lookup,
  output logic [1:0]                         row_hop,
  output logic                               row_hit,
  output logic [WAYS-1:0]                    row_first,
  output logic [CONF_BITS-1:0]               row_confidence,
  output logic [TAG_ROW_BITS-1:0]            row_tags,
  output logic [DATA_BITS-1:0]               row_data
);

  logic                        lookup_grant;
  logic                        write_grant;
  logic                        read_grant;
  logic [ROW_BITS-1:0]         address;
  logic [TAG_BITS-1:0]         grant_tag;
  logic                        tag_enable;
  logic                        tag_write;
  logic [TAG_ROW_BITS-1:0]     tag_write_data;
  logic [WAYS-1:0]             data_enable;
  logic                        read_requested;
  logic                        tag_clock_enable;
  logic [WAYS-1:0]             data_clock_enable;
  logic [TAG_ROW_BITS-1:0]     tag_read;
  logic [WAYS-1:0][DATA_BITS-1:0] data_read;

  logic                        read_lookup;
  logic [1:0]                  read_hop;
  logic                        read_train;
  logic [TAG_BITS-1:0]         read_tag;
  logic [WAYS-1:0]             way_match;
  logic [WAYS-1:0]             way_first;
  logic [DATA_BITS-1:0]        data_select;
  logic [CONF_BITS-1:0]        confidence_select;
  logic                        row_load;
  logic                        row_clk;

  logic [1:0]                   write_head;
  logic [1:0]                   write_tail;
  logic [1:0]                   write_youngest;
  logic                         write_request;
  logic                         append;
  logic                         merge;
  logic [3:0][1:0]              entry_order;
  logic [3:0]                   entry_valid;
  logic [3:0]                   entry_stays;
  logic [3:0]                   entry_load;
  logic [3:0][ROW_BITS-1:0]     entry_row;
  logic [3:0][1:0]              entry_way;
  logic [3:0][TAG_ROW_BITS-1:0] entry_tags;
  logic [3:0][DATA_BITS-1:0]    entry_data;
  logic [ROW_BITS-1:0]          oldest_row;
  logic [1:0]                   oldest_way;
  logic [TAG_ROW_BITS-1:0]      oldest_tags;
  logic [DATA_BITS-1:0]         oldest_data;
  logic                         last_valid;
  logic [1:0]                   last_way;
  logic [TAG_ROW_BITS-1:0]      last_tags;
  logic [DATA_BITS-1:0]         last_data;
  logic                         last_clk;
  logic [4:0]                   next_match;

  // arbiter
  // the grant drives the SRAM pins with no register between, so every
  // request here must come straight from a register
  always_comb begin
    lookup_grant = lookup_request & ~sweep_request;
    hop_grant[0] = hop_request[0] & ~sweep_request & ~lookup_request;
    hop_grant[1] = hop_request[1] & ~sweep_request & ~lookup_request & ~hop_request[0];
    train_grant = train_request & ~sweep_request & ~lookup_request & ~(|hop_request);
    write_grant = write_request & ~sweep_request & ~lookup_request & ~(|hop_request) & ~train_request;
    read_grant = lookup_grant | (|hop_grant) | train_grant;
  end

  always_comb begin
    address = ({ROW_BITS{sweep_request}} & sweep_row)
            | ({ROW_BITS{lookup_grant}} & lookup_row)
            | ({ROW_BITS{hop_grant[0]}} & hop_row[0])
            | ({ROW_BITS{hop_grant[1]}} & hop_row[1])
            | ({ROW_BITS{write_grant}} & oldest_row)
            | ({ROW_BITS{train_grant}} & train_row);
    grant_tag = ({TAG_BITS{lookup_grant}} & lookup_tag)
              | ({TAG_BITS{hop_grant[0]}} & hop_tag[0])
              | ({TAG_BITS{hop_grant[1]}} & hop_tag[1])
              | ({TAG_BITS{train_grant}} & train_tag);
  end

  // sram pins
  always_comb begin
    tag_enable = sweep_request | read_grant | write_grant;
    tag_write = sweep_request | write_grant;
    tag_write_data = oldest_tags & {TAG_ROW_BITS{~sweep_request}};
    for (int way = 0; way < WAYS; way++) begin
      data_enable[way] = read_grant | (write_grant & (oldest_way == 2'(way)));
    end
  end

  // SRAM clock enables, from the requests ahead of arbitration: the arbiter grants one pending
  // request in every cycle that has one, and a sweep takes the cycle from every other request, so
  // each equals its SRAM's ce_in above in every cycle with no grant on its path (specification,
  // section "SRAM clock gates")
  always_comb begin
    read_requested = lookup_request | (|hop_request) | train_request;
    tag_clock_enable = sweep_request | read_requested | write_request;
    for (int way = 0; way < WAYS; way++) begin
      data_clock_enable[way] = ~sweep_request & (read_requested | (write_request & (oldest_way == 2'(way))));
    end
  end

  cgp_sram_tag u_tag (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (tag_clock_enable),
    .ce_in        (tag_enable),
    .we_in        (tag_write),
    .addr_in      (address),
    .wd_in        (tag_write_data),
    .rd_out       (tag_read)
  );

  cgp_sram_data u_data0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (data_clock_enable[0]),
    .ce_in        (data_enable[0]),
    .we_in        (write_grant),
    .addr_in      (address),
    .wd_in        (oldest_data),
    .rd_out       (data_read[0])
  );

  cgp_sram_data u_data1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (data_clock_enable[1]),
    .ce_in        (data_enable[1]),
    .we_in        (write_grant),
    .addr_in      (address),
    .wd_in        (oldest_data),
    .rd_out       (data_read[1])
  );

  cgp_sram_data u_data2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (data_clock_enable[2]),
    .ce_in        (data_enable[2]),
    .we_in        (write_grant),
    .addr_in      (address),
    .wd_in        (oldest_data),
    .rd_out       (data_read[2])
  );

  cgp_sram_data u_data3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (data_clock_enable[3]),
    .ce_in        (data_enable[3]),
    .we_in        (write_grant),
    .addr_in      (address),
    .wd_in        (oldest_data),
    .rd_out       (data_read[3])
  );

  // read stage
  // a walk start drops its thread's hop reads still in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_hop <= 2'b00;
      read_train <= 1'b0;
    end else begin
      read_lookup <= lookup_grant;
      read_hop <= hop_grant & ~walk_start;
      read_train <= train_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= grant_tag;
  end

  // tag compare and way select
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_match[way] = tag_read[16*way+15] & (tag_read[16*way+3 +: TAG_BITS] == read_tag);
    end
    way_first[0] = way_match[0];
    way_first[1] = way_match[1] & ~way_match[0];
    way_first[2] = way_match[2] & ~(|way_match[1:0]);
    way_first[3] = way_match[3] & ~(|way_match[2:0]);
    data_select = '0;
    confidence_select = '0;
    for (int way = 0; way < WAYS; way++) begin
      data_select = data_select | ({DATA_BITS{way_first[way]}} & data_read[way]);
      confidence_select = confidence_select | ({CONF_BITS{way_first[way]}} & tag_read[16*way +: CONF_BITS]);
    end
    row_load = read_lookup | (|read_hop) | read_train;
  end

  // row register
  always_ff @(posedge clk) begin
    if (reset) begin
      row_lookup <= 1'b0;
      row_hop <= 2'b00;
    end else begin
      row_lookup <= read_lookup;
      row_hop <= read_hop & ~walk_start;
    end
  end

  cgp_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_hit <= |way_match;
    row_first <= way_first;
    row_confidence <= confidence_select;
    row_tags <= tag_read;
    row_data <= data_select;
  end

  // write buffer
  // the entries stay in place and write_head is the oldest, the only one
  // written to the SRAMs; the grant comes late, so a replacement of the
  // youngest entry's rows is refused here when that entry is being written
  always_comb begin
    write_tail = write_head + write_count[1:0];
    write_youngest = write_tail - 2'd1;
    write_request = write_count != 3'd0;
    merge = push_valid & push_merge & ~(write_grant & (write_count == 3'd1));
    append = push_valid & ~merge;
    for (int entry = 0; entry < 4; entry++) begin
      entry_order[entry] = 2'(entry) - write_head;
      entry_valid[entry] = {1'b0, entry_order[entry]} < write_count;
      entry_stays[entry] = entry_valid[entry] & ~(write_grant & (write_head == 2'(entry)));
      entry_load[entry] = (append & (write_tail == 2'(entry))) | (merge & (write_youngest == 2'(entry)));
    end
    oldest_row = entry_row[write_head];
    oldest_way = entry_way[write_head];
    oldest_tags = entry_tags[write_head];
    oldest_data = entry_data[write_head];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_head <= 2'd0;
      write_count <= 3'd0;
      last_valid <= 1'b0;
    end else begin
      write_head <= write_head + 2'(write_grant);
      write_count <= write_count + 3'(append) - 3'(write_grant);
      last_valid <= write_grant;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic [ROW_BITS-1:0]     row;
    logic [1:0]              way;
    logic [TAG_ROW_BITS-1:0] tags;
    logic [DATA_BITS-1:0]    data;
    logic                    entry_clk;

    cgp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= push_row;
      way <= push_way;
      tags <= push_tags;
      data <= push_data;
    end

    assign entry_row[entry] = row;
    assign entry_way[entry] = way;
    assign entry_tags[entry] = tags;
    assign entry_data[entry] = data;
  end

  cgp_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_way <= oldest_way;
    last_tags <= oldest_tags;
    last_data <= oldest_data;
  end

  // set match of the next modify
  // the training read of the previous cycle is compared with the pending
  // writes as they will stand in the next cycle, which keeps the row compare
  // out of the modify stage; an entry that does not stay is either empty then
  // or holds this cycle's push
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      next_match[entry] = (entry_stays[entry] ? entry_row[entry] : push_row) == match_row;
    end
    next_match[4] = oldest_row == match_row;
  end

  always_ff @(posedge clk) begin
    pending_match <= next_match;
  end

  // pending writes
  // entries 0 to 3 in place, then the write granted in the previous cycle,
  // which is older than every entry
  always_comb begin
    pending_valid = {last_valid, entry_valid};
    pending_way = {last_way, entry_way};
    pending_tags = {last_tags, entry_tags};
    pending_data = {last_data, entry_data};
    for (int entry = 0; entry < 4; entry++) begin
      for (int other = 0; other < 4; other++) begin
        pending_newer[entry][other] = entry_order[other] > entry_order[entry];
      end
      youngest_entry[entry] = entry_valid[entry] & (write_youngest == 2'(entry));
    end
  end

endmodule
