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

# keep-outs at the channel mouths and the room left for the ECO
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
if {$partial < 1} {
  fail "no room kept for the ECO cells"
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
