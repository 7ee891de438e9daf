module cgp_candidate_queue
  import cgp_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic [6:0]                candidate_valid,
  input  logic [6:0][LINE_BITS-1:0] candidate_line,

  output logic [1:0]                head_valid,
  output logic [1:0][LINE_BITS-1:0] head_line,

  output logic [2:0]                count_candidate_drop
);

  localparam int ENTRIES = 8;
  localparam int ARRIVALS = 7;

  logic [LINE_BITS-1:0] lines [ENTRIES];
  logic [3:0]           occupancy;

  // entries left once the filter has taken its two
  logic [3:0] remaining;
  logic [3:0] space;

  assign remaining = (occupancy > 4'd2) ? occupancy - 4'd2 : 4'd0;
  assign space = 4'(ENTRIES) - remaining;

  // arrival order
  logic [ARRIVALS-1:0][2:0] rank;
  logic [2:0]               arrivals;
  logic [3:0]               stored;

  always_comb begin
    for (int j = 0; j < ARRIVALS; j++) begin
      rank[j] = 3'($countones(candidate_valid & ARRIVALS'((1 << j) - 1)));
    end
  end

  assign arrivals = 3'($countones(candidate_valid));
  assign stored = ({1'b0, arrivals} < space) ? {1'b0, arrivals} : space;
  assign count_candidate_drop = arrivals - stored[2:0];

  // shift by two, then append in order
  logic [LINE_BITS-1:0] lines_next [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      lines_next[i] = '0;
      if (i < ENTRIES - 2 && 4'(i) < remaining) begin
        lines_next[i] = lines[(i + 2) % ENTRIES];
      end else begin
        for (int j = 0; j < ARRIVALS; j++) begin
          if (candidate_valid[j] && {1'b0, rank[j]} + remaining == 4'(i)) begin
            lines_next[i] = lines_next[i] | candidate_line[j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      lines[i] <= lines_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= remaining + stored;
    end
  end

  assign head_valid[0] = occupancy != '0;
  assign head_valid[1] = occupancy > 4'd1;
  assign head_line[0] = lines[0];
  assign head_line[1] = lines[1];

endmodule
