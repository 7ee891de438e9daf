# Chains are stitched again once the clock tree stands. Each chain keeps its flops, its scan_in
# net and its scan_out gate, but runs through them leaf by leaf: consecutive flops hang on one
# leaf of the tree wherever a leaf has more than one flop of the chain, so that a shift path
# rarely crosses from one clock-gate branch to another.
set block [ord::get_db_block]

proc restitch_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Repair puts buffers and inverter pairs on long scan nets, and its rebuffering of a wide fan-out
# may use the kit's clock inverters.
proc restitch_is_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# the flop whose scan input a net reaches, through buffers and inverter pairs that the flow inserted
proc restitch_scan_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list $inst $net]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [restitch_is_buffer $inst]} {
      set found [restitch_scan_load [[$inst findITerm Y] getNet]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# a buffer or inverter whose output reaches nothing is taken out, and those ahead of it with it
proc restitch_remove_unloaded {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![restitch_is_buffer $inst]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      restitch_remove_unloaded $input
    }
  }
}

# Order along the chain's path: south through the west half of its column, then north
# through the east half, as the first stitch ran.
proc restitch_path_position {x y x_mid y_low y_high} {
  if {$x < $x_mid} {
    return [expr {$y_high - $y}]
  }
  expr {($y_high - $y_low) + ($y - $y_low)}
}

set chain_count 16
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set crossings_before 0
set crossings_after 0
set removed_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # the chain as stitched: from scan_in through each flop's QN to the scan_out gate
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set net $head_net
  set first_net ""
  while {1} {
    set found [restitch_scan_load $net]
    if {![llength $found]} {
      break
    }
    lassign $found inst si_net
    if {$first_net eq ""} {
      set first_net $si_net
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL" || ![llength $members]} {
    error "scan restitch: chain $chain not found"
  }
  set last_net [[$gate findITerm B] getNet]
  set driver_net $last_net
  while {1} {
    set driver ""
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![restitch_is_buffer $driver]} {
      break
    }
    set driver_net [[$driver findITerm A] getNet]
  }
  if {$driver ne [lindex $members end]} {
    error "scan restitch: chain $chain does not end at scan_out_gate_$chain"
  }

  # leaf of each flop, and the chain's extent
  set leaves [dict create]
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [restitch_location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_mid [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set previous ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
    lassign [restitch_location $inst] x y
    dict lappend leaves $leaf [list $inst [restitch_path_position $x $y $x_mid $y_low $y_high]]
  }

  # leaves in the order of their mean position along the path, flops in path order within each
  set groups {}
  dict for {leaf flops} $leaves {
    set sum 0
    foreach flop $flops {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend groups [list $leaf [expr {$sum / double([llength $flops])}] [lsort -real -index 1 $flops]]
  }
  set order {}
  foreach group [lsort -real -index 1 $groups] {
    foreach flop [lindex $group 2] {
      lappend order [lindex $flop 0]
    }
  }

  # No chain may end on a synchronizer's first stage, whose output must feed only the second.
  set last [lindex $order end]
  if {[string match *stage1* [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }

  # take the old scan wiring apart, then connect the new order
  foreach inst $members {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL" && $old ne $first_net} {
      set before [llength [$block getInsts]]
      restitch_remove_unloaded $old
      incr removed_buffers [expr {$before - [llength [$block getInsts]]}]
    }
  }
  [$gate findITerm B] disconnect
  restitch_remove_unloaded $last_net
  set source $first_net
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $source
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_after
    }
    set previous $leaf
  }
  [$gate findITerm B] connect $source
  lassign [restitch_location [lindex $order end]] x y
  $gate setLocation $x $y
  set clock [expr {$chain == 15 ? "clk_ring" : "clk_core"}]
  puts $report "chain $chain $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report
puts "scan restitch: $chain_count chains, neighbours on different clock leaves $crossings_before before and $crossings_after after, $removed_buffers buffers removed"
