set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CGP_PLACED_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc um {value} {
  expr {$value / $::dbu}
}

# the flow's settings
set settings [read [open $::env(CGP_FLOW_SETTINGS)]]
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 IO_PLACER_H M4 IO_PLACER_V M5} {
  if {![regexp "export $name = (\\S+)" $settings -> value] || $value ne $expected} {
    fail "setting $name is not $expected"
  }
}

# outline: 2:1, long axis west to east
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.2f x %.2f um, aspect ratio %.3f" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - 2.0) > 0.02} {
  fail "aspect ratio $aspect is not 2:1"
}

# cells: utilization, scan flops, SLVT share
set cell_area 0
set macro_area 0
set cells 0
set slvt 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "scan flop [$inst getName] has $pin open"
      }
    }
  } elseif {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d (%.0f um2), macros %.0f um2, utilization %.1f%%" $cells $cell_area $macro_area $utilization]
puts [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $slvt_share]
puts "scan flops $scan_flops, plain flops [llength $plain_flops]"
if {$utilization < 45 || $utilization > 56} {
  fail [format "utilization %.1f%% is outside 45%% to 56%%" $utilization]
}
if {$slvt_share > 32} {
  fail [format "SLVT share %.1f%% is over 32%%" $slvt_share]
}
if {[llength $plain_flops]} {
  fail "flops outside the scan chains: [lrange $plain_flops 0 9]"
}

# pins: west events, east requests and credits, everything else north with clk_core at the middle
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD $name] || [string match VSS $name]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x == [$die xMin] || [$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side south
  }
  switch -glob $name {
    ev_* { set expected west }
    pf_* - cr_return* { set expected east }
    default { set expected north }
  }
  if {$side ne $expected} {
    fail "pin $name is on the $side edge, not the $expected"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M4 M5}} {
        fail "pin $name is on $layer"
      }
    }
  }
  if {$name eq "clk_core" && abs([um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]) > 2} {
    fail "clk_core is [um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]] um from the middle of the north edge"
  }
}

# supply pins on M9 only
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "M9"} {
        fail "$net pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# macros: one band, bank 0 west of bank 1, each pin edge facing a channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, not 10"
}
set band_bottom [um [$core yMax]]
set band_top [um [$core yMin]]
set bank_edges {0 {} 1 {}}
foreach inst $macros {
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [um [$box yMin]])}]
  set band_top [expr {max($band_top, [um [$box yMax]])}]
  regexp {u_bank([01])} [$inst getName] -> bank
  dict lappend bank_edges $bank [um [$box xMin]] [um [$box xMax]]
  switch [$inst getOrient] {
    MY { set pin_x [um [$box xMax]]; set step 1 }
    R0 { set pin_x [um [$box xMin]]; set step -1 }
    default { fail "[$inst getName] is placed [$inst getOrient], not MY or R0"; continue }
  }
  set gap ""
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$step > 0 ? [um [$other_box xMin]] - $pin_x : $pin_x - [um [$other_box xMax]]}]
    if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
      set gap $distance
    }
  }
  if {$gap ne "" && $gap < 5} {
    fail "[$inst getName] faces its pins [format %.2f $gap] um from another macro"
  }
  if {$gap eq "" || $gap > 20} {
    fail "[$inst getName] has no channel in front of its pins"
  }
}
if {[tcl::mathfunc::max {*}[dict get $bank_edges 0]] > [tcl::mathfunc::min {*}[dict get $bank_edges 1]]} {
  fail "bank 0 is not west of bank 1"
}
if {$band_top - $band_bottom > 84.01} {
  fail "macros span [expr {$band_top - $band_bottom}] um, more than one band"
}

