module cgp (clk_core,
    ev_valid,
    pf_valid);
 input clk_core;
 input ev_valid;
 output pf_valid;
 wire clknet_0_clk_core;
 wire gated;
 wire tie;
 wire valid_n;
 wire count_n;
 wire next;
 BUFx4_ASAP7_75t_R clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 ICGx1_ASAP7_75t_R \u_table.u_bank0.u_row_gate.u_icg  (.CLK(clknet_0_clk_core),
    .ENA(ev_valid),
    .SE(tie),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R \u_intake.valid$_DFF_P_  (.CLK(gated),
    .D(ev_valid),
    .SE(tie),
    .SI(tie),
    .QN(valid_n));
 SDFHx1_ASAP7_75t_R \u_intake.count$_DFF_P_  (.CLK(gated),
    .D(next),
    .SE(tie),
    .SI(tie),
    .QN(count_n));
 NAND2xp5_ASAP7_75t_R _101_ (.A(valid_n),
    .B(count_n),
    .Y(next));
 INVx1_ASAP7_75t_R _102_ (.A(valid_n),
    .Y(pf_valid));
 TIELOx1_ASAP7_75t_R spare_r0c0_tie0 (.L(tie));
 fakeram_256x128 \u_table.u_bank0.u_data0.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
 fakeram_256x128 \u_table.u_bank0.u_data1.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
 fakeram_256x128 \u_table.u_bank0.u_data2.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
 fakeram_256x128 \u_table.u_bank0.u_data3.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
 fakeram_256x64 \u_table.u_bank0.u_tag.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
 fakeram_256x128 \u_table.u_bank1.u_data0.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
 fakeram_256x128 \u_table.u_bank1.u_data1.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
 fakeram_256x128 \u_table.u_bank1.u_data2.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
 fakeram_256x128 \u_table.u_bank1.u_data3.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
 fakeram_256x64 \u_table.u_bank1.u_tag.u_ram  (.we_in(tie),
    .ce_in(ev_valid),
    .clk(clknet_0_clk_core),
    .addr_in({tie,
    tie}),
    .wd_in({tie,
    tie}),
    .rd_out());
endmodule
