# Hold endpoints below zero at the fast corner, by kind, before repair. The counts go to
# the report named by the caller, one line a kind: kind, endpoints, worst slack in ps.
proc hold_endpoint_report {file} {
  with_output_to_variable text {
    report_checks -path_delay min -corner fast -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 2
  }
  set counts [dict create]
  set worst [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} \
      [string trim $line] -> endpoint required arrival slack]} {
      continue
    }
    if {$slack >= 0} {
      continue
    }
    set pin [lindex [split $endpoint /] end]
    if {[string match *scan_out* $endpoint]} {
      set kind scan_out_ports
    } elseif {$pin eq "SI"} {
      set kind scan_inputs
    } elseif {[string match u_intake.event_* $endpoint]} {
      set kind event_registers
    } elseif {[string match u_ring_node.* $endpoint]} {
      set kind ring_node
    } elseif {[string match *u_ram* $endpoint]} {
      set kind sram_inputs
    } else {
      set kind other
    }
    dict incr counts $kind
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  set out [open $file w]
  set total 0
  foreach kind [lsort [dict keys $counts]] {
    puts $out [format "%s %d %.1f" $kind [dict get $counts $kind] [dict get $worst $kind]]
    incr total [dict get $counts $kind]
  }
  puts $out "total $total"
  close $out
  puts "hold before repair at the fast corner: $total endpoints below zero"
}
