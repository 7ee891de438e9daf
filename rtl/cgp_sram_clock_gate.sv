// Clock gate of one SRAM's clock pin (specification, section "SRAM clock gates"). The cell is
// sized for the pin's 25 fF: at the slow corner it gives about 60 ps of delay and a transition
// of about 80 ps, inside the SRAM model's tables (to 227 ps) and the library's limit (320 ps).
module cgp_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx5_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
