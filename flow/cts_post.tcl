set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock arrival at a pin at the slow corner, midway between early and late, in ps
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no clk_core arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# SRAM clock group: a driver between each pair of facing SRAM clock gates, one for each bank, a
# root between the banks, and a chain of delay buffers from clk_core ahead of the root that sets
# how early the SRAMs are clocked. The group's aim is the arrival at the SRAMs' own clock pins,
# through the gates.
set driver_master [$db findMaster BUFx12_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set clock_net [[$block findBTerm clk_core] getNet]
set macros {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      error "clock tree: [$inst getName]/clk is not driven by a clock gate"
    }
    set pin [[$gate getInst] findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      error "clock tree: [[$gate getInst] getName]/CLK is already on a net"
    }
    regexp {u_bank(\d)} [$inst getName] -> bank
    dict lappend banks $bank $pin
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 10} {
  error "clock tree: [llength $macros] SRAMs, not 10"
}
set sram_pins [lmap name $macros { get_pins $name/clk }]
set macro_cells [lmap name $macros { get_cells $name }]

proc pin_location {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre {locations} {
  set xs [lmap location $locations { lindex $location 0 }]
  set ys [lmap location $locations { lindex $location 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# a buffer at the centre of its loads, driving them on a net of its own; the net takes a suffix,
# because a Verilog netlist can't hold a net and an instance of one name
proc add_driver {block master name loads} {
  set location [centre [lmap load $loads { pin_location $load }]]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[lmap value $location { expr {int($value)} }]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  lappend ::sram_group_cells $inst
  lappend ::sram_group_nets $net
  return $inst
}

set ::sram_group_cells {}
set ::sram_group_nets {}
set max_gap [expr {15 * $dbu}]
set bank_inputs {}
dict for {bank pins} $banks {
  set pins [lsort -command {apply {{a b} { expr {[lindex [pin_location $a] 0] - [lindex [pin_location $b] 0]} }}} $pins]
  set clusters {}
  set cluster {}
  foreach pin $pins {
    if {[llength $cluster] && [lindex [pin_location $pin] 0] - [lindex [pin_location [lindex $cluster end]] 0] > $max_gap} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $pin
  }
  lappend clusters $cluster
  set leaf_inputs {}
  set index 0
  foreach cluster $clusters {
    set leaf [add_driver $block $driver_master sram_clock_bank${bank}_leaf$index $cluster]
    lappend leaf_inputs [$leaf findITerm A]
    incr index
  }
  set bank_driver [add_driver $block $driver_master sram_clock_bank$bank $leaf_inputs]
  lappend bank_inputs [$bank_driver findITerm A]
}
set root [add_driver $block $driver_master sram_clock_root $bank_inputs]
set chain_location [pin_location [$root findITerm A]]
set head [add_driver $block $delay_master sram_clock_delay0 [list [$root findITerm A]]]
[$head findITerm A] connect $clock_net

set ::clock_tree_built 1
source $::env(CGP_SDC)
set_propagated_clock [all_clocks]

# delay chain, one buffer at a time until the group is within half a buffer of its aim
set offset $::env(CGP_SRAM_CLOCK_OFFSET_PS)
set register_mean [mean_clock_arrival clk_core slow]
set aim [expr {$register_mean - $offset}]
proc group_arrival {pins} {
  estimate_parasitics -placement
  expr {[tcl::mathop::+ {*}[lmap pin $pins { slow_arrival $pin }]] / [llength $pins]}
}
set arrival [group_arrival $sram_pins]
set chain 1
while {$arrival < $aim && $chain < 40} {
  set head_input [$head findITerm A]
  $head_input disconnect
  set buffer [add_driver $block $delay_master sram_clock_delay$chain [list $head_input]]
  [$buffer findITerm A] connect $clock_net
  set last_arrival $arrival
  set arrival [group_arrival $sram_pins]
  if {$arrival - $aim > $aim - $last_arrival} {
    # one buffer too many: take it back out
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    $head_input disconnect
    $head_input connect $clock_net
    odb::dbNet_destroy [lindex $::sram_group_nets end]
    odb::dbInst_destroy $buffer
    set ::sram_group_cells [lrange $::sram_group_cells 0 end-1]
    set ::sram_group_nets [lrange $::sram_group_nets 0 end-1]
    set arrival [group_arrival $sram_pins]
    break
  }
  set head $buffer
  incr chain
}
set sram_arrivals [lmap pin $sram_pins { slow_arrival $pin }]
puts [format "clock tree: registers' mean arrival %.1f ps, SRAM aim %.1f ps (offset %s ps)" $register_mean $aim $offset]
puts [format "clock tree: SRAM group on %d delay buffers, arrival %.1f to %.1f ps" [llength [lsearch -all -glob [lmap inst $::sram_group_cells { $inst getName }] sram_clock_delay*]] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
foreach inst $::sram_group_cells {
  set_dont_touch [$inst getName]
}
foreach net $::sram_group_nets {
  set_dont_touch [$net getName]
}

# timing before repair, for the choice of the SRAM offset
set report $::env(REPORTS_DIR)/4_1_cts_first_tree.rpt
report_checks -path_delay max -corner slow -from $macro_cells -group_path_count 5 -format end > $report
report_checks -path_delay max -corner slow -to [get_pins -of_objects $macro_cells -filter "direction == input"] -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -to [get_pins -of_objects $macro_cells -filter "direction == input"] -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_clock_skew >> $report
report_clock_latency >> $report

# Chains follow the tree's leaves, and the hold endpoints before repair are counted.
if {$::env(CGP_SCAN_RESTITCH)} {
  source $::env(CGP_FLOW_DIR)/scan_restitch.tcl
  estimate_parasitics -placement
}
source $::env(CGP_FLOW_DIR)/hold_report.tcl
hold_endpoint_report $::env(REPORTS_DIR)/4_1_cts_hold_before_repair.txt

# Port budgets follow the tree, so the constraints above were read with it built.
repair_timing_helper
detailed_placement
check_placement -verbose
