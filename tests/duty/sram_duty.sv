`timescale 1ns/1ps

// One record file is shared by every bound instance, so it is opened once.
package sram_duty_pkg;
  int records = 0;

  function automatic int record_file();
    string path;
    if (records == 0) begin
      if (!$value$plusargs("duty_records=%s", path)) $fatal(1, "sram duty: no +duty_records=FILE");
      records = $fopen(path, "w");
      if (records == 0) $fatal(1, "sram duty: cannot write %s", path);
    end
    return records;
  endfunction
endpackage

// ce_in as sampled by the SRAM at each rising edge of the wrapper's clock (clk_core), before the
// edge's updates: one line "instance time_ns ce_in" per cycle.
module sram_duty (
  input logic clk,
  input logic ce_in
);
  int file;
  string name;

  initial begin
    file = sram_duty_pkg::record_file();
    name = $sformatf("%m");
  end

  always_ff @(posedge clk) begin
    $fwrite(file, "%s %0.3f %b\n", name, $realtime, ce_in);
  end
endmodule

bind cgp_sram_data sram_duty sram_duty (.clk(clk), .ce_in(ce_in));
bind cgp_sram_tag sram_duty sram_duty (.clk(clk), .ce_in(ce_in));
