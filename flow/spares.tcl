# Spare cells for metal-only ECOs, in two steps. The regular islands are placed ahead of the first
# global placement, and their flip-flops are stitched into the chains with the others. The hop
# island follows the main global placement, once the hop registers have settled, and its flip-flops
# go into the chains beside it. Islands are fixed, and every spare flip-flop hangs on clk_core.
global block db dbu core site_width row_height row_bottom row_orient spare_obstacles spare_fixed \
  spare_kits spare_tie spare_tie_loads spare_island_width spare_spread
source $::env(CGP_FLOW_DIR)/spare_pool.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_bottom [lindex [$first_row getOrigin] 1]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# SRAMs and their halos
set halo [expr {round(1.08 * $dbu)}]
set spare_obstacles {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_cells {kit} {
  set cells {}
  foreach {master count} [dict get $::spare_kits $kit] {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master
    }
  }
  return $cells
}

# the width that a cell takes in its island's row
proc spare_step {kit width} {
  expr {$width + $::site_width + [dict get $::spare_spread $kit] * $width}
}

# Cells go row by row, west to east, with a tie cell ahead of every pair, so that tie nets stay
# short. A row holds what fits in the island's width, with one spare row for the tap cells that
# the island may meet.
proc spare_island_rows {kit width} {
  set db [ord::get_db]
  set used 0
  set tie_width [[$db findMaster $::spare_tie] getWidth]
  foreach master [spare_cells $kit] {
    incr used [spare_step $kit [[$db findMaster $master] getWidth]]
    incr used [expr {($tie_width + $::site_width) / $::spare_tie_loads}]
  }
  expr {int(ceil(1.3 * $used / double($width))) + 1}
}

proc spare_box_free {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 < [$::core xMin] || $y0 < [$::core yMin] || $x1 > [$::core xMax] || $y1 > [$::core yMax]} {
    return 0
  }
  foreach obstacle $::spare_obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 0
    }
  }
  return 1
}

# The free island box nearest a point, moved in steps of two sites and two rows up to a limit, or none.
proc spare_island_box {kit x y limit} {
  set width [expr {round([dict get $::spare_island_width $kit] * $::dbu)}]
  set height [expr {[spare_island_rows $kit $width] * $::row_height}]
  set x_step [expr {8 * $::site_width}]
  set y_step [expr {2 * $::row_height}]
  set candidates {}
  for {set dx [expr {-$limit}]} {$dx <= $limit} {incr dx $x_step} {
    for {set dy [expr {-$limit}]} {$dy <= $limit} {incr dy $y_step} {
      lappend candidates [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - dx dy
    set x0 [expr {[$::core xMin] + ($x + $dx - $width / 2 - [$::core xMin]) / $::site_width * $::site_width}]
    set y0 [expr {$::row_bottom + ($y + $dy - $height / 2 - $::row_bottom) / $::row_height * $::row_height}]
    set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    if {[spare_box_free $box]} {
      return $box
    }
  }
  return ""
}

# fixed cells already in the rows: tap cells and spares
set spare_fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spare_fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc spare_place_island {name kit box} {
  lassign $box x0 y0 x1 y1
  set block $::block
  set scan_enable [[$block findBTerm scan_en] getNet]
  set clock [[$block findBTerm clk_core] getNet]
  set cells [spare_cells $kit]
  set placed {}
  set ties {}
  set row 0
  set index 0
  set tied 0
  while {[llength $cells]} {
    set y [expr {$y0 + $row * $::row_height}]
    if {$y + $::row_height > $y1} {
      error "spares: island $name holds [llength $placed] cells, [llength $cells] left over"
    }
    set tie ""
    set x $x0
    while {[llength $cells]} {
      set new_tie [expr {$tie eq "" || $tied == $::spare_tie_loads}]
      set master [$::db findMaster [expr {$new_tie ? $::spare_tie : [lindex $cells 0]}]]
      set width [$master getWidth]
      set blocked 0
      if {[dict exists $::spare_fixed $y]} {
        foreach span [dict get $::spare_fixed $y] {
          lassign $span fx0 fx1
          if {$x < $fx1 && $fx0 < $x + $width} {
            set x [expr {$fx1 + $::site_width}]
            set blocked 1
          }
        }
      }
      if {$blocked} {
        continue
      }
      if {$x + $width > $x1} {
        break
      }
      if {$new_tie} {
        set inst [odb::dbInst_create $block $master "spare_${name}_tie[llength $ties]"]
        set tie [odb::dbNet_create $block "spare_${name}_tie[llength $ties]_net"]
        lappend ties $tie
        set tied 0
        [$inst findITerm L] connect $tie
        $inst setDoNotTouch 1
      } else {
        set cells [lrange $cells 1 end]
        set inst [odb::dbInst_create $block $master "spare_${name}_$index"]
        incr index
        incr tied
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $clock }
            SE { $iterm connect $scan_enable }
            SI { }
            default { $iterm connect $tie }
          }
        }
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
      }
      $inst setOrient [dict get $::row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend placed $inst
      set x [expr {$x + [spare_step $kit $width]}]
    }
    incr row
  }
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  lappend ::spare_obstacles $box
  puts [format "spares: island %-6s %3d cells and %d ties in %d rows at %.2f %.2f" $name $index [llength $ties] $row \
    [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}]]
  return $placed
}

