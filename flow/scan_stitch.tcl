# Chains are stitched by location after the first global placement. clk_ring's flops form
# chain 15 and clk_core's the other fifteen, so no chain crosses clocks and none needs a lockup latch.
# The pins are fixed with the floorplan, so the flow leaves out its first global placement,
# which the chains follow: it runs here, around the regular spare islands.
set spare_stage regular
source $::env(CGP_FLOW_DIR)/spares.tcl

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set ring_chain 15

# the clock port that reaches a pin, through clock gates, buffers and inverters
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set flops [dict create clk_core {} clk_ring {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock [list $inst {*}[location $inst]]
}

# Core chains are columns of equal length, west to east. Each runs south through the west
# half of its column and back north through the east half, so both ends lie near the north edge.
proc column_order {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $members $half end]]
  lmap member [concat $west $east] { lindex $member 0 }
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops clk_core]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [column_order [lrange $core_flops $first $last]]
}
lappend chains [column_order [dict get $flops clk_ring]]

# No chain may end on a synchronizer's first stage, whose output must feed only the second.
set ordered {}
foreach chain $chains {
  set last [lindex $chain end]
  if {[string match *stage1* [$last getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 $last]
  }
  lappend ordered $chain
}
set chains $ordered

# The RTL ties scan_out low. The tie and its buffers go once nothing reads them.
proc remove_unloaded {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
  }
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"} }]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach driver $drivers {
    remove_unloaded $driver
  }
}

# stitch: scan_in, QN to SI along the chain, then scan_out = test_mode AND the last QN
set test_mode [[$block findBTerm test_mode] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $source
    }
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_unloaded $driver
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $source
  [$gate findITerm Y] connect $port_net
  lassign [location [lindex $members end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set clock [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}]
  puts $report "chain $chain $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report

# scan_en tree: a leaf buffer for each group of up to 40 flops in a 25 um tile, a branch buffer for each column of tiles
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set tile [expr {25 * $dbu}]
set tiles {}
foreach chain $chains {
  foreach inst $chain {
    lassign [location $inst] x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $inst $x $y]
  }
}
set branches {}
set leaf_count 0
foreach key [lsort [dict keys $tiles]] {
  set members [lsort -integer -index 1 [dict get $tiles $key]]
  for {set start 0} {$start < [llength $members]} {incr start 40} {
    set group [lrange $members $start [expr {$start + 39}]]
    set net [odb::dbNet_create $block "scan_en_leaf_$leaf_count"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_leaf_buffer_$leaf_count"]
    [$buffer findITerm Y] connect $net
    set x_sum 0
    set y_sum 0
    foreach member $group {
      lassign $member inst x y
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $net
      incr x_sum $x
      incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    dict lappend branches [lindex $key 0] $buffer
    incr leaf_count
  }
}
foreach column [dict keys $branches] {
  set net [odb::dbNet_create $block "scan_en_branch_$column"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_en_branch_buffer_$column"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach leaf [dict get $branches $column] {
    [$leaf findITerm A] connect $net
    lassign [location $leaf] x y
    incr x_sum $x
    incr y_sum $y
  }
  set leaves [llength [dict get $branches $column]]
  $buffer setLocation [expr {$x_sum / $leaves}] [expr {$y_sum / $leaves}]
  $buffer setPlacementStatus PLACED
}
global_connect
puts "scan stitch: [llength $chains] chains, $leaf_count scan_en leaf buffers in [dict size $branches] branches"
