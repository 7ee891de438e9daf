# The latest arrival at SS of every driven net of the routed base, in the functional mode at 1 GHz,
# for the choices of the netlist edit that go by timing. Wires are extracted as the ECO timing
# report extracts them.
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
      error "eco arrivals: no $group $vt library for SS"
    }
    read_liberty [lindex $libraries 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CGP_BASE_DEF)

foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CGP_BASE_SPEF)
read_spef $::env(CGP_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CGP_SDC)

# one line a net: name, latest rise and latest fall at its driver in ps
set out [open $::env(CGP_ECO_ARRIVALS).tmp w]
set count 0
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    # the open outputs of spare cells have no net
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    puts $out [format "%s %s %s" [$net getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    incr count
  }
}
close $out
if {!$count} {
  error "eco arrivals: no net timed"
}
file rename -force $::env(CGP_ECO_ARRIVALS).tmp $::env(CGP_ECO_ARRIVALS)
file delete $::env(CGP_BASE_SPEF)
puts "eco arrivals: $count nets"
