# Setup at SS and hold at FF through the ECO's new cells, in both modes, on the routed ECO
# database with wires extracted as the clock report extracts them.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CGP_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $libraries]} {
      error "eco timing: no $group $vt library for $corner"
    }
    read_liberty [lindex $libraries 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CGP_FINAL_DEF)

# The functional session extracts the wires and the shift session reads them back.
if {$::env(CGP_EXTRACT)} {
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CGP_ECO_SPEF)
}
read_spef $::env(CGP_ECO_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the spares that the edit took, from the stage's summary
set summary [open $::env(CGP_ECO_SUMMARY)]
set text [read $summary]
close $summary
if {![regexp -line {^spares_used (\d+)$} $text -> used]} {
  error "eco timing: the summary gives no count of spares used"
}
set names [regexp -all -inline -line {^spare (\S+) } $text]
set cells {}
foreach {- name} $names {
  lappend cells [get_cells $name]
}
if {[llength $cells] != $used || $used == 0} {
  error "eco timing: [llength $cells] spares found, not the $used that the stage took"
}
set check [expr {$corner eq "FF" ? "min" : "max"}]
set mode $::env(CGP_MODE)
set ::clock_tree_built 1
read_sdc $::env(CGP_SDC)
set out [open $::env(CGP_ECO_TIMING) w]
set worst ""

# through each cell's outputs, and into the data and scan pins of each new flop
set groups {}
foreach cell $cells {
  set name [get_full_name $cell]
  lappend groups $name [list -through [get_pins -of_objects $cell -filter "direction == output"]]
  foreach pin {D SI} {
    set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin"]
    if {[llength $data] && [string match SDF* [get_property $cell ref_name]]} {
      lappend groups $name/$pin [list -to $data]
    }
  }
}
# and through every net whose pins changed, which covers the other loads of the nets that gained one
foreach {- name} [regexp -all -inline -line {^net (\S+)$} $text] {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    error "eco timing: no net $name"
  }
  lappend groups "net $name" [list -through $net]
}
foreach {name through} $groups {
  set paths [find_timing_paths -path_delay $check {*}$through -group_path_count 1]
  if {![llength $paths]} {
    puts $out [format "%s %s %s %s unconstrained" $mode $corner $check $name]
    continue
  }
  # slack in the libraries' unit, ps
  set slack [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts $out [format "%s %s %s %s %.1f %s" $mode $corner $check $name $slack $endpoint]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $out [format "%s %s %s worst %.1f" $mode $corner $check $worst]
close $out

# Every endpoint whose worst path through the groups is under CGP_ECO_PATH_LIMIT ps, for the hold
# repair: the paths through the cells and nets, then those into the flops' own pins.
if {[info exists ::env(CGP_ECO_PATHS)]} {
  set through {}
  set into {}
  foreach {name group} $groups {
    lassign $group option objects
    if {$option eq "-through"} {
      lappend through {*}$objects
    } else {
      lappend into {*}$objects
    }
  }
  set short [dict create]
  foreach {option objects} [list -through $through -to $into] {
    if {![llength $objects]} {
      continue
    }
    foreach path [find_timing_paths -path_delay $check $option $objects -slack_max $::env(CGP_ECO_PATH_LIMIT) \
        -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $short $endpoint] || $slack < [lindex [dict get $short $endpoint] 0]} {
        dict set short $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  set out [open $::env(CGP_ECO_PATHS) w]
  dict for {endpoint found} $short {
    lassign $found slack startpoint
    puts $out [format "path %.1f %s %s" $slack $startpoint $endpoint]
  }
  close $out
}