if {$spare_stage eq "regular"} {
  # regular islands
  set x_pitch [expr {[$core dx] / $spare_columns}]
  set y_pitch [expr {[$core dy] / $spare_rows}]
  set missing {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set x [expr {[$core xMin] + ($column * 2 + 1) * $x_pitch / 2}]
      set y [expr {[$core yMin] + ($row * 2 + 1) * $y_pitch / 2}]
      set box [spare_island_box regular $x $y [expr {round(0.6 * min($x_pitch, $y_pitch))}]]
      if {$box eq ""} {
        lappend missing "r${row}c$column"
        continue
      }
      spare_place_island "r${row}c$column" regular $box
    }
  }
  if {[llength $missing]} {
    puts "spares: no free box within 0.6 pitch for [join $missing {, }]"
  }
  return
}

# the hop island beside the hop registers of both threads
set hop_x 0
set hop_y 0
set hop_registers 0
foreach inst [$block getInsts] {
  if {[string match {u_table.u_walker.g_hop*index*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr hop_x $x
    incr hop_y $y
    incr hop_registers
  }
}
if {$hop_registers != 18} {
  error "spares: $hop_registers hop index registers, not 18"
}
set hop_box [spare_island_box hop [expr {$hop_x / 18}] [expr {$hop_y / 18}] [expr {round(15 * $dbu)}]]
if {$hop_box eq ""} {
  error "spares: no room for the hop island within 15 um of the hop registers"
}
spare_place_island hop hop $hop_box

# Each flip-flop of the hop island goes into the clk_core chain link nearest it, ahead of the link's
# flop, and takes that flop's scan enable. The tree's restitch orders the chains again along its leaves.
set clock [[$block findBTerm clk_core] getNet]
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_hop_* [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set leaf [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  set link [[$inst findITerm SI] getNet]
  set predecessor ""
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
      set predecessor [$iterm getInst]
    }
  }
  if {$leaf eq $clock && $predecessor ne ""} {
    lappend links [list $inst {*}[$inst getLocation]]
  }
}
if {![llength $links]} {
  error "spares: no clk_core scan link to take the spare flip-flops"
}
set spliced 0
foreach inst [$block getInsts] {
  if {![string match spare_hop_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach link $links {
    lassign $link successor link_x link_y
    set distance [expr {abs($link_x - $x) + abs($link_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $successor]
    }
  }
  set successor [lindex $best 1]
  set input [$successor findITerm SI]
  [$inst findITerm SI] connect [$input getNet]
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect [[$successor findITerm SE] getNet]
  set output [odb::dbNet_create $block "scan_chain_[$inst getName]"]
  [$inst findITerm QN] connect $output
  $input disconnect
  $input connect $output
  lappend links [list $inst $x $y]
  incr spliced
}

# The chain report, each chain walked from its scan_in port. Global placement has put buffers and
# inverter pairs (clock inverters among them) on some scan links, so the walk passes repeaters
# that lead to a scan input.
proc spare_scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [spare_scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set next [spare_scan_load $net]] ne ""} {
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  if {![llength $members]} {
    error "spares: chain $chain not found"
  }
  set clock_name [expr {$chain == 15 ? "clk_ring" : "clk_core"}]
  puts $report "chain $chain $clock_name length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report
puts "spares: $spliced spare flip-flops in the clk_core chains"
