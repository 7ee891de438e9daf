# The density limits of the SRAM channels (45%) and of the strip north of bank 0 (60%) are for
# global placement alone. Legalization counts the fixed end caps and spares under a blockage as
# faults, so the limits go once the cells are placed.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && ([$blockage getMaxDensity] == 45 || [$blockage getMaxDensity] == 60)} {
    odb::dbBlockage_destroy $blockage
  }
}

# spare cells: the hop island
set spare_stage hop
source $::env(CGP_FLOW_DIR)/spares.tcl

# timing at the slow corner after global placement, on estimated wires
set report $::env(REPORTS_DIR)/3_3_place_timing.rpt
set summary $::env(REPORTS_DIR)/3_3_place_timing.txt

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay max -corner slow -group_path_count 50 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_tns >> $report
report_wns >> $report

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set out [open $summary w]
puts $out [format "setup_wns_ps %.1f" $setup_wns]
puts $out [format "setup_tns_ps %.1f" $setup_tns]
puts $out [format "hold_wns_ps %.1f" $hold_wns]
close $out
puts [format "placed timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

# every endpoint timed
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "placement: unconstrained endpoints"
}

# the placed database as DEF and Verilog, for sign-off's early run and the equivalence check
write_def $::env(CGP_PLACED_DEF)
write_verilog $::env(CGP_PLACED_NETLIST)
