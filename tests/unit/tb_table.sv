module tb_table;
  import cgp_pkg::*;

  logic                      clk = 1'b0;
  logic                      reset = 1'b1;
  logic                      walk_enable = 1'b1;
  logic [CONF_BITS-1:0]      threshold = 3'd0;
  logic [1:0]                depth = 2'd3;
  logic                      lookup_valid = 1'b0;
  logic                      lookup_thread = 1'b0;
  logic [LINE_BITS-1:0]      lookup_full_line = '0;
  logic                      train_valid = 1'b0;
  logic [LINE_BITS-1:0]      train_caller_line = '0;
  logic [1:0]                train_position = 2'd0;
  logic [LINE_BITS-1:0]      train_callee_line = '0;
  logic                      sweep_busy;
  logic [6:0]                candidate_valid;
  logic [6:0][LINE_BITS-1:0] candidate_line;
  logic                      count_lookup_hit;
  logic                      count_training_drop;
  logic                      count_training_write;
  logic [1:0]                count_walk_hop;

  int cycle = 0;
  int checks = 0;
  int failures = 0;
  int writes = 0;
  int drops = 0;
  int hops = 0;
  int merges = 0;
  int write_grants = 0;
  int meetings = 0;
  int request_errors = 0;
  int tag_wraps = 0;
  int data_wraps = 0;
  int priority_errors = 0;
  int most_taken [2];
  int most_entries [2];
  int tag_sources [6];
  int data_sources [6];
  int hop_cycles [$];
  logic [LINE_BITS-1:0] walk_lines [$];
  int walk_cycles [$];
  logic modify_merge [$];
  logic modify_open [$];
  logic modify_granted [$];
  logic [1:0] write_grant;
  logic [1:0] merge;
  logic [1:0][1:0] read_history;
  int taken [2];
  logic [1:0] request_expected;

  cgp_table dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .walk_enable          (walk_enable),
    .threshold            (threshold),
    .depth                (depth),
    .lookup_valid         (lookup_valid),
    .lookup_thread        (lookup_thread),
    .lookup_line          (lookup_full_line[LINE_BITS-1:SLOT_BITS]),
    .lookup_index         (set_index(lookup_full_line)),
    .lookup_tag           (partial_tag(lookup_full_line)),
    .train_valid          (train_valid),
    .train_caller_line    (train_caller_line),
    .train_position       (train_position),
    .train_callee_line    (train_callee_line[SLOT_BITS-1:0]),
    .sweep_busy           (sweep_busy),
    .candidate_valid      (candidate_valid),
    .candidate_line       (candidate_line),
    .count_lookup_hit     (count_lookup_hit),
    .count_training_drop  (count_training_drop),
    .count_training_write (count_training_write),
    .count_walk_hop       (count_walk_hop)
  );

  always #5 clk = ~clk;

  assign write_grant = {dut.u_bank1.write_grant, dut.u_bank0.write_grant};
  assign merge = {dut.u_bank1.merge, dut.u_bank0.merge};

  // writes plus training reads granted in the previous two cycles, per bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      taken[b] = int'(dut.write_count[b]) + int'(read_history[b][0]) + int'(read_history[b][1]);
      request_expected[b] = (dut.u_training.count != 3'd0) && (dut.u_training.head_index[0] == b[0])
                          && (taken[b] < 4);
    end
  end

  // monitors
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      writes <= writes + int'(count_training_write);
      drops <= drops + int'(count_training_drop);
      hops <= hops + int'(count_walk_hop);
    end
    if (count_walk_hop != 2'd0) begin
      hop_cycles.push_back(cycle);
    end
    for (int slot = 3; slot < 7; slot++) begin
      if (candidate_valid[slot]) begin
        walk_lines.push_back(candidate_line[slot]);
        walk_cycles.push_back(cycle);
      end
    end
    if (dut.u_training.stage2_valid) begin
      for (int source = 0; source < 6; source++) begin
        tag_sources[source] <= tag_sources[source] + int'(dut.u_training.tag_take[source]);
        data_sources[source] <= data_sources[source] + int'(dut.u_training.data_source[source]);
      end
      // newest pending write held by a lower entry than an older one
      for (int source = 0; source < 4; source++) begin
        for (int other = source + 1; other < 4; other++) begin
          if (dut.u_training.tag_take[source] && dut.u_training.set_match[other]) begin
            tag_wraps <= tag_wraps + 1;
          end
          if (|(dut.u_training.data_take[source] & dut.u_training.first & dut.u_training.source_way[other])) begin
            data_wraps <= data_wraps + 1;
          end
        end
      end
      modify_merge.push_back(|merge);
      modify_open.push_back(|dut.youngest_entry[dut.u_training.bank]);
      modify_granted.push_back(write_grant[dut.u_training.bank]
                               && dut.write_count[dut.u_training.bank] == 3'd1);
    end
    if (reset) begin
      read_history <= '0;
    end else begin
      merges <= merges + int'(|merge);
      write_grants <= write_grants + int'(write_grant[0]) + int'(write_grant[1]);
      for (int b = 0; b < 2; b++) begin
        read_history[b] <= {read_history[b][0], dut.train_grant[b]};
        if (dut.train_request[b] !== request_expected[b]) begin
          request_errors <= request_errors + 1;
          $display("cycle %0d: bank %0d training request %b with %0d taken", cycle, b,
                   dut.train_request[b], taken[b]);
        end
        if (dut.train_request[b] && write_grant[b]) begin
          priority_errors <= priority_errors + 1;
          $display("cycle %0d: bank %0d granted a write over a training read", cycle, b);
        end
        if (dut.train_grant[b] && dut.write_count[b] != 3'd0) begin
          meetings <= meetings + 1;
        end
        if (dut.train_grant[b] && taken[b] > most_taken[b]) begin
          most_taken[b] <= taken[b];
        end
        if (int'(dut.write_count[b]) > most_entries[b]) begin
          most_entries[b] <= int'(dut.write_count[b]);
        end
      end
    end
  end

  // a line of the given set whose partial tag is the given key
  function automatic logic [LINE_BITS-1:0] function_line(input logic [8:0] index, input logic [8:0] key);
    function_line = '0;
    function_line[17:9] = key;
    function_line[8:0] = index ^ key;
  endfunction

  function automatic logic [15:0] way_field(input logic [8:0] index, input int way);
    logic [63:0] tags;
    if (index[0]) begin
      tags = dut.u_bank1.u_tag.u_ram.memory[index[8:1]];
    end else begin
      tags = dut.u_bank0.u_tag.u_ram.memory[index[8:1]];
    end
    way_field = tags[16*way +: 16];
  endfunction

  function automatic logic [127:0] data_row(input logic [8:0] index, input int way);
    logic [127:0] row;
    row = 'x;
    case ({index[0], 2'(way)})
      3'd0: row = dut.u_bank0.u_data0.u_ram.memory[index[8:1]];
      3'd1: row = dut.u_bank0.u_data1.u_ram.memory[index[8:1]];
      3'd2: row = dut.u_bank0.u_data2.u_ram.memory[index[8:1]];
      3'd3: row = dut.u_bank0.u_data3.u_ram.memory[index[8:1]];
      3'd4: row = dut.u_bank1.u_data0.u_ram.memory[index[8:1]];
      3'd5: row = dut.u_bank1.u_data1.u_ram.memory[index[8:1]];
      3'd6: row = dut.u_bank1.u_data2.u_ram.memory[index[8:1]];
      3'd7: row = dut.u_bank1.u_data3.u_ram.memory[index[8:1]];
    endcase
    data_row = row;
  endfunction

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic train(input logic [LINE_BITS-1:0] caller, input int position, input logic [LINE_BITS-1:0] callee);
    train_valid = 1'b1;
    train_caller_line = caller;
    train_position = 2'(position);
    train_callee_line = callee;
    step(1);
    train_valid = 1'b0;
  endtask

  task automatic train_apart(input logic [LINE_BITS-1:0] caller, input int position, input logic [LINE_BITS-1:0] callee);
    train(caller, position, callee);
    step(3);
  endtask

  task automatic lookup(input logic thread, input logic [LINE_BITS-1:0] line);
    lookup_valid = 1'b1;
    lookup_thread = thread;
    lookup_full_line = line;
    step(1);
    lookup_valid = 1'b0;
  endtask

  localparam logic [8:0] SET_A = 9'h020;
  localparam logic [8:0] SET_B = 9'h041;
  localparam logic [8:0] SET_C = 9'h062;
  localparam logic [8:0] SET_D = 9'h084;
  localparam logic [8:0] SET_E = 9'h0a6;
  localparam logic [8:0] SET_F = 9'h0c8;
  localparam logic [8:0] SET_G = 9'h100;
  localparam logic [8:0] SET_H = 9'h120;

  logic [LINE_BITS-1:0] a_line, b_line, v_line, w_line, x_line, y_line, z_line;
  logic [LINE_BITS-1:0] burst [8];
  logic [LINE_BITS-1:0] aged [7];
  logic [LINE_BITS-1:0] chain [6];
  int start;
  int count_before;
  int tag_before [6];
  int data_before [6];
  int merges_before;
  int grants_before;
  int meetings_before;

  initial begin
    step(3);
    reset = 1'b0;

    // init sweep
    start = cycle;
    while (sweep_busy) begin
      step(1);
    end
    check(cycle - start == 256, $sformatf("sweep took %0d cycles", cycle - start));
    check(dut.u_bank0.u_tag.u_ram.memory[255] == 64'd0 && dut.u_bank1.u_tag.u_ram.memory[0] == 64'd0,
          "sweep left a nonzero tag row");

    // three back-to-back operations on one set: A slot 0 = X, B slot 0 = Y, A slot 1 = Z
    a_line = function_line(SET_A, 9'h001);
    b_line = function_line(SET_A, 9'h002);
    x_line = 42'h0_1111_1100;
    y_line = 42'h0_2222_2200;
    z_line = 42'h0_3333_3300;
    train(a_line, 0, x_line);
    train(b_line, 0, y_line);
    train(a_line, 1, z_line);
    step(20);
    check(way_field(SET_A, 0) == {1'b1, partial_tag(a_line), 3'd0}, "A not in way 0 at confidence 0");
    check(way_field(SET_A, 1) == {1'b1, partial_tag(b_line), 3'd1}, "B not in way 1 at confidence 1");
    check(data_row(SET_A, 0)[63:0] == {1'b1, z_line[30:0], 1'b1, x_line[30:0]}, "A does not hold X and Z");
    check(data_row(SET_A, 0)[127:64] == 64'd0, "A holds more than X and Z");
    check(data_row(SET_A, 1) == {96'd0, 1'b1, y_line[30:0]}, "B does not hold Y alone");
    check(writes == 3, $sformatf("%0d training writes for three operations", writes));

    // the same sequence with the writes held back by lookups of bank 0
    a_line = function_line(SET_A, 9'h011);
    b_line = function_line(SET_A, 9'h012);
    tag_before = tag_sources;
    data_before = data_sources;
    fork
      begin
        train(a_line, 0, x_line);
        train(b_line, 0, y_line);
        train(a_line, 1, z_line);
      end
      begin
        step(3);
        for (int round = 0; round < 6; round++) begin
          lookup(1'b1, function_line(9'h000, 9'(round + 9'h100)));
        end
      end
    join
    step(20);
    check(way_field(SET_A, 2) == {1'b1, partial_tag(a_line), 3'd0}, "held back: A not in way 2");
    check(way_field(SET_A, 3) == {1'b1, partial_tag(b_line), 3'd1}, "held back: B not in way 3");
    check(data_row(SET_A, 2) == {64'd0, 1'b1, z_line[30:0], 1'b1, x_line[30:0]}, "held back: A does not hold X and Z");
    check(data_row(SET_A, 3) == {96'd0, 1'b1, y_line[30:0]}, "held back: B does not hold Y alone");

    // the same sequence a cycle apart, so that the last granted write is pending
    a_line = function_line(SET_D, 9'h021);
    b_line = function_line(SET_D, 9'h022);
    train(a_line, 0, x_line);
    step(1);
    train(b_line, 0, y_line);
    step(1);
    train(a_line, 1, z_line);
    step(20);
    check(way_field(SET_D, 0) == {1'b1, partial_tag(a_line), 3'd0}, "a cycle apart: A not in way 0");
    check(way_field(SET_D, 1) == {1'b1, partial_tag(b_line), 3'd1}, "a cycle apart: B not in way 1");
    check(data_row(SET_D, 0) == {64'd0, 1'b1, z_line[30:0], 1'b1, x_line[30:0]}, "a cycle apart: A does not hold X and Z");
    check(data_row(SET_D, 1) == {96'd0, 1'b1, y_line[30:0]}, "a cycle apart: B does not hold Y alone");

    // one function twice, back to back and a cycle apart
    a_line = function_line(SET_E, 9'h031);
    b_line = function_line(SET_E, 9'h032);
    train(a_line, 0, x_line);
    train(a_line, 1, y_line);
    step(10);
    train(b_line, 2, z_line);
    step(1);
    train(b_line, 3, x_line);
    step(20);
    check(data_row(SET_E, 0) == {64'd0, 1'b1, y_line[30:0], 1'b1, x_line[30:0]}, "A does not hold X and Y");
    check(data_row(SET_E, 1) == {1'b1, x_line[30:0], 1'b1, z_line[30:0], 64'd0}, "B does not hold Z and X");
    $display("bypass sources of the tag row (entries 0 to 3, last, sram): %0d %0d %0d %0d %0d %0d",
             tag_sources[0] - tag_before[0], tag_sources[1] - tag_before[1],
             tag_sources[2] - tag_before[2], tag_sources[3] - tag_before[3],
             tag_sources[4] - tag_before[4], tag_sources[5] - tag_before[5]);
    $display("bypass sources of the data row (entries 0 to 3, last, sram): %0d %0d %0d %0d %0d %0d",
             data_sources[0] - data_before[0], data_sources[1] - data_before[1],
             data_sources[2] - data_before[2], data_sources[3] - data_before[3],
             data_sources[4] - data_before[4], data_sources[5] - data_before[5]);

    // A slot 0 = X, A slot 1 = Y, A slot 2 = Z, B slot 0 = W back to back, with a lookup of the
    // bank in the cycle of B's modify: Y merges into X's entry while B's read holds the write
    // back, Z finds that entry being written and is appended, W has another way and is appended
    a_line = function_line(SET_F, 9'h051);
    b_line = function_line(SET_F, 9'h052);
    w_line = 42'h0_4444_4400;
    modify_merge.delete();
    modify_open.delete();
    modify_granted.delete();
    count_before = writes;
    merges_before = merges;
    grants_before = write_grants;
    meetings_before = meetings;
    fork
      begin
        train(a_line, 0, x_line);
        train(a_line, 1, y_line);
        train(a_line, 2, z_line);
        train(b_line, 0, w_line);
      end
      begin
        step(6);
        lookup(1'b1, function_line(9'h000, 9'h150));
      end
    join
    step(20);
    check(modify_merge.size() == 4, $sformatf("%0d modifies for four operations", modify_merge.size()));
    if (modify_merge.size() == 4) begin
      check(!modify_merge[0] && !modify_open[0], "merge: X did not go to an empty buffer");
      check(modify_merge[1], "merge: Y did not replace X's entry");
      check(!modify_merge[2] && modify_granted[2], "merge: Z did not find the youngest entry written and append");
      check(!modify_merge[3] && modify_open[3] && !modify_granted[3],
            "merge: W of another way did not append behind an entry that waits");
    end
    check(writes - count_before == 4, $sformatf("merge: %0d training writes for four operations", writes - count_before));
    check(merges - merges_before == 1, $sformatf("merge: %0d merges", merges - merges_before));
    check(write_grants - grants_before == 3, $sformatf("merge: %0d writes granted", write_grants - grants_before));
    check(meetings - meetings_before >= 1, "merge: no training read met a waiting write");
    check(way_field(SET_F, 0) == {1'b1, partial_tag(a_line), 3'd0}, "merge: A not in way 0 at confidence 0");
    check(way_field(SET_F, 1) == {1'b1, partial_tag(b_line), 3'd1}, "merge: B not in way 1 at confidence 1");
    check(data_row(SET_F, 0) == {32'd0, 1'b1, z_line[30:0], 1'b1, y_line[30:0], 1'b1, x_line[30:0]},
          "merge: A does not hold X, Y and Z");
    check(data_row(SET_F, 1) == {96'd0, 1'b1, w_line[30:0]}, "merge: B does not hold W alone");

    // A slot 0 = X, B slot 0 = Y, A slot 0 = W, A slot 1 = V back to back, with the writes
    // held back, on four sets so that the buffered writes of a set wrap around the buffer;
    // the newest pending write wins by age, whatever entry holds it
    v_line = 42'h0_5555_5500;
    for (int round = 0; round < 4; round++) begin
      a_line = function_line(SET_H + 9'(2 * round), 9'h071);
      b_line = function_line(SET_H + 9'(2 * round), 9'h072);
      fork
        begin
          train(a_line, 0, x_line);
          train(b_line, 0, y_line);
          train(a_line, 0, w_line);
          train(a_line, 1, v_line);
        end
        begin
          step(5);
          lookup(1'b1, function_line(9'h000, 9'h170));
          lookup(1'b1, function_line(9'h000, 9'h171));
        end
      join
      step(20);
      check(way_field(SET_H + 9'(2 * round), 0) == {1'b1, partial_tag(a_line), 3'd0}
            && way_field(SET_H + 9'(2 * round), 1) == {1'b1, partial_tag(b_line), 3'd1},
            $sformatf("wrap round %0d: A and B not in ways 0 and 1", round));
      check(data_row(SET_H + 9'(2 * round), 0) == {64'd0, 1'b1, v_line[30:0], 1'b1, w_line[30:0]},
            $sformatf("wrap round %0d: A does not hold W and V", round));
      check(data_row(SET_H + 9'(2 * round), 1) == {96'd0, 1'b1, y_line[30:0]},
            $sformatf("wrap round %0d: B does not hold Y alone", round));
    end
    check(tag_wraps > 0, "no tag row was taken from a lower entry than an older write of its set");
    check(data_wraps > 0, "no data row was taken from a lower entry than an older write of its way");

    // eight operations on eight sets of bank 0 back to back, with lookups of the bank holding
    // the writes back: the reads go on while writes plus reads in flight stay below four
    for (int key = 0; key < 8; key++) begin
      burst[key] = function_line(SET_G + 9'(2 * key), 9'(key + 9'h060));
    end
    count_before = drops;
    most_taken = '{0, 0};
    most_entries = '{0, 0};
    fork
      begin
        for (int key = 0; key < 8; key++) begin
          train(burst[key], key % 4, 42'(32'h300 + key));
        end
      end
      begin
        step(5);
        for (int round = 0; round < 3; round++) begin
          lookup(1'b1, function_line(9'h000, 9'(round + 9'h160)));
        end
      end
    join
    step(30);
    check(most_taken[0] == 3, $sformatf("limit: a read was granted with %0d taken at most", most_taken[0]));
    check(most_entries[0] == 4, $sformatf("limit: the write buffer held %0d entries at most", most_entries[0]));
    check(drops == count_before, "limit: operations were dropped");
    for (int key = 0; key < 8; key++) begin
      check(way_field(SET_G + 9'(2 * key), 0) == {1'b1, partial_tag(burst[key]), 3'd1}
            && data_row(SET_G + 9'(2 * key), 0) == 128'({1'b1, 31'(32'h300 + key)}) << (32 * (key % 4)),
            $sformatf("limit: operation %0d was not written", key));
    end

    // allocation with aging
    for (int key = 0; key < 7; key++) begin
      aged[key] = function_line(SET_B, 9'(key + 9'h040));
    end
    for (int key = 0; key < 4; key++) begin
      train_apart(aged[key], 0, 42'(32'h100 + key));
    end
    repeat (3) train_apart(aged[0], 0, 42'h100);
    repeat (2) train_apart(aged[1], 0, 42'h101);
    train_apart(aged[3], 0, 42'h103);
    step(10);
    check(way_field(SET_B, 0)[2:0] == 3'd3 && way_field(SET_B, 1)[2:0] == 3'd2
          && way_field(SET_B, 2)[2:0] == 3'd0 && way_field(SET_B, 3)[2:0] == 3'd2,
          "confidences before aging are not 3 2 0 2");
    train_apart(aged[4], 0, 42'h104);
    step(10);
    check(way_field(SET_B, 2) == {1'b1, partial_tag(aged[4]), 3'd1}, "E did not replace way 2 at confidence 1");
    check(way_field(SET_B, 0)[2:0] == 3'd2 && way_field(SET_B, 1)[2:0] == 3'd1
          && way_field(SET_B, 3)[2:0] == 3'd1, "other ways were not lowered to 2 1 1");
    check(data_row(SET_B, 2) == {96'd0, 1'b1, 31'h104}, "E's data row is not its slot 0 alone");
    train_apart(aged[5], 0, 42'h105);
    step(10);
    check(way_field(SET_B, 1) == {1'b1, partial_tag(aged[5]), 3'd1}, "a tie at confidence 1 did not take the lowest way");
    check(way_field(SET_B, 0)[2:0] == 3'd1 && way_field(SET_B, 2)[2:0] == 3'd0
          && way_field(SET_B, 3)[2:0] == 3'd0, "other ways were not lowered to 1 0 0");
    train_apart(aged[6], 0, 42'h106);
    step(10);
    check(way_field(SET_B, 2) == {1'b1, partial_tag(aged[6]), 3'd1}, "a tie at confidence 0 did not take the lowest way");
    check(way_field(SET_B, 3)[2:0] == 3'd0, "way 3 went below 0");

    // unchanged rows are not written
    repeat (9) train_apart(aged[0], 0, 42'h100);
    step(10);
    check(way_field(SET_B, 0)[2:0] == 3'd7, "confidence did not saturate at 7");
    count_before = writes;
    train_apart(aged[0], 0, 42'h100);
    step(10);
    check(writes == count_before, "an unchanged row was written");

    // training candidate at position plus one
    train_apart(aged[0], 1, 42'h200);
    step(10);
    check(way_field(SET_B, 0)[2:0] == 3'd7, "filling an empty slot changed the confidence");
    threshold = 3'd6;
    count_before = cycle;
    train(aged[0], 0, 42'h100);
    while (!candidate_valid[2] && cycle < count_before + 10) begin
      step(1);
    end
    check(candidate_valid[2] && candidate_line[2] == 42'h200, "no training candidate of slot 1");
    threshold = 3'd0;
    step(10);
    train_apart(aged[0], 1, 42'h201);
    step(10);
    check(way_field(SET_B, 0)[2:0] == 3'd6 && data_row(SET_B, 0)[63:32] == {1'b1, 31'h201},
          "another callee in a valid slot did not replace it and lower the confidence");

    // hop loop interval and depth
    for (int link = 0; link < 6; link++) begin
      chain[link] = function_line(SET_C + 9'(4 * link), 9'(link + 9'h080));
    end
    for (int link = 0; link < 5; link++) begin
      train_apart(chain[link], 0, chain[link + 1]);
    end
    step(20);
    hop_cycles.delete();
    walk_lines.delete();
    walk_cycles.delete();
    start = cycle;
    lookup(1'b0, chain[0]);
    step(20);
    check(hop_cycles.size() == 3, $sformatf("%0d hops at depth 3", hop_cycles.size()));
    if (hop_cycles.size() == 3) begin
      check(hop_cycles[0] == start + 3 && hop_cycles[1] == start + 6 && hop_cycles[2] == start + 9,
            $sformatf("hops granted at +%0d +%0d +%0d", hop_cycles[0] - start, hop_cycles[1] - start,
                      hop_cycles[2] - start));
    end
    check(walk_lines.size() == 3 && walk_lines[0] == chain[2] && walk_lines[1] == chain[3]
          && walk_lines[2] == chain[4], "walk candidates are not the chain");

    // a lookup of the hop's bank delays the hop by one cycle
    hop_cycles.delete();
    start = cycle;
    lookup(1'b0, chain[0]);
    step(2);
    lookup(1'b1, function_line(chain[1][8:0] ^ chain[1][17:9], 9'h1ff));
    step(20);
    check(hop_cycles.size() == 3 && hop_cycles[0] == start + 4 && hop_cycles[1] == start + 7,
          "a lookup did not delay the hop by one cycle");

    // a new walk replaces the old one and drops the old hop in flight
    hop_cycles.delete();
    walk_lines.delete();
    walk_cycles.delete();
    start = cycle;
    lookup(1'b0, chain[0]);
    step(3);
    lookup(1'b0, chain[2]);
    step(20);
    check(walk_lines.size() == 3 && walk_lines[0] == chain[2] && walk_lines[1] == chain[4]
          && walk_lines[2] == chain[5], "the replaced walk was not dropped");
    if (walk_cycles.size() == 3) begin
      check(walk_cycles[0] == start + 5 && walk_cycles[1] == start + 9 && walk_cycles[2] == start + 12,
            $sformatf("walk candidates at +%0d +%0d +%0d", walk_cycles[0] - start, walk_cycles[1] - start,
                      walk_cycles[2] - start));
    end
    check(hop_cycles.size() == 5, $sformatf("%0d hop grants around a replaced walk", hop_cycles.size()));

    check(drops == 0, "training operations were dropped");
    check(request_errors == 0, $sformatf("%0d cycles broke the issue rule", request_errors));
    check(priority_errors == 0, $sformatf("%0d writes were granted over a training read", priority_errors));
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("unit test of the table failed");
    end
    $finish;
  end

endmodule
