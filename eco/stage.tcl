# The recursion-stop ECO on the routed base database: the netlist edit, placement of the new
# cells alone, incremental routing of the nets that changed, and fill. Macros, pins, the power
# grid, the clock tree and every other cell stay where they are.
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

global_route -start_incremental

# the edit, which lists the cells that it added and reconnected
set eco_instance_list $::env(CGP_ECO_CHANGED)
source $::env(CGP_ECO_LOGIC)
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {![llength $new_cells]} {
  eco_fail "the edit added no cell"
}

# Placement: fill gives way to the new cells, every other cell is locked, and the detailed
# placer moves only the new ones, each from the centre of its pins to the nearest free sites.
set fill_pattern {^(FILLER|DECAP)}
set locked {}
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The fill is placed again as the flow placed it, and keeps its names wherever a gap is unchanged.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Wires: every net whose pins changed or whose cells moved loses its wires and is routed again.
set rerouted {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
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
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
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
  set gate [$block findInst "scan_out_gate_$chain"]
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
puts $out "nets_rerouted [dict size $rerouted]"
foreach inst $new_cells {
  set box [$inst getBBox]
  puts $out [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $out

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