# spare islands against the pool's plan: every island of the grid and the hop island, each with its
# kit, within its reach of its place, and on the base every spare input tied and every output open
source [file join [file dirname [info script]] spare_pool.tcl]
set islands [dict create]
set pool 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(hop|r\d+c\d+)_} [$inst getName] -> island]} {
    dict lappend islands $island $inst
    incr pool
  }
}
set core_box [$block getCoreArea]
set x_pitch [expr {[$core_box dx] / $spare_columns}]
set y_pitch [expr {[$core_box dy] / $spare_rows}]
set hop_x 0
set hop_y 0
foreach inst [$block getInsts] {
  if {[string match {u_table.u_walker.g_hop*index*} [$inst getName]]} {
    set box [$inst getBBox]
    set hop_x [expr {$hop_x + ([$box xMin] + [$box xMax]) / 36.0}]
    set hop_y [expr {$hop_y + ([$box yMin] + [$box yMax]) / 36.0}]
  }
}
set expected [list hop [list $hop_x $hop_y 15]]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend expected "r${row}c$column" [list [expr {[$core_box xMin] + ($column + 0.5) * $x_pitch}] \
      [expr {[$core_box yMin] + ($row + 0.5) * $y_pitch}] [expr {0.6 * min($x_pitch, $y_pitch) / $dbu + 3}]]
  }
}
set spare_base [expr {![info exists ::env(CGP_SPARES_USED)]}]
set used 0
foreach {island place} $expected {
  lassign $place x y reach
  if {![dict exists $islands $island]} {
    fail "spare island $island is missing"
    continue
  }
  set counts [dict create]
  set ties 0
  set x_sum 0
  set y_sum 0
  set members [dict get $islands $island]
  foreach inst $members {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    if {$master eq $spare_tie} {
      incr ties
      continue
    }
    dict incr counts $master
    set free 1
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
        if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && ![string match SDF* $master] && $net ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      incr used
      if {$spare_base} {
        fail "spare [$inst getName] is not tied off"
      }
    }
    if {[string match SDF* $master]} {
      set leaf [[$inst findITerm CLK] getNet]
      while {$leaf ne "NULL" && ![llength [$leaf getBTerms]]} {
        set driver ""
        foreach iterm [$leaf getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set leaf [[$driver findITerm A] getNet]
      }
      if {$leaf eq "NULL" || [[lindex [$leaf getBTerms] 0] getName] ne "clk_core"} {
        fail "spare flip-flop [$inst getName] is not on the clk_core tree"
      }
    }
  }
  set kit [expr {$island eq "hop" ? "hop" : "regular"}]
  dict for {master count} [dict get $spare_kits $kit] {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
      fail "spare island $island holds [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}] $master, not $count"
    }
  }
  if {[dict size $counts] != [dict size [dict get $spare_kits $kit]]} {
    fail "spare island $island holds types outside its kit"
  }
  set spares [expr {[llength $members] - $ties}]
  if {$ties < $spares / $spare_tie_loads} {
    fail "spare island $island has $ties tie cells for $spares spares"
  }
  set x_offset [um [expr {abs($x_sum / [llength $members] - $x)}]]
  set y_offset [um [expr {abs($y_sum / [llength $members] - $y)}]]
  if {$x_offset > $reach || $y_offset > $reach} {
    fail [format "spare island %s lies %.1f um and %.1f um from its place, more than %.1f" $island $x_offset $y_offset $reach]
  }
}
if {[dict size $islands] != [llength $expected] / 2} {
  fail "[dict size $islands] spare islands, not [expr {[llength $expected] / 2}]"
}
puts [format "spares: %d cells in %d islands, %.2f%% of %d cells, %d in use" $pool [dict size $islands] \
  [expr {100.0 * $pool / $cells}] $cells $used]
if {$pool > 0.022 * $cells} {
  fail "the spare pool is over 2.2% of the cells"
}

# keep-outs at the channel mouths
set soft 0
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } elseif {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
  }
}
puts "keep-outs: $soft soft, $partial partial"
if {$soft < 12} {
  fail "$soft soft keep-outs, fewer than two for each of six channels"
}

# scan chains
set chains [split [string trim [read [open $::env(CGP_SCAN_REPORT)]]] \n]
if {[llength $chains] != 16} {
  fail "[llength $chains] scan chains, not 16"
}
set lengths {}
foreach line $chains {
  lassign $line - chain clock - length - first - last
  if {$clock ne [expr {$chain == 15 ? "clk_ring" : "clk_core"}]} {
    fail "chain $chain is on $clock"
  }
  if {[string match *stage1* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  if {$chain != 15} {
    lappend lengths $length
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths] + 1} {
  fail "core chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check passed"
