module cgp (clk_core,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first_q;
 wire scan_chain_0_spare_r0c0_0;
 wire spare_r0c0_tie0_net;

 SDFHx1_ASAP7_75t_L \u_first.state$_DFF_P_  (.CLK(clk_core),
    .QN(first_q),
    .D(first_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L spare_r0c0_0 (.CLK(clk_core),
    .QN(scan_chain_0_spare_r0c0_0),
    .D(spare_r0c0_tie0_net),
    .SE(scan_en));
 TIELOx1_ASAP7_75t_R spare_r0c0_tie0 (.L(spare_r0c0_tie0_net));
 SDFHx1_ASAP7_75t_L \u_last.state$_DFF_P_  (.CLK(clk_core),
    .QN(scan_out[0]),
    .D(first_q),
    .SE(scan_en),
    .SI(scan_chain_0_spare_r0c0_0));
endmodule
