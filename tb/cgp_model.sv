package cgp_model_pkg;

  import cgp_pkg::*;

  localparam int STACK_DEPTH = 40;
  localparam int CHECKPOINTS = 8;
  localparam int TRAINING_SLOTS = 4;
  localparam int BUFFER_SLOTS = 4;
  localparam int CANDIDATE_SLOTS = 8;
  localparam int FILTER_SLOTS = 32;
  localparam int OUTPUT_SLOTS = 4;
  localparam int SWEEP_ROWS = 256;

  localparam bit [31:0] CTRL_RESET = 32'h0000_001f;
  localparam bit [31:0] TUNE_RESET = 32'h0000_0032;
  localparam bit [31:0] CTRL_MASK = 32'h0000_001f;
  localparam bit [31:0] TUNE_MASK = 32'h0000_0037;

  // counter addresses 0x10 to 0x20
  localparam int COUNTERS = 17;
  localparam int EVENTS = 0;
  localparam int CALLS = 1;
  localparam int RETURNS = 2;
  localparam int REDIRECTS = 3;
  localparam int STACK_OVERFLOWS = 4;
  localparam int STACK_UNDERFLOWS = 5;
  localparam int RETURN_MISMATCHES = 6;
  localparam int REDIRECT_MISSES = 7;
  localparam int LOOKUP_HITS = 8;
  localparam int TRAINING_DROPS = 9;
  localparam int TRAINING_WRITES = 10;
  localparam int WALK_HOPS = 11;
  localparam int CANDIDATE_DROPS = 12;
  localparam int FILTER_DROPS = 13;
  localparam int OUTPUT_DROPS = 14;
  localparam int REQUESTS = 15;
  localparam int CREDIT_EXCESS = 16;

  localparam int OWNER_LOOKUP = 0;
  localparam int OWNER_HOP = 1;
  localparam int OWNER_TRAINING = 2;

  typedef struct packed {
    bit [47:0] entry;
    bit [2:0]  position;
    bit [5:0]  recursion;
    bit [15:0] fold;
  } frame_t;

  typedef struct packed {
    bit        thread;
    bit [5:0]  tag;
    bit [5:0]  top;
    bit [6:0]  count;
    frame_t    frame;
  } checkpoint_t;

  typedef struct packed {
    bit        thread;
    bit [41:0] caller;
    bit [1:0]  position;
    bit [41:0] callee;
  } training_op_t;

  typedef struct packed {
    bit [7:0]   row;
    bit [1:0]   way;
    bit [63:0]  tag_row;
    bit [127:0] data_row;
  } row_write_t;

  typedef struct {
    bit           valid;
    int           owner;
    bit           thread;
    int           walk;
    bit [41:0]    line;
    bit [11:0]    tag;
    bit [7:0]     row;
    training_op_t op;
    bit [63:0]    tag_row;
    bit [127:0]   data_row[4];
  } bank_read_t;

  typedef struct packed {
    bit        valid;
    bit [41:0] line;
  } hop_request_t;

  function automatic bit tag_hit(bit [63:0] tag_row, bit [11:0] tag, output bit [1:0] way);
    way = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (tag_row[16*w+15] && tag_row[16*w+3 +: 12] == tag) begin
        way = w[1:0];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit [2:0] confidence(bit [63:0] tag_row, bit [1:0] way);
    return tag_row[16*way +: 3];
  endfunction

  function automatic bit [41:0] slot_line(bit [41:0] owner, bit [127:0] data_row, int slot);
    return {owner[41:31], data_row[32*slot +: 31]};
  endfunction

  class cgp_model;

    // table
    bit [63:0]   tag_ram[2][256];
    bit [127:0]  data_ram[2][4][256];
    bank_read_t  read_stage[2];
    bank_read_t  row_register[2];
    row_write_t  write_buffer[2][$];
    bit          last_write_valid[2];
    row_write_t  last_write[2];
    bit          training_read_1[2];
    bit          training_read_2[2];
    bit          sweep_running;
    int          sweep_row;

    // intake
    bit          event_valid;
    bit [1:0]    event_type;
    bit [47:0]   event_target;
    bit [47:0]   event_return;
    bit          event_thread;
    bit [5:0]    event_tag;
    frame_t      frames[2][STACK_DEPTH];
    int          top[2];
    int          count[2];
    checkpoint_t checkpoints[$];
    bit          lookup_valid;
    bit          lookup_thread;
    bit [41:0]   lookup_line;

    // training and walker
    training_op_t training_queue[$];
    hop_request_t hop_request[2];
    bit           walk_active[2];
    int           walk_id[2];
    int           hops_made[2];

    // candidates and output
    bit [41:0]   candidate_queue[$];
    bit [41:0]   filter[FILTER_SLOTS];
    bit          filter_valid[FILTER_SLOTS];
    int          filter_pointer;
    bit [41:0]   output_queue[$];
    int          credits;
    bit [1:0]    pf_valid;
    bit [47:0]   pf_addr0;
    bit [47:0]   pf_addr1;
    bit          pf_addr0_known;
    bit          pf_addr1_known;

    // where the block's structures stand, for directed cases: the lanes of the last step's
    // candidates (the lookup's slots 0 and 1, training, thread 0's hop slots 0 and 1, then
    // thread 1's), and the row writes granted on each bank and the training operations queued
    // since the last core reset, which name the write buffer entry and the training queue entry
    // that the next write and the next operation take
    bit [6:0]    last_lanes;
    int          writes_granted[2];
    int          training_queued;

    // lanes loaded at the first edge of a core reset, over the whole run
    int          reset_loads = 0;

    // registers
    bit [31:0]   ctrl;
    bit [31:0]   tune;
    bit [31:0]   counters[COUNTERS];

    // core reset synchronizer
    bit          reset_stage1;
    bit          reset_stage2;
    bit          test_mode;

    // activity of the last step, for directed checks
    bit [41:0]   last_candidates[$];
    int          last_lines;

    // data registers of the block start unknown; these flags say which lanes the model can predict
    function new();
      pf_addr0_known = 0;
      pf_addr1_known = 0;
      reset_stage1 = 0;
      reset_stage2 = 0;
      test_mode = 0;
      reset_state();
    endfunction

    function void reset_state();
      for (int b = 0; b < 2; b++) begin
        read_stage[b].valid = 0;
        row_register[b].valid = 0;
        write_buffer[b].delete();
        last_write_valid[b] = 0;
        training_read_1[b] = 0;
        training_read_2[b] = 0;
      end
      sweep_running = 1;
      sweep_row = 0;
      event_valid = 0;
      for (int t = 0; t < 2; t++) begin
        top[t] = 0;
        count[t] = 0;
        hop_request[t] = '0;
        walk_active[t] = 0;
        hops_made[t] = 0;
        walk_id[t] = walk_id[t] + 1;
      end
      checkpoints.delete();
      lookup_valid = 0;
      training_queue.delete();
      candidate_queue.delete();
      for (int i = 0; i < FILTER_SLOTS; i++) filter_valid[i] = 0;
      filter_pointer = 0;
      output_queue.delete();
      credits = CREDITS;
      pf_valid = 0;
      ctrl = CTRL_RESET;
      tune = TUNE_RESET;
      for (int i = 0; i < COUNTERS; i++) counters[i] = 0;
      writes_granted[0] = 0;
      writes_granted[1] = 0;
      training_queued = 0;
    endfunction

    function bit [2:0] threshold();
      return tune[2:0];
    endfunction

    function int depth();
      return int'(tune[5:4]);
    endfunction

    function bit thread_enabled(bit thread);
      return ctrl[0] && ctrl[1 + thread];
    endfunction

    function bit [31:0] status();
      bit [31:0] value;
      value = 0;
      value[0] = sweep_running;
      value[7:4] = credits[3:0];
      value[13:8] = count[0][5:0];
      value[21:16] = count[1][5:0];
      value[27:24] = checkpoints.size();
      return value;
    endfunction

    // register access as the core performs it; returns the status code
    function bit [1:0] register_access(bit write, bit [5:0] address, bit [31:0] data, output bit [31:0] value);
      value = write ? data : 32'h0;
      if (address == 6'h00) begin
        if (write) return STATUS_ERROR;
        value = BLOCK_ID;
        return STATUS_OK;
      end
      if (address == 6'h01) begin
        if (write) ctrl = data & CTRL_MASK;
        else value = ctrl;
        return STATUS_OK;
      end
      if (address == 6'h02) begin
        if (write) tune = data & TUNE_MASK;
        else value = tune;
        return STATUS_OK;
      end
      if (address == 6'h03) begin
        if (write) return STATUS_ERROR;
        value = status();
        return STATUS_OK;
      end
      if (address >= 6'h10 && address <= 6'h20) begin
        if (write) return STATUS_ERROR;
        value = counters[address - 6'h10];
        return STATUS_OK;
      end
      return STATUS_ERROR;
    endfunction

    function bit idle();
      if (event_valid || lookup_valid) return 0;
      if (training_queue.size() != 0 || candidate_queue.size() != 0 || output_queue.size() != 0) return 0;
      for (int b = 0; b < 2; b++) begin
        if (read_stage[b].valid || row_register[b].valid || write_buffer[b].size() != 0) return 0;
      end
      for (int t = 0; t < 2; t++) begin
        if (hop_request[t].valid || walk_active[t]) return 0;
      end
      return pf_valid == 0;
    endfunction

    function bit writes_pending();
      return write_buffer[0].size() != 0 || write_buffer[1].size() != 0;
    endfunction

    function bit [41:0] address_line(bit [47:0] address);
      return address[47:6];
    endfunction

    function int bank_of(bit [41:0] line);
      bit [8:0] index;
      index = set_index(line);
      return int'(index[0]);
    endfunction

    function bit [7:0] row_of(bit [41:0] line);
      bit [8:0] index;
      index = set_index(line);
      return index[8:1];
    endfunction

    // table contents seen by a lookup now, for directed checks
    function bit table_lookup(bit [41:0] line, output bit [63:0] tag_row, output bit [127:0] data_row, output bit [1:0] way);
      int b;
      bit hit;
      b = bank_of(line);
      tag_row = tag_ram[b][row_of(line)];
      hit = tag_hit(tag_row, partial_tag(line), way);
      data_row = data_ram[b][way][row_of(line)];
      return hit;
    endfunction

    // The filter takes the candidate queue's two oldest entries. The lines to send are the output
    // queue's, then the accepted candidates, and the credits let at most two of them go.
    function int send_lines(output bit [41:0] lines[$], output int taken, output int filter_drops);
      int lanes;
      taken = candidate_queue.size() < 2 ? candidate_queue.size() : 2;
      filter_drops = 0;
      lines = output_queue;
      for (int i = 0; i < taken; i++) begin
        bit duplicate;
        duplicate = 0;
        for (int f = 0; f < FILTER_SLOTS; f++) if (filter_valid[f] && filter[f] == candidate_queue[i]) duplicate = 1;
        foreach (output_queue[o]) if (output_queue[o] == candidate_queue[i]) duplicate = 1;
        if (i == 1 && candidate_queue[1] == candidate_queue[0]) duplicate = 1;
        if (duplicate) filter_drops++;
        else lines.push_back(candidate_queue[i]);
      end
      lanes = lines.size();
      if (lanes > 2) lanes = 2;
      if (lanes > credits) lanes = credits;
      return lanes;
    endfunction

    function void load_lanes(bit [41:0] lines[$], int lanes);
      if (lanes >= 1) begin
        pf_addr0 = {lines[0], 6'b0};
        pf_addr0_known = 1;
      end
      if (lanes >= 2) begin
        pf_addr1 = {lines[1], 6'b0};
        pf_addr1_known = 1;
      end
    endfunction

    // one clk_core cycle; the inputs are those sampled at the edge that ends it
    function void step(bit ev_valid, bit [1:0] ev_type, bit [47:0] ev_target, bit [47:0] ev_return,
                       bit ev_thread, bit [5:0] ev_tag, bit [1:0] cr_return, bit reset_pin);
      bit reset_edge;
      bit [41:0] candidates[$];
      bit train_granted;
      bit walk_started[2];
      bit hop_granted[2];
      bit read_granted[2];
      bit write_granted[2];
      bank_read_t new_read[2];
      row_write_t granted_write[2];
      hop_request_t next_hop[2];
      row_write_t new_write;
      bit new_write_valid;
      int new_write_bank;
      int taken;
      int filter_drops;
      bit [41:0] lines[$];
      int lanes;
      int returned;
      int next_credits;

      last_lanes = 0;
      // in test mode the internal reset follows the pin
      reset_edge = test_mode ? !reset_pin : !reset_pin || !reset_stage2;
      reset_stage2 = reset_pin && reset_stage1;
      reset_stage1 = reset_pin;
      last_candidates.delete();
      last_lines = 0;

      // The lane registers have no reset. In the reset's first cycle they load as in any other,
      // from the queues and credits that the reset then clears, and hold from then on.
      if (reset_edge) begin
        lanes = send_lines(lines, taken, filter_drops);
        load_lanes(lines, lanes);
        reset_loads += lanes;
        reset_state();
        return;
      end

      for (int t = 0; t < 2; t++) begin
        walk_started[t] = 0;
        hop_granted[t] = 0;
        next_hop[t] = hop_request[t];
      end

      // bank arbitration
      for (int b = 0; b < 2; b++) begin
        read_granted[b] = 0;
        write_granted[b] = 0;
        new_read[b].valid = 0;
        if (sweep_running) begin
          continue;
        end
        if (lookup_valid && bank_of(lookup_line) == b) begin
          new_read[b].valid = 1;
          new_read[b].owner = OWNER_LOOKUP;
          new_read[b].thread = lookup_thread;
          new_read[b].line = lookup_line;
        end else if (hop_request[0].valid && bank_of(hop_request[0].line) == b) begin
          new_read[b].valid = 1;
          new_read[b].owner = OWNER_HOP;
          new_read[b].thread = 0;
          new_read[b].line = hop_request[0].line;
          hop_granted[0] = 1;
        end else if (hop_request[1].valid && bank_of(hop_request[1].line) == b) begin
          new_read[b].valid = 1;
          new_read[b].owner = OWNER_HOP;
          new_read[b].thread = 1;
          new_read[b].line = hop_request[1].line;
          hop_granted[1] = 1;
        end else if (training_queue.size() != 0 && bank_of(training_queue[0].caller) == b &&
                     write_buffer[b].size() + int'(training_read_1[b]) + int'(training_read_2[b]) < BUFFER_SLOTS) begin
          new_read[b].valid = 1;
          new_read[b].owner = OWNER_TRAINING;
          new_read[b].thread = training_queue[0].thread;
          new_read[b].line = training_queue[0].caller;
          new_read[b].op = training_queue[0];
          read_granted[b] = 1;
        end else if (write_buffer[b].size() != 0) begin
          write_granted[b] = 1;
          granted_write[b] = write_buffer[b][0];
        end
        if (new_read[b].valid) begin
          new_read[b].row = row_of(new_read[b].line);
          new_read[b].tag = partial_tag(new_read[b].line);
          new_read[b].tag_row = tag_ram[b][new_read[b].row];
          for (int w = 0; w < WAYS; w++) new_read[b].data_row[w] = data_ram[b][w][new_read[b].row];
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (hop_granted[t]) begin
          new_read[bank_of(hop_request[t].line)].walk = walk_id[t];
          next_hop[t].valid = 0;
          hops_made[t]++;
          counters[WALK_HOPS]++;
        end
      end
      train_granted = read_granted[0] || read_granted[1];

      // row registers in use: lookup first, so that a new walk hides the old walk's result
      new_write_valid = 0;
      for (int b = 0; b < 2; b++) begin
        bank_read_t r;
        bit hit;
        bit [1:0] way;
        bit [2:0] conf;
        r = row_register[b];
        if (!r.valid || r.owner != OWNER_LOOKUP) continue;
        hit = tag_hit(r.tag_row, r.tag, way);
        conf = confidence(r.tag_row, way);
        if (hit && conf >= threshold()) begin
          bit [127:0] data;
          data = r.data_row[way];
          counters[LOOKUP_HITS]++;
          last_lanes[1:0] = {data[63], data[31]};
          if (data[31]) candidates.push_back(slot_line(r.line, data, 0));
          if (data[63]) candidates.push_back(slot_line(r.line, data, 1));
          if (data[31] && ctrl[4] && depth() >= 1) begin
            walk_started[r.thread] = 1;
            walk_id[r.thread]++;
            walk_active[r.thread] = 1;
            hops_made[r.thread] = 0;
            next_hop[r.thread].valid = 1;
            next_hop[r.thread].line = slot_line(r.line, data, 0);
          end
        end
      end

      for (int b = 0; b < 2; b++) begin
        bank_read_t r;
        r = row_register[b];
        if (!r.valid || r.owner != OWNER_TRAINING) continue;
        train_modify(b, r, candidates, new_write, new_write_valid);
        new_write_bank = b;
      end

      for (int t = 0; t < 2; t++) begin
        for (int b = 0; b < 2; b++) begin
          bank_read_t r;
          bit hit;
          bit [1:0] way;
          r = row_register[b];
          if (!r.valid || r.owner != OWNER_HOP || r.thread != t) continue;
          if (walk_started[t] || r.walk != walk_id[t] || !walk_active[t]) continue;
          hit = tag_hit(r.tag_row, r.tag, way);
          if (hit && confidence(r.tag_row, way) >= threshold()) begin
            bit [127:0] data;
            data = r.data_row[way];
            last_lanes[3 + 2 * t +: 2] = {data[63], data[31]};
            if (data[31]) candidates.push_back(slot_line(r.line, data, 0));
            if (data[63]) candidates.push_back(slot_line(r.line, data, 1));
            if (data[31] && hops_made[t] < depth()) begin
              next_hop[t].valid = 1;
              next_hop[t].line = slot_line(r.line, data, 0);
            end else begin
              walk_active[t] = 0;
            end
          end else begin
            walk_active[t] = 0;
          end
        end
      end

      // filter and request registers
      lanes = send_lines(lines, taken, filter_drops);
      counters[FILTER_DROPS] += filter_drops;
      load_lanes(lines, lanes);
      pf_valid = lanes == 0 ? 2'b00 : lanes == 1 ? 2'b01 : 2'b11;
      counters[REQUESTS] += lanes;
      last_lines = lanes;
      begin
        int queued;
        queued = output_queue.size();
        output_queue.delete();
        for (int i = lanes; i < lines.size(); i++) begin
          if (output_queue.size() < OUTPUT_SLOTS) output_queue.push_back(lines[i]);
          else counters[OUTPUT_DROPS]++;
        end
        for (int i = queued; i < lines.size() && i < lanes + OUTPUT_SLOTS; i++) begin
          filter[filter_pointer] = lines[i];
          filter_valid[filter_pointer] = 1;
          filter_pointer = (filter_pointer + 1) % FILTER_SLOTS;
        end
      end

      // candidate queue
      for (int i = 0; i < taken; i++) void'(candidate_queue.pop_front());
      foreach (candidates[i]) begin
        if (candidate_queue.size() < CANDIDATE_SLOTS) candidate_queue.push_back(candidates[i]);
        else counters[CANDIDATE_DROPS]++;
      end
      last_candidates = candidates;

      // credits
      returned = int'(cr_return[0]) + int'(cr_return[1]);
      next_credits = credits - lanes + returned;
      if (next_credits > CREDITS) begin
        counters[CREDIT_EXCESS] += next_credits - CREDITS;
        next_credits = CREDITS;
      end
      credits = next_credits;

      // training queue
      if (train_granted) void'(training_queue.pop_front());

      // event register, stack, checkpoints, lookup request, training offer
      lookup_valid = 0;
      if (event_valid) begin
        intake_event();
      end
      event_valid = ev_valid && ev_type != 2'd3;
      event_type = ev_type;
      event_target = ev_target;
      event_return = ev_return;
      event_thread = ev_thread;
      event_tag = ev_tag;

      // write buffers and SRAM writes; a write of the youngest entry's set and way replaces its rows
      if (new_write_valid) begin
        int size;
        size = write_buffer[new_write_bank].size();
        counters[TRAINING_WRITES]++;
        if (size != 0 && !(write_granted[new_write_bank] && size == 1) &&
            write_buffer[new_write_bank][size - 1].row == new_write.row &&
            write_buffer[new_write_bank][size - 1].way == new_write.way) begin
          write_buffer[new_write_bank][size - 1] = new_write;
          new_write_valid = 0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        last_write_valid[b] = write_granted[b];
        if (write_granted[b]) begin
          last_write[b] = granted_write[b];
          tag_ram[b][granted_write[b].row] = granted_write[b].tag_row;
          data_ram[b][granted_write[b].way][granted_write[b].row] = granted_write[b].data_row;
          void'(write_buffer[b].pop_front());
          writes_granted[b]++;
        end
      end
      if (new_write_valid) begin
        if (write_buffer[new_write_bank].size() == BUFFER_SLOTS) $display("BENCH FAIL model write buffer overflow");
        write_buffer[new_write_bank].push_back(new_write);
      end
      for (int b = 0; b < 2; b++) begin
        training_read_2[b] = training_read_1[b];
        training_read_1[b] = read_granted[b];
      end

      // walker
      for (int t = 0; t < 2; t++) hop_request[t] = next_hop[t];

      // read pipeline
      for (int b = 0; b < 2; b++) begin
        row_register[b] = read_stage[b];
        read_stage[b] = new_read[b];
      end

      // init sweep
      if (sweep_running) begin
        tag_ram[0][sweep_row] = 64'h0;
        tag_ram[1][sweep_row] = 64'h0;
        sweep_row++;
        if (sweep_row == SWEEP_ROWS) sweep_running = 0;
      end
    endfunction

    function void intake_event();
      int t;
      frame_t top_frame;
      t = event_thread;
      top_frame = frames[t][top[t]];
      counters[EVENTS]++;

      if (event_type == EVENT_REDIRECT) begin
        int found;
        counters[REDIRECTS]++;
        found = -1;
        foreach (checkpoints[i]) begin
          if (found < 0 && checkpoints[i].thread == t && checkpoints[i].tag == event_tag) found = i;
        end
        if (found >= 0) begin
          checkpoint_t saved;
          checkpoint_t kept[$];
          saved = checkpoints[found];
          top[t] = saved.top;
          count[t] = saved.count;
          frames[t][saved.top] = saved.frame;
          foreach (checkpoints[i]) if (i < found || checkpoints[i].thread != t) kept.push_back(checkpoints[i]);
          checkpoints = kept;
        end else begin
          checkpoint_t kept[$];
          foreach (checkpoints[i]) if (checkpoints[i].thread != t) kept.push_back(checkpoints[i]);
          checkpoints = kept;
          counters[REDIRECT_MISSES]++;
        end
        return;
      end

      begin
        checkpoint_t entry;
        entry.thread = t;
        entry.tag = event_tag;
        entry.top = top[t];
        entry.count = count[t];
        entry.frame = top_frame;
        if (checkpoints.size() == CHECKPOINTS) void'(checkpoints.pop_front());
        checkpoints.push_back(entry);
      end

      if (event_type == EVENT_CALL) begin
        bit [41:0] caller;
        bit [41:0] callee;
        counters[CALLS]++;
        caller = top_frame.entry[47:6];
        callee = event_target[47:6];

        if (thread_enabled(t) && !sweep_running) begin
          lookup_valid = 1;
          lookup_thread = t;
          lookup_line = callee;
        end

        if (count[t] != 0 && top_frame.position < 4 && caller[41:31] == callee[41:31] &&
            thread_enabled(t) && ctrl[3] && !sweep_running) begin
          training_op_t op;
          op.thread = t;
          op.caller = caller;
          op.position = top_frame.position[1:0];
          op.callee = callee;
          if (training_queue.size() < TRAINING_SLOTS) begin
            training_queue.push_back(op);
            training_queued++;
          end else begin
            counters[TRAINING_DROPS]++;
          end
        end

        if (count[t] != 0 && event_target == top_frame.entry && top_frame.recursion < 63) begin
          frames[t][top[t]].recursion++;
          if (top_frame.position < 4) frames[t][top[t]].position++;
        end else begin
          if (count[t] != 0 && top_frame.position < 4) frames[t][top[t]].position++;
          top[t] = (top[t] + 1) % STACK_DEPTH;
          frames[t][top[t]].entry = event_target;
          frames[t][top[t]].position = 0;
          frames[t][top[t]].recursion = 0;
          frames[t][top[t]].fold = return_fold(event_return);
          if (count[t] == STACK_DEPTH) counters[STACK_OVERFLOWS]++;
          else count[t]++;
        end
      end else begin
        counters[RETURNS]++;
        if (count[t] == 0) begin
          counters[STACK_UNDERFLOWS]++;
        end else if (top_frame.recursion != 0) begin
          frames[t][top[t]].recursion--;
        end else begin
          top[t] = (top[t] + STACK_DEPTH - 1) % STACK_DEPTH;
          count[t]--;
          if (return_fold(event_target) != top_frame.fold) counters[RETURN_MISMATCHES]++;
        end
      end
    endfunction

    function void train_modify(int b, bank_read_t r, ref bit [41:0] candidates[$],
                               output row_write_t write, output bit write_valid);
      row_write_t pending[$];
      bit [63:0] tag_row;
      bit [127:0] data_row;
      bit [63:0] new_tag_row;
      bit [127:0] new_data_row;
      bit found;
      bit hit;
      bit read_hit;
      bit [1:0] way;
      bit [1:0] read_way;
      int p;

      // oldest first: the write granted last cycle, then the buffer
      if (last_write_valid[b]) pending.push_back(last_write[b]);
      for (int i = 0; i < write_buffer[b].size(); i++) pending.push_back(write_buffer[b][i]);

      p = r.op.position;
      tag_row = r.tag_row;
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].row == r.row) begin
          tag_row = pending[i].tag_row;
          break;
        end
      end
      hit = tag_hit(tag_row, r.tag, way);
      write_valid = 0;

      if (hit) begin
        bit [2:0] conf;
        bit [31:0] slot;
        found = 0;
        for (int i = pending.size() - 1; i >= 0; i--) begin
          if (pending[i].row == r.row && pending[i].way == way) begin
            data_row = pending[i].data_row;
            found = 1;
            break;
          end
        end
        if (!found) begin
          read_hit = tag_hit(r.tag_row, r.tag, read_way);
          data_row = (read_hit && read_way == way) ? r.data_row[way] : 128'h0;
        end
        conf = confidence(tag_row, way);
        new_tag_row = tag_row;
        new_data_row = data_row;
        slot = data_row[32*p +: 32];
        if (slot[31] && slot[30:0] == r.op.callee[30:0]) begin
          if (conf != 7) new_tag_row[16*way +: 3] = conf + 1;
        end else if (slot[31]) begin
          new_data_row[32*p +: 32] = {1'b1, r.op.callee[30:0]};
          if (conf != 0) new_tag_row[16*way +: 3] = conf - 1;
        end else begin
          new_data_row[32*p +: 32] = {1'b1, r.op.callee[30:0]};
        end
        if (conf >= threshold() && p < 3 && data_row[32*(p+1)+31]) begin
          candidates.push_back(slot_line(r.op.caller, data_row, p + 1));
          last_lanes[2] = 1;
        end
        if (new_tag_row == tag_row && new_data_row == data_row) return;
      end else begin
        bit [2:0] lowest;
        found = 0;
        for (int w = 0; w < WAYS; w++) begin
          if (!found && !tag_row[16*w+15]) begin
            way = w[1:0];
            found = 1;
          end
        end
        if (!found) begin
          lowest = 7;
          way = 0;
          for (int w = WAYS - 1; w >= 0; w--) begin
            if (confidence(tag_row, w[1:0]) <= lowest) begin
              lowest = confidence(tag_row, w[1:0]);
              way = w[1:0];
            end
          end
        end
        new_tag_row = tag_row;
        for (int w = 0; w < WAYS; w++) begin
          if (w != way && confidence(tag_row, w[1:0]) != 0) new_tag_row[16*w +: 3] = confidence(tag_row, w[1:0]) - 1;
        end
        new_tag_row[16*way +: 16] = {1'b1, r.tag, 3'b001};
        new_data_row = 128'h0;
        new_data_row[32*p +: 32] = {1'b1, r.op.callee[30:0]};
      end

      write.row = r.row;
      write.way = way;
      write.tag_row = new_tag_row;
      write.data_row = new_data_row;
      write_valid = 1;
    endfunction

  endclass

endpackage
