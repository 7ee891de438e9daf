module cgp_sram_data
  import cgp_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 clock_enable,
  input  logic                 ce_in,
  input  logic                 we_in,
  input  logic [ROW_BITS-1:0]  addr_in,
  input  logic [DATA_BITS-1:0] wd_in,
  output logic [DATA_BITS-1:0] rd_out
);

  logic sram_clk;

  // The SRAM is clocked only in the cycles that enable it. clock_enable is formed from the
  // bank's requests ahead of arbitration and equals ce_in in every cycle (specification,
  // section "SRAM clock gates"). The checks below stop a simulation in which they differ, or in
  // which the gate passes an edge with ce_in low.
  cgp_sram_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if ((clock_enable != ce_in) === 1'b1) begin
      $error("SRAM clock gate: enable %b differs from ce_in %b", clock_enable, ce_in);
    end
  end

  always @(posedge sram_clk) begin
    if (scan_en === 1'b0 && ce_in === 1'b0) begin
      $error("SRAM clock gate: clock edge with ce_in low");
    end
  end
  // synthesis translate_on

  fakeram_256x128 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (sram_clk),
    .ce_in   (ce_in)
  );

endmodule
