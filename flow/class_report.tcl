set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {![llength $libraries]} {
      error "class report: no $group $vt library for SS"
    }
    read_liberty [lindex $libraries 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CGP_FINAL_DEF)

# wires as routed, with the platform's cut resistances; a second report on the same layout reads
# the first one's extraction
if {![file exists $::env(CGP_CLASS_SPEF)]} {
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CGP_CLASS_SPEF).part
  file rename $::env(CGP_CLASS_SPEF).part $::env(CGP_CLASS_SPEF)
}
read_spef $::env(CGP_CLASS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CGP_CLASS_SDC)

# endpoint classes, by the unit of the endpoint's register
set classes {
  intake u_intake.
  output u_output.
  table u_table.
  candidate_queue u_candidate_queue.
  registers u_registers.
  ring_node u_ring_node.
}
proc class_of {name} {
  foreach {class prefix} $::classes {
    if {[string first $prefix $name] == 0} {
      return $class
    }
  }
  return other
}

# the worst path of every endpoint within the window, read from the timer's endpoint list
set window $::env(CGP_CLASS_WINDOW_PS)
with_output_to_variable endpoints [list report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $window -format end]
set worst [dict create]
set failing [dict create]
set negative [dict create]
set count 0
foreach line [split $endpoints \n] {
  if {![regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
    continue
  }
  incr count
  set class [class_of $pin]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 1]} {
    dict set worst $class [list $pin $slack]
  }
  if {$slack < 0} {
    dict incr failing $class
    dict set negative $class [expr {([dict exists $negative $class] ? [dict get $negative $class] : 0) + $slack}]
  }
}
if {$count == 0 && [worst_slack -max] < $window} {
  error "class report: no endpoint read from the timer's list"
}

set out [open $::env(CGP_CLASS_REPORT) w]
puts $out [format "setup at SS: WNS %.1f ps, TNS %.1f ps, %d endpoints within %s ps" \
  [worst_slack -max] [total_negative_slack -max] $count $window]
foreach class [concat [dict keys $classes] other] {
  if {![dict exists $worst $class]} {
    puts $out [format "class %s: no endpoint within %s ps" $class $window]
    continue
  }
  lassign [dict get $worst $class] pin slack
  puts $out [format "class %s: worst %.1f ps at %s, %d endpoints fail, TNS %.1f ps" $class $slack $pin \
    [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] \
    [expr {[dict exists $negative $class] ? [dict get $negative $class] : 0}]]
}
close $out

# the worst path of each class in full, with its clocks
foreach class [concat [dict keys $classes] other] {
  if {[dict exists $worst $class]} {
    set pin [lindex [dict get $worst $class] 0]
    set target [expr {[llength [get_pins -quiet $pin]] ? [get_pins $pin] : [get_ports $pin]}]
    report_checks -path_delay max -to $target -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
      >> $::env(CGP_CLASS_PATHS)
  }
}
