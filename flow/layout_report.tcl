set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CGP_FINAL_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set lines {}
lappend lines [format "die_um %.2f x %.2f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
lappend lines [format "core_um %.2f x %.2f" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
lappend lines [format "core_aspect %.3f" [expr {double([$core dx]) / [$core dy]}]]

# Starting utilization: the synthesized cells with each plain flop as its scan twin, and the
# macros, over the core.
set synthesized 0
set flops 0
set netlist [open $::env(CGP_SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\S+_ASAP7_75t_\S+|fakeram_\S+)\s+\S} $line -> name]} {
    continue
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "layout report: no LEF for $name"
  }
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_${flavor}]
    incr flops
  }
  set synthesized [expr {$synthesized + [master_area $master]}]
}
close $netlist
if {$flops == 0} {
  error "layout report: no flip-flops read from $::env(CGP_SYNTH_NETLIST)"
}
lappend lines [format "starting_utilization_pct %.1f" [expr {100 * $synthesized / $core_area}]]

# spare pool: count by type and by island, and the starting utilization with it
set spare_area 0
set spare_types [dict create]
set spare_islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> island]} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + [master_area $master]}]
  dict incr spare_types [$master getName]
  if {![dict exists $spare_islands $island]} {
    dict set spare_islands $island [list 0 0 [$box xMin] [$box yMin]]
  }
  lassign [dict get $spare_islands $island] count ties x y
  if {[string match TIE* [$master getName]]} {
    incr ties
  } else {
    incr count
  }
  dict set spare_islands $island [list $count $ties [expr {min($x, [$box xMin])}] [expr {min($y, [$box yMin])}]]
}
lappend lines [format "spare_cells %d" [tcl::mathop::+ 0 {*}[dict values $spare_types]]]
lappend lines [format "spare_area_um2 %.1f" $spare_area]
lappend lines [format "starting_utilization_with_spares_pct %.1f" [expr {100 * ($synthesized + $spare_area) / $core_area}]]
foreach type [lsort [dict keys $spare_types]] {
  lappend lines [format "spare_type %s %d" $type [dict get $spare_types $type]]
}
foreach island [lsort -dictionary [dict keys $spare_islands]] {
  lassign [dict get $spare_islands $island] count ties x y
  lappend lines [format "spare_island %s %d spares %d ties at %.2f %.2f" $island $count $ties [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# units by instance name; cells that repair, the clock trees and the spare pool added carry none
set units {
  intake u_intake.
  walker u_table.u_walker.
  training u_table.u_training.
  banks u_table.u_bank
  table u_table.
  candidate_queue u_candidate_queue.
  output u_output.
  registers u_registers.
  ring_node u_ring_node.
  spares spare_
}
proc unit_of {name} {
  foreach {unit prefix} $::units {
    if {[string first $prefix $name] == 0} {
      return $unit
    }
  }
  return ""
}

# Synthesis names only the flip-flops and the instantiated cells by unit. Every other cell takes
# the unit of a cell that it drives, found back from the named ones, and an unnamed cell on a
# clock net counts as the clock tree's.
set cell_unit [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [unit_of [string map {\\ {}} [$inst getName]]]
  foreach iterm [$inst getITerms] {
    if {$unit eq "" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set unit clock
    }
  }
  if {$unit ne ""} {
    dict set cell_unit [$inst getId] $unit
  } else {
    lappend unnamed $inst
  }
}
while {[llength $unnamed]} {
  set left {}
  foreach inst $unnamed {
    set unit ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set id [[$load getInst] getId]
        if {[$load isInputSignal] && [dict exists $cell_unit $id]} {
          set unit [dict get $cell_unit $id]
          break
        }
      }
    }
    if {$unit eq ""} {
      lappend left $inst
    } else {
      dict set cell_unit [$inst getId] $unit
    }
  }
  if {[llength $left] == [llength $unnamed]} {
    break
  }
  set unnamed $left
}
foreach inst $unnamed {
  dict set cell_unit [$inst getId] ports
}
set unit_cells [dict create]
set unit_slvt [dict create]

# final cells, counted as sign-off counts placed cells: standard cells with signal pins
set cells 0
set cell_area 0
set other_area 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set other_area [expr {$other_area + [master_area $master]}]
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set signals 1
    }
  }
  if {!$signals} {
    if {[string match TAPCELL* [$master getName]]} {
      set other_area [expr {$other_area + [master_area $master]}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [master_area $master]}]
  set unit [dict get $cell_unit [$inst getId]]
  dict incr unit_cells $unit
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    dict incr unit_slvt $unit
  }
}
lappend lines [format "placed_cells %d" $cells]
lappend lines [format "cell_area_um2 %.0f" $cell_area]
lappend lines [format "utilization_pct %.1f" [expr {100 * ($cell_area + $other_area) / $core_area}]]
lappend lines [format "slvt_cells %d" $slvt]
lappend lines [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
foreach unit [concat [dict keys $units] clock ports] {
  if {![dict exists $unit_cells $unit]} {
    error "layout report: no cells of unit $unit"
  }
  set unit_count [dict get $unit_cells $unit]
  set unit_share [expr {[dict exists $unit_slvt $unit] ? [dict get $unit_slvt $unit] : 0}]
  lappend lines [format "slvt_unit %s %d of %d cells, %.1f%%" $unit $unit_share $unit_count [expr {100.0 * $unit_share / $unit_count}]]
}

set out [open $::env(CGP_LAYOUT_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
