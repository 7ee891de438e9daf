# arguments: output folder, then the RTL files
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair one to one with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# trial overrides of the top's parameters, as NAME=VALUE words
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$sources
link_design $::env(DESIGN_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the instantiated clock gates stay as written
set_dont_touch [get_cells -hier *u_icg]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

report_results
report_design_area
report_cell_usage
report_checks -path_count 20 -group_path_count 20 -format end
report_checks -path_count 5
write_netlist $out/synth.v
