source $::env(CGP_FLOW_DIR)/recover_power.tcl

# timing after global routing, on the router's wires
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
set summary $::env(REPORTS_DIR)/5_1_grt_timing.txt

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay max -corner slow -group_path_count 50 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_tns >> $report
report_wns >> $report

# Overflow: the gcell edges that the last congestion report lists. The router writes a report
# only where it finds congestion, and the stage removes the old ones first. The reports it writes
# every few extra iterations (congestion-N.rpt) show the route in progress, not its end, so they
# are left out.
set reports [lsort -command {apply {{a b} { expr {[file mtime $a] - [file mtime $b]} }}} \
  [lsearch -all -inline -not -regexp [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {-[0-9]+\.rpt$}]]
set overflow 0
if {[llength $reports]} {
  set congestion [open [lindex $reports end]]
  set overflow [regexp -all -line {^violation type:} [read $congestion]]
  close $congestion
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set out [open $summary w]
puts $out [format "setup_wns_ps %.1f" $setup_wns]
puts $out [format "setup_tns_ps %.1f" $setup_tns]
puts $out [format "hold_wns_ps %.1f" $hold_wns]
puts $out "overflow_edges $overflow"
close $out
puts [format "routed estimate: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d overflowed edges" \
  $setup_wns $setup_tns $hold_wns $overflow]
