set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CGP_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]
  if {[llength $libraries] != 5} {
    error "clock report: [llength $libraries] $vt libraries for $corner, not 5"
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CGP_FINAL_DEF)

# wires as routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(CGP_FUNC_SDC)

set out [open $::env(CGP_CLOCK_REPORT) w]
puts $out "corner $corner"
foreach clock {clk_core clk_ring} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "clock report: $clock reaches no register through a built tree"
  }
  set latencies {}
  dict for {pin corners} $pins {
    lappend latencies [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [format "%s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f spread_ps %.1f" \
    $clock [llength $latencies] $low $mean $high [expr {$high - $low}]]
}

# the SRAMs' own group against the registers of clk_core
set sram_latencies {}
foreach pin [get_pins -of_objects [get_cells -filter "is_macro == 1" *] -filter "name == clk"] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend sram_latencies [sta::time_sta_ui [lindex [dict values [dict get $arrival clk_core]] 0]]
}
if {[llength $sram_latencies] != 10} {
  error "clock report: [llength $sram_latencies] SRAM clock pins timed, not 10"
}
set low [tcl::mathfunc::min {*}$sram_latencies]
set high [tcl::mathfunc::max {*}$sram_latencies]
puts $out [format "sram_group macros %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f spread_ps %.1f" \
  [llength $sram_latencies] $low [expr {[tcl::mathop::+ {*}$sram_latencies] / 10}] $high [expr {$high - $low}]]

# skew between registers that share a path
with_output_to_variable skew { report_clock_skew -digits 1 }
foreach clock {clk_core clk_ring} {
  if {![regexp "Clock $clock\[^\n\]*\n(?:.*\n)*?\\s*(-?\[0-9.\]+)\\s+setup skew" $skew -> value]} {
    error "clock report: report_clock_skew gave no setup skew for $clock"
  }
  puts $out [format "%s path_skew_ps %s" $clock $value]
}
close $out
puts $skew
puts [read [open $::env(CGP_CLOCK_REPORT)]]
