# Power recovery after closure: cells with setup slack to spare at SS on the router's wires go
# back to smaller sizes and higher threshold voltages. The metal-only ECO adds about 30 ps on its
# paths and cannot resize a base cell, so the fan-in of the walker's, the training unit's and the
# identification bit's registers and the fan-out of the walker's registers keep their cells.
set ends {}
set starts {}
foreach pattern {u_table.u_walker.* u_table.u_training.* u_ring_node.ring_out_data\[1\]*} {
  foreach cell [get_cells -quiet $pattern] {
    if {![get_property $cell is_sequential]} {
      continue
    }
    lappend ends {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[string match u_table.u_walker.* [get_full_name $cell]]} {
      lappend starts {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
  }
}
if {![llength $ends] || ![llength $starts]} {
  error "power recovery: no registers of the ECO's paths found"
}
set kept [dict create]
foreach cell [concat [get_fanin -to $ends -flat -only_cells] [get_fanout -from $starts -flat -only_cells]] {
  dict set kept [get_full_name $cell] 1
}
dict unset kept {}
foreach name [dict keys $kept] {
  set_dont_touch [get_cells $name]
}
puts "power recovery: [dict size $kept] cells on the ECO's paths kept"

global_route -start_incremental
repair_timing -recover_power 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recovery.rpt
foreach name [dict keys $kept] {
  unset_dont_touch [get_cells $name]
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
