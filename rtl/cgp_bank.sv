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
  output logic [1:0]                         hop_grant,
  output logic                               train_grant,

  input  logic                               push_valid,
  input  logic [ROW_BITS-1:0]                push_row,
  input  logic [1:0]                         push_way,
  input  logic [TAG_ROW_BITS-1:0]            push_tags,
  input  logic [DATA_BITS-1:0]               push_data,
  output logic [1:0]                         write_valid,
  output logic [2:0]                         pending_valid,
  output logic [2:0][ROW_BITS-1:0]           pending_row,
  output logic [2:0][1:0]                    pending_way,
  output logic [2:0][TAG_ROW_BITS-1:0]       pending_tags,
  output logic [2:0][DATA_BITS-1:0]          pending_data,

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

  logic [ROW_BITS-1:0]          older_row;
  logic [1:0]                   older_way;
  logic [TAG_ROW_BITS-1:0]      older_tags;
  logic [DATA_BITS-1:0]         older_data;
  logic [ROW_BITS-1:0]          newer_row;
  logic [1:0]                   newer_way;
  logic [TAG_ROW_BITS-1:0]      newer_tags;
  logic [DATA_BITS-1:0]         newer_data;
  logic                         last_valid;
  logic [ROW_BITS-1:0]          last_row;
  logic [1:0]                   last_way;
  logic [TAG_ROW_BITS-1:0]      last_tags;
  logic [DATA_BITS-1:0]         last_data;
  logic [1:0]                   remaining;
  logic                         shift;
  logic                         older_load;
  logic                         newer_load;
  logic                         older_clk;
  logic                         newer_clk;
  logic                         last_clk;

  // arbiter
  // the grant drives the SRAM pins with no register between, so every
  // request here must come straight from a register
  always_comb begin
    lookup_grant = lookup_request & ~sweep_request;
    hop_grant[0] = hop_request[0] & ~sweep_request & ~lookup_request;
    hop_grant[1] = hop_request[1] & ~sweep_request & ~lookup_request & ~hop_request[0];
    write_grant = write_valid[0] & ~sweep_request & ~lookup_request & ~(|hop_request);
    train_grant = train_request & ~sweep_request & ~lookup_request & ~(|hop_request) & ~write_valid[0];
    read_grant = lookup_grant | (|hop_grant) | train_grant;
  end

  always_comb begin
    address = ({ROW_BITS{sweep_request}} & sweep_row)
            | ({ROW_BITS{lookup_grant}} & lookup_row)
            | ({ROW_BITS{hop_grant[0]}} & hop_row[0])
            | ({ROW_BITS{hop_grant[1]}} & hop_row[1])
            | ({ROW_BITS{write_grant}} & older_row)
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
    tag_write_data = older_tags & {TAG_ROW_BITS{~sweep_request}};
    for (int way = 0; way < WAYS; way++) begin
      data_enable[way] = read_grant | (write_grant & (older_way == 2'(way)));
    end
  end

  cgp_sram_tag u_tag (
    .clk     (clk),
    .ce_in   (tag_enable),
    .we_in   (tag_write),
    .addr_in (address),
    .wd_in   (tag_write_data),
    .rd_out  (tag_read)
  );

  cgp_sram_data u_data0 (
    .clk     (clk),
    .ce_in   (data_enable[0]),
    .we_in   (write_grant),
    .addr_in (address),
    .wd_in   (older_data),
    .rd_out  (data_read[0])
  );

  cgp_sram_data u_data1 (
    .clk     (clk),
    .ce_in   (data_enable[1]),
    .we_in   (write_grant),
    .addr_in (address),
    .wd_in   (older_data),
    .rd_out  (data_read[1])
  );

  cgp_sram_data u_data2 (
    .clk     (clk),
    .ce_in   (data_enable[2]),
    .we_in   (write_grant),
    .addr_in (address),
    .wd_in   (older_data),
    .rd_out  (data_read[2])
  );

  cgp_sram_data u_data3 (
    .clk     (clk),
    .ce_in   (data_enable[3]),
    .we_in   (write_grant),
    .addr_in (address),
    .wd_in   (older_data),
    .rd_out  (data_read[3])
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
  // only the older entry is written to the SRAMs, and the write granted in
  // the previous cycle is kept for the modify stage
  always_comb begin
    remaining = write_grant ? {1'b0, write_valid[1]} : write_valid;
    shift = write_grant & write_valid[1];
    older_load = shift | (push_valid & ~remaining[0]);
    newer_load = push_valid & remaining[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 2'b00;
      last_valid <= 1'b0;
    end else begin
      write_valid <= remaining | {push_valid & remaining[0], push_valid & ~remaining[0]};
      last_valid <= write_grant;
    end
  end

  cgp_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_load),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  cgp_clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (newer_load),
    .test_enable (scan_en),
    .gated_clk   (newer_clk)
  );

  cgp_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge older_clk) begin
    older_row <= shift ? newer_row : push_row;
    older_way <= shift ? newer_way : push_way;
    older_tags <= shift ? newer_tags : push_tags;
    older_data <= shift ? newer_data : push_data;
  end

  always_ff @(posedge newer_clk) begin
    newer_row <= push_row;
    newer_way <= push_way;
    newer_tags <= push_tags;
    newer_data <= push_data;
  end

  always_ff @(posedge last_clk) begin
    last_row <= older_row;
    last_way <= older_way;
    last_tags <= older_tags;
    last_data <= older_data;
  end

  // pending writes, newest first
  always_comb begin
    pending_valid = {last_valid, write_valid[0], write_valid[1]};
    pending_row = {last_row, older_row, newer_row};
    pending_way = {last_way, older_way, newer_way};
    pending_tags = {last_tags, older_tags, newer_tags};
    pending_data = {last_data, older_data, newer_data};
  end

endmodule
