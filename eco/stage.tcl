# The recursion-stop ECO on the routed base database, in metal alone: the netlist edit on the base's
# spares and incremental routing of the nets that changed. Every cell, the fill included, stays
# where it is, with the power grid and the clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_fail {message} {
  error "eco: $message"
}

# cells and the nets on each cell, before the edit
set before_cells [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before_cells [$inst getName] $nets
}

# each signal net's wires, coded as the database keeps them, empty for a net without wires
proc eco_wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    set code {}
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire count]} {incr index} {
        lappend code [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set wires [$net getName] $code
  }
  return $wires
}
set before_wires [eco_wires $block]

global_route -start_incremental

# the edit on the base's spares, which lists the cells that it reconnected
set eco_instance_list $::env(CGP_ECO_CHANGED)
source $::env(CGP_ECO_LOGIC)
if {!$eco_on_spares || ![llength $eco_spare_map]} {
  eco_fail "the edit took no spare"
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells]} {
  eco_fail "the edit added [llength $new_cells] cells, first [[lindex $new_cells 0] getName]"
}
if {[llength [$block getInsts]] != [dict size $before_cells]} {
  eco_fail "the edit removed cells"
}
check_placement -verbose

# Wires: every net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    continue
  }
  set index 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    set was [lindex [dict get $before_cells $name] $index]
    if {$now ne $was} {
      foreach changed [list $now $was] {
        set found [$block findNet $changed]
        if {$changed ne "" && $found ne "NULL" && [$found getSigType] in {SIGNAL CLOCK}} {
          dict set rerouted $changed $found
        }
      }
    }
    incr index
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
global_connect

# The router may move the wires of a net whose pins stayed, so the nets whose wires changed are
# counted apart, as the sign-off's frozen check counts them.
set wires_changed {}
dict for {name code} [eco_wires $block] {
  if {![dict exists $before_wires $name] || [dict get $before_wires $name] ne $code} {
    lappend wires_changed $name
  }
}
foreach name [dict keys $before_wires] {
  if {[$block findNet $name] eq "NULL"} {
    lappend wires_changed $name
  }
}

# The chain report of the edited layout: each chain walked from its scan_in port, through the
# buffers and inverter pairs on its nets, to the flip-flop whose QN feeds its scan_out gate.
proc eco_scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [eco_scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set inst [eco_scan_load $net]] ne ""} {
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  # The scan output gate is found from its port through the output buffers, since the base's
  # timing repair may rebuild the gate under a new name.
  set gate "NULL"
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$port_net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set gate $driver
      break
    }
    set port_net [[$driver findITerm A] getNet]
  }
  if {![llength $members] || $gate eq "NULL"} {
    eco_fail "chain $chain not found"
  }
  set clock [expr {$chain == 15 ? "clk_ring" : "clk_core"}]
  puts $chain_report "chain $chain $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $chain_report

set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/eco_summary.txt w]
puts $out "cells_added [llength $new_cells]"
puts $out "spares_used [llength $eco_spare_map]"
puts $out "nets_pins_changed [dict size $rerouted]"
puts $out "nets_wires_changed [llength $wires_changed]"
set longest ""
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL" && ($longest eq "" || [$wire getLength] > [lindex $longest 1])} {
    set longest [list $name [$wire getLength]]
  }
}
puts $out [format "longest_wire_um %.1f %s" [expr {[lindex $longest 1] / double($dbu)}] [lindex $longest 0]]
dict for {name net} $rerouted {
  puts $out "net $name"
}
foreach name $wires_changed {
  if {![dict exists $rerouted $name]} {
    puts $out "wires_moved $name"
  }
}
foreach entry $eco_spare_map {
  lassign $entry role role_master spare spare_master
  set box [[$block findInst $spare] getBBox]
  puts $out [format "spare %s %s %s %.3f %.3f" $spare $spare_master $role \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $out

orfs_write_db $::env(RESULTS_DIR)/5_eco_edit.odb
