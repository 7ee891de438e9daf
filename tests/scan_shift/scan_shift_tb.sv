`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MASKED_CYCLES = 256;
  localparam int MAX_REPORTED = 8;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [1:0]  pf_valid;
  logic [47:0] pf_addr0;
  logic [47:0] pf_addr1;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  cgp dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .ev_valid(1'b0),
    .ev_type(2'd0),
    .ev_target(48'd0),
    .ev_return(48'd0),
    .ev_thread(1'b0),
    .ev_tag(6'd0),
    .pf_valid(pf_valid),
    .pf_addr0(pf_addr0),
    .pf_addr1(pf_addr1),
    .cr_return(2'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, both 100 MHz and in phase
  always #5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  int length [CHAINS];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("SCAN FAIL %s", message);
    end
  endtask

  // chain report
  task automatic read_report();
    string path;
    string clock;
    string first;
    string last;
    int fd;
    int chain;
    int chain_length;
    bit seen [CHAINS];

    if (!$value$plusargs("report=%s", path)) begin
      $fatal(1, "SCAN FAIL no +report= given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "SCAN FAIL cannot open the chain report %s", path);
    end
    while ($fscanf(fd, "chain %d %s length %d first %s last %s\n", chain, clock, chain_length, first, last) == 5) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || chain_length < 1) begin
        $fatal(1, "SCAN FAIL chain report line for chain %0d (length %0d) is out of place", chain, chain_length);
      end
      seen[chain] = 1'b1;
      length[chain] = chain_length;
    end
    if (!$feof(fd)) begin
      $fatal(1, "SCAN FAIL chain report %s has a line that is not a chain", path);
    end
    $fclose(fd);
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $fatal(1, "SCAN FAIL chain report %s has no chain %0d", path, c);
      end
    end
  endtask

  // Each chain gets its own flush level and its own 16-bit LFSR sequence. The first pattern
  // bit is the complement of the flush level, so the first change on scan_out marks the length.
  bit [15:0] lfsr [CHAINS];
  bit        flush [CHAINS];
  bit        driven [CHAINS][$];
  bit        settled [CHAINS];
  int        measured [CHAINS];

  function automatic bit next_bit(int c);
    bit feedback;
    feedback = lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10];
    lfsr[c] = {lfsr[c][14:0], feedback};
    return feedback;
  endfunction

  // scan_out after edge k: every flop inverts, so the bit driven before edge k - L + 1
  // comes out inverted when L is odd
  function automatic bit expected(int c, int k);
    bit parity;
    parity = length[c][0];
    if (k < length[c]) begin
      return flush[c] ^ parity;
    end
    return driven[c][k - length[c] + 1] ^ parity;
  endfunction

  initial begin
    int longest;
    int cycles;
    int masked_ones;

    read_report();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (length[c] > longest) ? length[c] : longest;
      flush[c] = c[0];
      lfsr[c] = 16'hace1 ^ (16'(c) * 16'h1111);
      driven[c].push_back(1'b0);
      measured[c] = 0;
    end
    cycles = longest + MARGIN;

    // flush
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = flush[c];
    end
    repeat (cycles) @(negedge clk_core);
    for (int c = 0; c < CHAINS; c++) begin
      settled[c] = scan_out[c];
      if (scan_out[c] !== (flush[c] ^ length[c][0])) begin
        fail($sformatf("chain %0d: after the flush scan_out is %b, expected %b", c, scan_out[c], flush[c] ^ length[c][0]));
      end
    end

    // pattern
    for (int k = 1; k <= cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = (k == 1) ? !flush[c] : next_bit(c);
        driven[c].push_back(value);
        scan_in[c] = value;
      end
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        if (measured[c] == 0 && scan_out[c] !== settled[c]) begin
          measured[c] = k;
        end
        if (scan_out[c] !== expected(c, k)) begin
          fail($sformatf("chain %0d: shift %0d scan_out is %b, expected %b", c, k, scan_out[c], expected(c, k)));
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: report %0d, pattern out after %0d", c, length[c], measured[c]);
      if (measured[c] != length[c]) begin
        fail($sformatf("chain %0d: the pattern came out after %0d shifts, the report gives %0d", c, measured[c], length[c]));
      end
    end

    // test_mode low masks scan_out while the chains go on shifting
    test_mode = 1'b0;
    masked_ones = 0;
    for (int k = cycles + 1; k <= cycles + MASKED_CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = next_bit(c);
        driven[c].push_back(value);
        scan_in[c] = value;
      end
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        masked_ones += int'(expected(c, k));
        if (scan_out[c] !== 1'b0) begin
          fail($sformatf("chain %0d: scan_out is %b with test_mode low, shift %0d", c, scan_out[c], k));
        end
      end
    end
    $display("test_mode low: scan_out checked for %0d shifts, %0d chain outputs would have been 1", MASKED_CYCLES, masked_ones);
    if (masked_ones == 0) begin
      fail("test_mode low: no chain end held a 1, so the masking was not exercised");
    end

    if (errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: 16 chains, %0d shifts each and %0d with test_mode low", cycles, MASKED_CYCLES);
    $finish;
  end

endmodule
