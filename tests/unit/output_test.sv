module output_test;
  import cgp_pkg::*;

  parameter int SEED = 1;

  logic                      clk = 1'b0;
  logic                      reset = 1'b1;
  logic [6:0]                candidate_valid = '0;
  logic [6:0][LINE_BITS-1:0] candidate_line = '0;
  logic [1:0]                cr_return = '0;
  logic [1:0]                head_valid;
  logic [1:0][LINE_BITS-1:0] head_line;
  logic [2:0]                count_candidate_drop;
  logic [1:0]                pf_valid;
  logic [47:0]               pf_addr0;
  logic [47:0]               pf_addr1;
  logic [3:0]                credits;
  logic [1:0]                count_filter_drop;
  logic [1:0]                count_output_drop;
  logic [1:0]                count_request;
  logic [1:0]                count_credit_excess;

  always #1 clk = !clk;

  cgp_candidate_queue u_queue (
    .clk(clk),
    .reset(reset),
    .candidate_valid(candidate_valid),
    .candidate_line(candidate_line),
    .head_valid(head_valid),
    .head_line(head_line),
    .count_candidate_drop(count_candidate_drop)
  );

  cgp_output dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .head_valid(head_valid),
    .head_line(head_line),
    .cr_return(cr_return),
    .pf_valid(pf_valid),
    .pf_addr0(pf_addr0),
    .pf_addr1(pf_addr1),
    .credits(credits),
    .count_filter_drop(count_filter_drop),
    .count_output_drop(count_output_drop),
    .count_request(count_request),
    .count_credit_excess(count_credit_excess)
  );

  // behavioural candidate queue, filter, output queue and credits
  bit [41:0] queue[$];
  bit [41:0] filter[32];
  bit        filter_valid[32];
  int        filter_pointer;
  bit [41:0] waiting[$];
  int        credit_count;
  bit [1:0]  model_valid;
  bit [47:0] model_addr[2];
  int        model_counts[5];
  int        counted[5];

  function automatic void step(bit [6:0] valid, bit [6:0][41:0] line, bit [1:0] returned);
    bit [41:0] taken[$];
    bit [41:0] accepted[$];
    bit [41:0] lines[$];
    int lanes;
    int queued;
    int next;
    for (int i = 0; i < 2 && i < queue.size(); i++) taken.push_back(queue[i]);
    foreach (taken[i]) begin
      bit duplicate;
      duplicate = i == 1 && taken[1] == taken[0];
      for (int f = 0; f < 32; f++) if (filter_valid[f] && filter[f] == taken[i]) duplicate = 1;
      foreach (waiting[w]) if (waiting[w] == taken[i]) duplicate = 1;
      if (duplicate) model_counts[0]++;
      else accepted.push_back(taken[i]);
    end
    lines = waiting;
    foreach (accepted[i]) lines.push_back(accepted[i]);
    lanes = lines.size();
    if (lanes > 2) lanes = 2;
    if (lanes > credit_count) lanes = credit_count;
    model_valid = lanes == 0 ? 2'b00 : lanes == 1 ? 2'b01 : 2'b11;
    if (lanes >= 1) model_addr[0] = {lines[0], 6'b0};
    if (lanes >= 2) model_addr[1] = {lines[1], 6'b0};
    model_counts[2] += lanes;
    queued = waiting.size();
    waiting.delete();
    for (int i = lanes; i < lines.size(); i++) begin
      if (waiting.size() < 4) waiting.push_back(lines[i]);
      else model_counts[1]++;
    end
    for (int i = queued; i < lines.size() && i < lanes + 4; i++) begin
      filter[filter_pointer] = lines[i];
      filter_valid[filter_pointer] = 1;
      filter_pointer = (filter_pointer + 1) % 32;
    end
    foreach (taken[i]) void'(queue.pop_front());
    for (int j = 0; j < 7; j++) begin
      if (!valid[j]) continue;
      if (queue.size() < 8) queue.push_back(line[j]);
      else model_counts[3]++;
    end
    next = credit_count - lanes + int'(returned[0]) + int'(returned[1]);
    if (next > 8) begin
      model_counts[4] += next - 8;
      next = 8;
    end
    credit_count = next;
  endfunction

  int errors = 0;
  int failed = 0;
  int checks = 0;
  int cycle = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("cycle %0d: %s", cycle, what);
  endtask

  task automatic compare();
    int errors_before;
    errors_before = errors;
    checks++;
    if (pf_valid != model_valid) fail($sformatf("pf_valid %b, expected %b", pf_valid, model_valid));
    if (pf_valid[0] && pf_addr0 != model_addr[0]) fail($sformatf("pf_addr0 %h, expected %h", pf_addr0, model_addr[0]));
    if (pf_valid[1] && pf_addr1 != model_addr[1]) fail($sformatf("pf_addr1 %h, expected %h", pf_addr1, model_addr[1]));
    if (int'(credits) != credit_count) fail($sformatf("credits %0d, expected %0d", credits, credit_count));
    for (int c = 0; c < 5; c++) begin
      if (counted[c] != model_counts[c]) fail($sformatf("count %0d is %0d, expected %0d", c, counted[c], model_counts[c]));
    end
    if (errors != errors_before) failed++;
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      counted[0] += int'(count_filter_drop);
      counted[1] += int'(count_output_drop);
      counted[2] += int'(count_request);
      counted[3] += int'(count_candidate_drop);
      counted[4] += int'(count_credit_excess);
    end
  end

  bit [41:0] pool[48];

  task automatic drive(bit [6:0] valid, bit [6:0][41:0] line, bit [1:0] returned);
    @(negedge clk);
    compare();
    candidate_valid = valid;
    candidate_line = line;
    cr_return = returned;
    step(valid, line, returned);
    cycle++;
  endtask

  initial begin
    void'($urandom(SEED));
    for (int i = 0; i < 48; i++) pool[i] = {10'h2a5, 32'($urandom)};
    for (int f = 0; f < 32; f++) filter_valid[f] = 0;
    filter_pointer = 0;
    credit_count = 8;
    model_valid = 0;
    for (int c = 0; c < 5; c++) begin
      model_counts[c] = 0;
      counted[c] = 0;
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // a burst of seven with no returns fills every queue
    begin
      bit [6:0][41:0] line;
      for (int j = 0; j < 7; j++) line[j] = pool[j];
      drive(7'h7f, line, 2'b00);
      for (int j = 0; j < 7; j++) line[j] = pool[j + 7];
      drive(7'h7f, line, 2'b00);
      drive(7'h00, line, 2'b00);
      drive(7'h00, line, 2'b00);
      for (int j = 0; j < 7; j++) line[j] = pool[j];
      drive(7'h55, line, 2'b00);
      repeat (10) drive(7'h00, line, 2'b00);
      drive(7'h00, line, 2'b11);
      drive(7'h00, line, 2'b11);
      drive(7'h00, line, 2'b11);
      drive(7'h00, line, 2'b11);
      drive(7'h00, line, 2'b11);
      repeat (6) drive(7'h00, line, 2'b00);
    end

    // random candidates and credit returns
    for (int phase = 0; phase < 60; phase++) begin
      int arrival;
      int back;
      arrival = (phase % 3 == 0) ? 60 : 15;
      back = (phase % 4 == 1) ? 10 : 45;
      for (int n = 0; n < 300; n++) begin
        bit [6:0] valid;
        bit [6:0][41:0] line;
        bit [1:0] returned;
        for (int j = 0; j < 7; j++) begin
          valid[j] = ($urandom % 100) < arrival;
          line[j] = pool[$urandom % ((phase % 5 == 2) ? 6 : 48)];
        end
        returned[0] = ($urandom % 100) < back;
        returned[1] = ($urandom % 100) < back;
        drive(valid, line, returned);
      end
    end
    repeat (20) drive('0, '0, 2'b11);

    $display("filter drops %0d, output drops %0d, requests %0d, candidate drops %0d, credit excess %0d", counted[0], counted[1], counted[2], counted[3], counted[4]);
    if (errors != 0 && failed == 0) failed = 1;
    $display("output: %0d passed, %0d failed", checks - failed, failed);
    if (errors != 0) $error("output test failed");
    $finish;
  end

endmodule
