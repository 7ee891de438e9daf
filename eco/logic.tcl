if {![info exists ::eco_instance_list]} {
  error "eco: set eco_instance_list to the file that takes the new and changed instance names"
}

set block [ord::get_db_block]
set db [ord::get_db]
set eco_on_spares [expr {[$block findInst spare_hop_0] ne "NULL"}]
set eco_new_instances {}
set eco_changed_instances {}
set eco_touched_nets {}

# lookups
proc fail {message} {
  error "eco: $message"
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc instance {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc is_sequential {inst} {
  regexp {^(DFF|SDF|ICG|fakeram)} [master_of $inst]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The latest arrival at SS of a net of the routed base, in ps, from the base's own timing
proc arrival {net} {
  if {![info exists ::eco_arrivals]} {
    if {![info exists ::env(CGP_ECO_ARRIVALS)]} {
      fail "set CGP_ECO_ARRIVALS to the file of the base's arrivals"
    }
    set ::eco_arrivals [dict create]
    set file [open $::env(CGP_ECO_ARRIVALS)]
    while {[gets $file line] >= 0} {
      lassign $line name rise fall
      dict set ::eco_arrivals $name [list $rise $fall]
    }
    close $file
  }
  set name [$net getName]
  if {![dict exists $::eco_arrivals $name]} {
    fail "the base's timing gives no arrival for $name"
  }
  lassign [dict get $::eco_arrivals $name] rise fall
  foreach value [list $rise $fall] {
    if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $value]} {
      fail "the base's timing gives $name no arrival but $rise and $fall"
    }
  }
  expr {max($rise, $fall)}
}

# Back through buffers and inverters to the first other driver: the net there, the number of
# inversions on the way and the port if a port drives it.
proc source_of {net} {
  set inversions 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      set ports [$net getBTerms]
      return [list $net $inversions [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]]
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return [list $net $inversions ""]
    }
    if {[regexp {^(CK)?INV} [master_of $inst]]} {
      incr inversions
    }
    set net [pin_net $inst A]
  }
}

# loads beyond buffers and inverters
proc sinks {net} {
  set result {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend result {*}[sinks [pin_net $inst Y]]
    } else {
      lappend result $iterm
    }
  }
  return $result
}

# registers in the combinational fan-in of a net
proc cone_registers {net} {
  set registers {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set iterm [driver $net]
    if {$iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sequential $inst]} {
      lappend registers [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
  return [lsort -unique $registers]
}

# A clock or scan enable net of a register must come from its port through buffers alone,
# clock gates and clock inverters not counted.
proc is_leaf_of {net port} {
  lassign [source_of $net] root inversions source
  expr {$source eq $port && $inversions % 2 == 0}
}

proc check_tree {net port} {
  if {![is_leaf_of $net $port]} {
    fail "[$net getName] is not a buffered leaf of $port"
  }
}

# The net of odd parity in the buffer tree of a net, nearest the root and then of fewest loads,
# or none. Repeaters that lead to a scan input are passed over.
proc inverted_copy {net} {
  set level [list [list $net 0]]
  while {[llength $level]} {
    set next {}
    set found {}
    foreach entry $level {
      lassign $entry net inversions
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
          continue
        }
        set output [pin_net $inst Y]
        if {"SI" in [lmap sink [sinks $output] {[$sink getMTerm] getName}]} {
          continue
        }
        set parity [expr {($inversions + [regexp {^(CK)?INV} [master_of $inst]]) % 2}]
        if {$parity} {
          lappend found [list [llength [loads $output]] [$output getName]]
        }
        lappend next [list $output $parity]
      }
    }
    if {[llength $found]} {
      return [named_net [lindex [lsort -integer -index 0 $found] 0 1]]
    }
    set level $next
  }
  return ""
}

# The copy of a net of the given parity in its buffer tree, the net itself counting as even, that
# arrives latest at SS, or none. Repeaters that lead to a scan input are passed over.
proc latest_copy {net parity} {
  set best [expr {$parity ? "" : $net}]
  set level [list [list $net 0]]
  while {[llength $level]} {
    set next {}
    foreach entry $level {
      lassign $entry net inversions
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
          continue
        }
        set output [pin_net $inst Y]
        if {"SI" in [lmap sink [sinks $output] {[$sink getMTerm] getName}]} {
          continue
        }
        set odd [expr {($inversions + [regexp {^(CK)?INV} [master_of $inst]]) % 2}]
        if {$odd == $parity && ($best eq "" || [arrival $output] > [arrival $best])} {
          set best $output
        }
        lappend next [list $output $odd]
      }
    }
    set level $next
  }
  return $best
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# scan links of the base whose two flip-flops share a clk_core leaf, and the sinks of the base's
# fullest clk_core leaf
set clock_leaves [dict create]
set scan_links {}
foreach inst [$block getInsts] {
  if {![string match SDF* [master_of $inst]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    continue
  }
  if {![dict exists $clock_leaves [$leaf getName]]} {
    dict set clock_leaves [$leaf getName] [is_leaf_of $leaf clk_core]
  }
  set link_net [[$inst findITerm SI] getNet]
  if {![dict get $clock_leaves [$leaf getName]] || $link_net eq "NULL"} {
    continue
  }
  set link_driver [driver [lindex [source_of $link_net] 0]]
  if {$link_driver eq "" || [[$link_driver getMTerm] getName] ne "QN"
      || [pin_net [$link_driver getInst] CLK] ne $leaf} {
    continue
  }
  lappend scan_links [list [$inst findITerm SI] [$link_driver getInst] $leaf]
}
set leaf_limit 0
dict for {name core} $clock_leaves {
  if {$core} {
    set leaf_limit [expr {max($leaf_limit, [llength [loads [named_net $name]]])}]
  }
}

# The base link nearest a point, on one of the given leaves or on any clk_core leaf, that is
# still whole and whose leaf has room: its successor's SI pin.
proc nearest_link {leaves x y} {
  set best ""
  foreach link $::scan_links {
    lassign $link successor_pin predecessor leaf
    if {[llength $leaves] && [$leaf getName] ni $leaves} {
      continue
    }
    set link_driver [driver [lindex [source_of [$successor_pin getNet]] 0]]
    if {$link_driver eq "" || [$link_driver getInst] ne $predecessor
        || [llength [loads $leaf]] >= $::leaf_limit} {
      continue
    }
    set cost [expr {[distance $predecessor $x $y] + [distance [$successor_pin getInst] $x $y]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $successor_pin]
    }
  }
  if {$best eq ""} {
    fail "no scan link with room on [expr {[llength $leaves] ? $leaves : {the clk_core leaves}}]"
  }
  return [lindex $best 1]
}

# edits
# A net takes a suffix, because a Verilog netlist can't hold a net and an instance of one name.
proc new_net {name} {
  set name ${name}_net
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_touched_nets $name
  return $net
}

proc new_cell {master name connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no cell $master in the libraries"
  }
  if {[$::block findInst $name] ne "NULL"} {
    fail "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $connections {
    connect $inst $pin $net
  }
  lappend ::eco_new_instances $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_touched_nets [$net getName]
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  lappend ::eco_touched_nets [[$iterm getNet] getName]
  connect $inst [[$iterm getMTerm] getName] $net
  if {[lsearch -exact $::eco_new_instances $inst] < 0} {
    lappend ::eco_changed_instances $inst
  }
}

# A new flop joins its chain ahead of the given scan input. On spares the chains stay as they are.
proc insert_scan {flop after} {
  if {$::eco_on_spares} {
    return
  }
  connect $flop SI [$after getNet]
  reconnect $after [pin_net $flop QN]
  lassign [source_of [pin_net $flop SI]] link
  lappend ::eco_scan_places [list [$flop getName] [[pin_net $flop CLK] getName] \
    [[[driver $link] getInst] getName] [[$after getInst] getName]]
}

# walker
set same_master XOR2x2_ASAP7_75t_R
set and_master AND5x1_ASAP7_75t_R
set continue_master AND2x2_ASAP7_75t_R
set stop_master AOI22x1_ASAP7_75t_R
set flop_master SDFHx1_ASAP7_75t_L
set request_master OR2x2_ASAP7_75t_R
set eco_scan_places {}
set eco_far_pins {}
set eco_wire_drivers {}

# the complement of result_index, which its flip-flops drive further down
for {set bit 0} {$bit < 9} {incr bit} {
  set result_index_n($bit) [new_net "eco_table_result_index_n$bit"]
}

foreach thread {0 1} {
  set request [instance "u_table.u_walker.hop_request\[$thread\]\$_DFFE_PP_"]
  set gate [instance "u_table.u_walker.g_hop\[$thread\].u_gate.u_icg"]
  if {![string match ICG* [master_of $gate]]} {
    fail "[$gate getName] is a [master_of $gate], not a clock gate"
  }
  set hop_load [pin_net $gate ENA]

  # walk_start is the input of the enable's driver whose fan-in holds no walker register
  set enable_driver [driver $hop_load]
  if {$enable_driver eq ""} {
    fail "the enable of [$gate getName] has no driver"
  }
  set starts {}
  foreach input [[$enable_driver getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$input getNet]] root inversions
    set registers [cone_registers $root]
    if {$inversions % 2 == 0 && [lsearch -glob $registers {u_table.u_walker.*}] < 0
        && [lsearch -exact $registers {u_table.result_thread$_DFF_P_}] >= 0} {
      lappend starts $root
    }
  }
  set starts [lsort -unique $starts]
  if {[llength $starts] != 1} {
    fail "thread $thread: [llength $starts] walk-start candidates at the enable of [$gate getName]"
  }
  set walk_start [lindex $starts 0]
  if {![string match AND* [master_of [[driver $walk_start] getInst]]]} {
    fail "thread $thread: walk start [$walk_start getName] is not driven by an AND gate"
  }
  # Both polarities are read where the walk-start tree arrives last at SS. Its first stages select
  # the next line of every index bit, and the compares' loads there cost the index D nets some
  # 60 ps at SS, which the stop flags could not afford at 1 GHz.
  set walk_start_n [latest_copy $walk_start 1]
  if {$walk_start_n eq ""} {
    fail "thread $thread: no inverted copy of walk start [$walk_start getName]"
  }
  set walk_start [latest_copy $walk_start 0]
  puts "eco: thread $thread walk start read on [$walk_start getName], inverted on [$walk_start_n getName]"

  # the hop index register, on the gated clock
  set same_nets {}
  set first_nets {}
  for {set bit 0} {$bit < 9} {incr bit} {
    set flop [instance "u_table.u_walker.g_hop\[$thread\].index\[$bit\]\$_DFF_P_"]
    lassign [source_of [pin_net $flop CLK]] root
    set clock_driver [driver $root]
    if {$clock_driver eq "" || [[$clock_driver getInst] getName] ne [$gate getName]} {
      fail "[$flop getName] is not clocked by [$gate getName]"
    }
    set hop_index($thread,$bit) $flop
    set same [new_net "eco_walker_same${thread}_$bit"]
    new_cell $same_master "eco_walker_same${thread}_$bit" \
      [list A [pin_net $flop D] B [pin_net $flop QN] Y $same]
    lappend same_nets $same
    set first [new_net "eco_walker_first_same${thread}_$bit"]
    new_cell $same_master "eco_walker_first_same${thread}_$bit" \
      [list A [pin_net $flop D] B $result_index_n($bit) Y $first]
    lappend first_nets $first
  }

  # A continuing walk whose next index is the current one. The compares arrive last, so the
  # walk terms are taken together first and each compare passes two gates to the flop.
  set walk_continue [new_net "eco_walker_continue$thread"]
  new_cell $continue_master "eco_walker_continue$thread" [list A $hop_load B $walk_start_n Y $walk_continue]
  set low [new_net "eco_walker_low$thread"]
  new_cell $and_master "eco_walker_low$thread" \
    [list A [lindex $same_nets 0] B [lindex $same_nets 1] C [lindex $same_nets 2] \
       D [lindex $same_nets 3] E [lindex $same_nets 4] Y $low]
  set high [new_net "eco_walker_high$thread"]
  new_cell $and_master "eco_walker_high$thread" \
    [list A [lindex $same_nets 5] B [lindex $same_nets 6] C [lindex $same_nets 7] \
       D [lindex $same_nets 8] E $walk_continue Y $high]

  # a starting walk whose first index is the lookup's
  set first_low [new_net "eco_walker_first_low$thread"]
  new_cell $and_master "eco_walker_first_low$thread" \
    [list A [lindex $first_nets 0] B [lindex $first_nets 1] C [lindex $first_nets 2] \
       D [lindex $first_nets 3] E [lindex $first_nets 4] Y $first_low]
  set first_high [new_net "eco_walker_first_high$thread"]
  new_cell $and_master "eco_walker_first_high$thread" \
    [list A [lindex $first_nets 5] B [lindex $first_nets 6] C [lindex $first_nets 7] \
       D [lindex $first_nets 8] E $walk_start Y $first_high]

  set stop_n [new_net "eco_walker_stop_n$thread"]
  new_cell $stop_master "eco_walker_stop_n$thread" \
    [list A1 $low A2 $high B1 $first_low B2 $first_high Y $stop_n]

  # request flop: its clock leaf, scan enable and scan neighbours
  set leaf [pin_net $request CLK]
  check_tree $leaf clk_core
  set scan_enable [pin_net $request SE]
  check_tree $scan_enable scan_en
  set request_q_n [pin_net $request QN]
  set moved {}
  set scan_loads {}
  foreach iterm [loads $request_q_n] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_loads $iterm
      continue
    }
    # a repeater on the scan path must feed scan inputs alone
    if {[is_repeater $inst]} {
      set pins {}
      foreach sink [sinks [pin_net $inst Y]] {
        lappend pins [[$sink getMTerm] getName]
      }
      if {[lsort -unique $pins] eq "SI"} {
        lappend scan_loads $iterm
        continue
      }
      if {"SI" in $pins} {
        fail "[$inst getName] feeds both a scan input and logic from [$request getName]"
      }
    }
    lappend moved $iterm
  }
  if {[llength $scan_loads] != 1 || [llength $moved] == 0} {
    fail "[$request getName]: [llength $scan_loads] scan and [llength $moved] logic loads on [$request_q_n getName]"
  }

  # the stop flag, named as synthesis names the register
  set stop [new_net "eco_walker_stop$thread"]
  set stop_name [escaped "u_table.u_walker.stop_n\[$thread\]\$_DFF_P_"]
  set flag [new_cell $flop_master $stop_name \
    [list CLK $leaf D $stop_n SE $scan_enable QN $stop]]

  # masked request to every logic load of the request flop
  set request_n [new_net "eco_walker_request_n$thread"]
  new_cell $request_master "eco_walker_request$thread" [list A $request_q_n B $stop Y $request_n]
  foreach iterm $moved {
    reconnect $iterm $request_n
  }

  # Into the chain between two neighbours on the leaf: ahead of the request flop when its
  # predecessor shares the leaf, else behind it, else beside the nearest such pair.
  set successor_pin [lindex $scan_loads 0]
  if {[[$successor_pin getMTerm] getName] ne "SI"} {
    set successor_pin [lindex [sinks [pin_net [$successor_pin getInst] Y]] 0]
  }
  set predecessor [source_of [pin_net $request SI]]
  set predecessor_driver [driver [lindex $predecessor 0]]
  if {$predecessor_driver ne "" && [[$predecessor_driver getMTerm] getName] eq "QN"
      && [pin_net [$predecessor_driver getInst] CLK] eq $leaf} {
    set after [$request findITerm SI]
  } elseif {[pin_net [$successor_pin getInst] CLK] eq $leaf} {
    set after $successor_pin
  } else {
    lassign [$request getLocation] request_x request_y
    set after [nearest_link [list [$leaf getName]] $request_x $request_y]
  }
  insert_scan $flag $after
}

# lookup index, two cycles on
# Both registers run on clk_core leaves: read_index on the lookup register's own leaf, and
# result_index on a leaf near the walker's index flops of its bit, which its complement meets.
set inverter_master INVx1_ASAP7_75t_R
set wire_master INVx2_ASAP7_75t_R
for {set bit 0} {$bit < 9} {incr bit} {
  set lookup [instance "u_intake.lookup_index\[$bit\]\$_DFF_P_"]
  set lookup_leaf [pin_net $lookup CLK]
  check_tree $lookup_leaf clk_core
  set lookup_index [inverted_copy [pin_net $lookup QN]]
  if {$lookup_index eq ""} {
    set lookup_index [new_net "eco_table_lookup_index$bit"]
    new_cell $inverter_master "eco_table_lookup_index$bit" [list A [pin_net $lookup QN] Y $lookup_index]
  }

  lassign [$lookup getLocation] x y
  set after [nearest_link [list [$lookup_leaf getName]] $x $y]
  set scan_enable [pin_net [$after getInst] SE]
  check_tree $scan_enable scan_en
  set read_index_n [new_net "eco_table_read_index_n$bit"]
  set read [new_cell $flop_master [escaped "u_table.read_index\[$bit\]\$_DFF_P_"] \
    [list CLK $lookup_leaf D $lookup_index SE $scan_enable QN $read_index_n]]
  insert_scan $read $after

  set read_index [new_net "eco_table_read_index$bit"]
  set wire [new_cell $wire_master "eco_table_read_index$bit" [list A $read_index_n Y $read_index]]

  set x 0
  set y 0
  foreach thread {0 1} {
    lassign [$hop_index($thread,$bit) getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / 2}]
    set y [expr {$y + $flop_y / 2}]
  }
  set after [nearest_link {} $x $y]
  set scan_enable [pin_net [$after getInst] SE]
  check_tree $scan_enable scan_en
  set result [new_cell $flop_master [escaped "u_table.result_index\[$bit\]\$_DFF_P_"] \
    [list CLK [pin_net [$after getInst] CLK] D $read_index SE $scan_enable QN $result_index_n($bit)]]
  insert_scan $result $after
  # placed among its own scan neighbours and compares, not towards the far end of its D wire
  lappend eco_far_pins "[$result getName]/D"
  lappend eco_wire_drivers [list $wire $result]
}

# training offer
# The bits of event_target and of the top frame's entry that a net compares, or nothing when it
# reads any other register than the top pointers and event_thread.
proc compare_bits {net} {
  set target_bits {}
  set entry_bits {}
  foreach register [cone_registers $net] {
    if {[regexp {^u_intake\.event_target\[(\d+)\]\$} $register -> bit]} {
      lappend target_bits $bit
    } elseif {[regexp {^u_intake\.g_thread\[\d\]\.g_frame\[\d+\]\.stored\[(\d+)\]\$} $register -> bit]
              && $bit >= 25} {
      # the frame's entry address starts at bit 25 of the stored frame
      lappend entry_bits [expr {$bit - 25}]
    } elseif {![regexp {^u_intake\.(top\[\d+\]|top_select\[\d+\]|event_thread)\$} $register]} {
      return ""
    }
  }
  list [lsort -integer -unique $target_bits] [lsort -integer -unique $entry_bits]
}

# a cell output's function from the library, as a Tcl expression over the array values
proc cell_function {master pin} {
  if {![info exists ::cell_functions($master/$pin)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell eq ""} {
      fail "no library cell $master"
    }
    set port [$cell find_liberty_port $pin]
    set function [expr {$port eq "NULL" ? "" : [$port function]}]
    if {$function eq ""} {
      fail "$master/$pin has no function in the library"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$values(&)} function
    set ::cell_functions($master/$pin) [string map {* && + ||} $function]
  }
  return $::cell_functions($master/$pin)
}

# value of a net for the given register values (Q, 0 for a register not given)
proc net_value {net registers} {
  if {[dict exists $::net_values [$net getId]]} {
    return [dict get $::net_values [$net getId]]
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    fail "[$net getName] has no driver"
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[is_sequential $inst]} {
    set name [string map {\\ {}} [$inst getName]]
    set value [expr {[dict exists $registers $name] && [dict get $registers $name]}]
    set value [expr {$pin eq "QN" ? !$value : $value}]
  } else {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set values([[$input getMTerm] getName]) [net_value [$input getNet] $registers]
      }
    }
    set value [expr [cell_function [master_of $inst] $pin]]
  }
  dict set ::net_values [$net getId] $value
  return $value
}

proc evaluate {net registers} {
  set ::net_values [dict create]
  net_value $net $registers
}

# The sense of a compare of the given bits: 1 if the net is high when the target and every frame's
# entry agree on them, 0 if low, and nothing if a single bit flipped on either side does not invert
# it. Every frame is given the same entry bits, so the frame that the top pointers select does
# not matter.
proc compare_sense {net bits} {
  set registers [cone_registers $net]
  # the one-hot top pointers of both threads select their first frame
  set selects [lmap register $registers {
    expr {[regexp {^u_intake\.top_select\[(\d+)\]\$} $register -> index] ? $index : [continue]}
  }]
  set depth [expr {[llength $selects] ? ([tcl::mathfunc::max {*}$selects] + 1) / 2 : 0}]
  set sense ""
  foreach pattern {0 1} {
    set values [dict create]
    foreach register $registers {
      if {[regexp {^u_intake\.top_select\[(\d+)\]\$} $register -> index]} {
        dict set values $register [expr {$index % $depth == 0}]
      } elseif {[regexp {^u_intake\.event_target\[(\d+)\]\$} $register -> bit]} {
        dict set values $register [expr {($bit + $pattern) % 2}]
      } elseif {[regexp {\.stored\[(\d+)\]\$} $register -> bit] && $bit >= 25} {
        dict set values $register [expr {($bit - 25 + $pattern) % 2}]
      }
    }
    set agree [evaluate $net $values]
    if {$sense ne "" && $agree != $sense} {
      return ""
    }
    set sense $agree
    foreach bit $bits {
      foreach side [list "event_target\\\[$bit\\\]" "stored\\\[[expr {$bit + 25}]\\\]"] {
        set flipped $values
        dict for {register value} $values {
          if {[regexp "\\.$side\\\$" $register]} {
            dict set flipped $register [expr {!$value}]
          }
        }
        if {[evaluate $net $flipped] == $agree} {
          return ""
        }
      }
    }
  }
  return $sense
}

# Two nets are one function when buffers and inverters lead them back to one net with the same
# parity, or to two gates of one function whose inputs are, pin by pin, one function in turn.
proc same_function {first second} {
  lassign [source_of $first] first_root first_inversions
  lassign [source_of $second] second_root second_inversions
  if {$first_inversions % 2 != $second_inversions % 2} {
    return 0
  }
  if {$first_root eq $second_root} {
    return 1
  }
  set first_driver [driver $first_root]
  set second_driver [driver $second_root]
  if {$first_driver eq "" || $second_driver eq ""} {
    return 0
  }
  set first_gate [$first_driver getInst]
  set second_gate [$second_driver getInst]
  if {[is_sequential $first_gate] || [is_sequential $second_gate]
      || [cell_function [master_of $first_gate] [[$first_driver getMTerm] getName]]
         ne [cell_function [master_of $second_gate] [[$second_driver getMTerm] getName]]} {
    return 0
  }
  foreach iterm [$first_gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set other [$second_gate findITerm [[$iterm getMTerm] getName]]
    if {$other eq "NULL" || [$iterm getNet] eq "NULL" || [$other getNet] eq "NULL"
        || ![same_function [$iterm getNet] [$other getNet]]} {
      return 0
    }
  }
  return 1
}

# The groups of the intake's recursion compare (event_target == current.entry) that together cover
# bits 36:6. Synthesis groups the bits anew in every run, so they are found from the target
# flip-flops of those bits: every net within ten gates, not driven by a buffer or inverter, that
# compares the same bits of both sides, all within 36:6, and inverts for a single bit flipped on
# either side. The groups are those whose bits no other such net covers.
set expected {}
set level {}
for {set bit 6} {$bit <= 36} {incr bit} {
  lappend expected $bit
  lappend level [pin_net [instance "u_intake.event_target\[$bit\]\$_DFF_P_"] QN]
}
set seen [dict create]
set compares {}
for {set depth 0} {$depth < 10 && [llength $level]} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        continue
      }
      set output [pin_net $inst Y]
      if {[dict exists $seen [$output getId]]} {
        continue
      }
      dict set seen [$output getId] 1
      set bits [compare_bits $output]
      if {$bits eq ""} {
        continue
      }
      lassign $bits target_bits entry_bits
      set outside 0
      foreach bit [concat $target_bits $entry_bits] {
        if {$bit < 6 || $bit > 36} {
          set outside 1
        }
      }
      if {$outside} {
        continue
      }
      lappend next $output
      if {[is_repeater $inst] || ![llength $target_bits] || $target_bits ne $entry_bits} {
        continue
      }
      set sense [compare_sense $output $target_bits]
      if {$sense ne ""} {
        lappend compares [list $target_bits $output $sense]
      }
    }
  }
  set level $next
}

set groups [dict create]
foreach compare $compares {
  lassign $compare bits net sense
  set within 0
  foreach other $compares {
    set other_bits [lindex $other 0]
    if {[llength $other_bits] <= [llength $bits]} {
      continue
    }
    set within 1
    foreach bit $bits {
      if {$bit ni $other_bits} {
        set within 0
      }
    }
    if {$within} {
      break
    }
  }
  if {!$within} {
    dict lappend groups $bits [list $net $sense]
  }
}

# Repair and rebuffering may copy a group's gate. Copies of one function are one group, which is
# read on the copy that arrives first at SS. Nets of other functions over the same bits stop the edit.
set covered {}
set group_terms {}
foreach bits [lsort -integer -index 0 [dict keys $groups]] {
  set nets [dict get $groups $bits]
  lassign [lindex $nets 0] first first_sense
  foreach entry [lrange $nets 1 end] {
    lassign $entry other other_sense
    if {$other_sense != $first_sense || ![same_function $first $other]} {
      fail "bits $bits are compared by [llength $nets] nets of more than one function\
        ([lmap entry $nets {[lindex $entry 0] getName}])"
    }
  }
  set nets [lsort -real -index 2 [lmap entry $nets {list {*}$entry [arrival [lindex $entry 0]]}]]
  lassign [lindex $nets 0] net sense group_arrival
  set note [format "at %.1f ps" $group_arrival]
  if {[llength $nets] > 1} {
    append note ", first of [llength $nets] copies ([lmap entry $nets {[lindex $entry 0] getName}])"
  }
  puts "eco: group [$net getName] compares bits $bits[expr {$sense ? "" : ", inverted"}], $note"
  lappend covered {*}$bits
  # the base keeps its line compare from repair (flow/eco_nets.tcl), and the edit joins it
  $net setDoNotTouch 0
  lappend group_terms [list $net $group_arrival $sense]
}
if {[lsort -integer $covered] ne $expected} {
  fail "the groups cover bits [lsort -integer $covered], not 36:6"
}
# A single group is read in its own sense by the mask below. Several are combined in AND gates,
# and a group that is low on equal bits takes an inverter ahead of them.
if {[llength $group_terms] > 1} {
  set group_terms [lmap term $group_terms {
    lassign $term net group_arrival sense
    if {!$sense} {
      set name "eco_training_equal[lindex [compare_bits $net] 0 0]"
      set equal [new_net $name]
      new_cell INVx1_ASAP7_75t_R $name [list A $net Y $equal]
      set net $equal
    }
    list $net $group_arrival 1
  }]
}

# The offer's own term: the one net in the fan-out of the target's region bits, not driven by a
# buffer or inverter, whose fan-in reads the event type and no training register, and every load
# of which leads into the training queue. The base keeps train_valid as a net, but synthesis may
# drive it through an inverter, so the term is found by its function and not by its name.
proc feeds_training {iterm} {
  set inst [$iterm getInst]
  if {[is_sequential $inst]} {
    return [string match {u_table.u_training.*} [string map {\\ {}} [$inst getName]]]
  }
  expr {[lsearch -glob [cone_registers [pin_net $inst Y]] {u_table.u_training.*}] >= 0}
}

set level {}
for {set bit 37} {$bit <= 47} {incr bit} {
  lappend level [pin_net [instance "u_intake.event_target\[$bit\]\$_DFF_P_"] QN]
}
set seen [dict create]
set offers {}
for {set depth 0} {$depth < 12 && [llength $level]} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        continue
      }
      set output [pin_net $inst Y]
      if {[dict exists $seen [$output getId]]} {
        continue
      }
      dict set seen [$output getId] 1
      set registers [cone_registers $output]
      if {[lsearch -glob $registers {u_table.u_training.*}] >= 0} {
        continue
      }
      lappend next $output
      if {[is_repeater $inst] || [lsearch -glob $registers {u_intake.event_type*}] < 0} {
        continue
      }
      set sinks [sinks $output]
      set all [llength $sinks]
      foreach sink $sinks {
        if {![feeds_training $sink]} {
          set all 0
          break
        }
      }
      if {$all} {
        lappend offers $output
      }
    }
  }
  set level $next
}
if {[llength $offers] != 1} {
  fail "[llength $offers] nets ([lmap net $offers {$net getName}]) are the offer's own term"
}
set offer [lindex $offers 0]
# A term whose one load is a buffer or inverter is followed through it, so that the mask below
# goes after the repeater, beside the loads, and needs no inverter of its own.
while {[llength [loads $offer]] == 1} {
  set inst [[lindex [loads $offer] 0] getInst]
  if {[is_sequential $inst] || ![is_repeater $inst]} {
    break
  }
  set offer [pin_net $inst Y]
}
if {[lsearch -regexp [cone_registers $offer] {^u_intake\.event_target\[([6-9]|[12]\d|3[0-6])\]}] >= 0} {
  fail "the offer [$offer getName] already reads bits 36:6 of the target"
}

# input values that fix every output of the gate
proc holding_values {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set inputs {}
  set outputs {}
  foreach other [$inst getITerms] {
    set name [[$other getMTerm] getName]
    if {[$other isOutputSignal]} {
      lappend outputs $name
    } elseif {[$other isInputSignal] && $name ne $pin} {
      lappend inputs $name
    }
  }
  set result {}
  foreach value {0 1} {
    set values($pin) $value
    set held 1
    foreach output $outputs {
      set function [cell_function [master_of $inst] $output]
      set results {}
      for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
        for {set index 0} {$index < [llength $inputs]} {incr index} {
          set values([lindex $inputs $index]) [expr {($code >> $index) & 1}]
        }
        lappend results [expr $function]
      }
      if {[llength [lsort -unique $results]] != 1} {
        set held 0
      }
    }
    if {$held} {
      lappend result $value
    }
  }
  return $result
}

# The term can be masked only where one value of it, its idle value, holds every gate it enters
# beyond the repeaters. An idle 0 is the AND-like case, an idle 1 comes with an active-low term.
set idle {0 1}
foreach sink [sinks $offer] {
  set inst [$sink getInst]
  if {[is_sequential $inst]} {
    fail "the offer [$offer getName] drives [pin_name $sink] of a register"
  }
  lassign [source_of [$sink getNet]] root inversions
  set holding [lmap value [holding_values $sink] {expr {$value ^ ($inversions % 2)}}]
  if {![llength $holding]} {
    fail "the offer [$offer getName] drives [pin_name $sink] of a [master_of $inst], which it never holds"
  }
  set common {}
  foreach value $idle {
    if {$value in $holding} {
      lappend common $value
    }
  }
  if {![llength $common]} {
    fail "the offer [$offer getName] holds [pin_name $sink] of a [master_of $inst] only at a value that frees its other loads"
  }
  set idle $common
}
if {[llength $idle] != 1} {
  fail "the offer [$offer getName] holds its loads at either value"
}
puts "eco: offer term [$offer getName], idle at $idle"
set offer_loads [loads $offer]

# AND gates of up to five groups, level by level, into one line compare. The groups are taken
# latest first at SS, so that the latest share the first gate of a level, which has the fewest
# inputs, and each gate takes its latest input on pin A, which the library gives the least delay.
# A tree that took the latest group into the last gate alone, with the others a level ahead, lost
# 13 to 44 ps against this one at 1 GHz, since its gates came from the islands on both sides of the
# groups.
set terms [lmap term [lsort -real -decreasing -index 1 $group_terms] {lindex $term 0}]
set stage 0
while {[llength $terms] > 1} {
  set count [expr {([llength $terms] + 4) / 5}]
  set next {}
  for {set gate 0} {$gate < $count} {incr gate} {
    set inputs [lrange $terms [expr {$gate * [llength $terms] / $count}] \
      [expr {($gate + 1) * [llength $terms] / $count - 1}]]
    if {[llength $inputs] == 1} {
      lappend next [lindex $inputs 0]
      continue
    }
    set name "eco_training_line${stage}_$gate"
    set line [new_net $name]
    switch [llength $inputs] {
      2 {
        new_cell AND2x2_ASAP7_75t_R $name [list A [lindex $inputs 0] B [lindex $inputs 1] Y $line]
      }
      3 - 4 {
        new_cell AND4x1_ASAP7_75t_R $name [list A [lindex $inputs 0] B [lindex $inputs 1] \
          C [lindex $inputs 2] D [lindex $inputs end] Y $line]
      }
      5 {
        new_cell AND5x1_ASAP7_75t_R $name [list A [lindex $inputs 0] B [lindex $inputs 1] \
          C [lindex $inputs 2] D [lindex $inputs 3] E [lindex $inputs 4] Y $line]
      }
    }
    lappend next $line
  }
  set terms $next
  incr stage
}
set line [lindex $terms 0]
set line_sense [expr {[llength $group_terms] == 1 ? [lindex $group_terms 0 2] : 1}]

# The term is forced to its idle value on a same line by one gate where the line's sense allows:
# offer AND line for a line that is high on different bits, offer OR line for an active-low term
# and a line high on equal bits. The other two cases take an inverter on the offer. The gate
# drives the term's loads, so that the last gate of the line and the term's own driver drive the
# wires to it.
set new_offer [new_net eco_training_offer]
if {!$idle && !$line_sense} {
  new_cell AND2x2_ASAP7_75t_R eco_training_offer [list A $offer B $line Y $new_offer]
} elseif {$idle && $line_sense} {
  new_cell OR2x2_ASAP7_75t_R eco_training_offer [list A $line B $offer Y $new_offer]
} else {
  set offer_n [new_net eco_training_offer_n]
  new_cell INVx1_ASAP7_75t_R eco_training_offer_n [list A $offer Y $offer_n]
  if {$idle} {
    new_cell NAND2x1_ASAP7_75t_R eco_training_offer [list A $line B $offer_n Y $new_offer]
  } else {
    new_cell NOR2x1_ASAP7_75t_R eco_training_offer [list A $line B $offer_n Y $new_offer]
  }
}
foreach iterm $offer_loads {
  reconnect $iterm $new_offer
}

# identification value
# Only bit 1 changes (1 to 3). Bit 0's gate has the identification term and bit 1's has none,
# so bit 1 takes the same term through an OR gate ahead of its flop.
proc id_gate {bit} {
  set flop [instance "u_ring_node.ring_out_data\[$bit\]\$_DFF_P_"]
  set root [lindex [source_of [pin_net $flop D]] 0]
  set iterm [driver $root]
  if {$iterm eq "" || [is_sequential [$iterm getInst]]} {
    fail "ring_out_data\[$bit\] has no logic at its D pin"
  }
  return [list $flop [$iterm getInst]]
}

proc id_pins {gate bit} {
  set data {}
  set held {}
  set rest {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    lassign [source_of $net] root inversions port
    if {[string map {\\ {}} $port] eq "ring_in_data\[$bit\]" && $inversions == 0} {
      lappend data $iterm
    } elseif {[cone_registers $net] eq [list "u_ring_node.held_data\[$bit\]\$_DFF_P_"]} {
      lappend held $iterm
    } else {
      lappend rest $iterm
    }
  }
  # synthesis may tie two inputs of one term to the held bit, so the held net counts, not its pins
  set held_nets [lsort -unique [lmap iterm $held {[$iterm getNet] getName}]]
  if {![llength $data] || [llength $held_nets] != 1} {
    fail "[$gate getName] has [llength $data] pins of ring_in_data\[$bit\] and [llength $held_nets] nets of held_data\[$bit\]"
  }
  return [list $data $held $rest]
}

lassign [id_gate 0] flop0 gate0
lassign [id_gate 1] flop1 gate1
lassign [id_pins $gate0 0] data0 held0 rest0
lassign [id_pins $gate1 1] data1 held1 rest1
set shared {}
foreach iterm $rest1 {
  lappend shared [[$iterm getNet] getName]
}
set extra {}
foreach iterm $rest0 {
  if {[lsearch -exact $shared [[$iterm getNet] getName]] < 0} {
    lappend extra $iterm
  }
}
if {[llength $extra] != 1} {
  fail "[$gate0 getName] has [llength $extra] terms beyond those of [$gate1 getName]"
}
foreach iterm $rest0 {
  if {[lsearch -exact $extra $iterm] < 0 && [lsearch -exact $shared [[$iterm getNet] getName]] < 0} {
    fail "[pin_name $iterm] is not shared with [$gate1 getName]"
  }
}
foreach iterm $rest1 {
  if {[lsearch -exact $shared [[$iterm getNet] getName]] >= 0} {
    set found 0
    foreach other $rest0 {
      if {[$other getNet] eq [$iterm getNet]} {
        set found 1
      }
    }
    if {!$found} {
      fail "[pin_name $iterm] is not shared with [$gate0 getName]"
    }
  }
}

set term [lindex $extra 0]
if {![string match AO* [master_of $gate0]] || ![regexp {^[A-Z]$} [[$term getMTerm] getName]]} {
  fail "[pin_name $term] is not a term of its own in [$gate0 getName]"
}
set identification [new_net eco_ring_identification1]
new_cell OR2x2_ASAP7_75t_R eco_ring_identification1 \
  [list A [pin_net $flop1 D] B [$term getNet] Y $identification]
reconnect [$flop1 findITerm D] $identification

# placement at the centre of the pins each new cell joins, new cells in the order made
foreach inst $eco_new_instances {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE} || [pin_name $iterm] in $eco_far_pins} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set ends [list [driver $net]]
    } else {
      set ends [loads $net]
    }
    foreach end $ends {
      if {$end eq "" || $end eq $iterm} {
        continue
      }
      set other [$end getInst]
      if {[$other getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$end getAvgXY] valid x y
      if {!$valid} {
        lassign [$other getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    fail "[$inst getName] joins no placed pin"
  }
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# On spares, the inverter that drives the wire to the walker goes beside the result_index flop at
# the wire's far end, so that it comes from the hop island.
if {$eco_on_spares} {
  foreach pair $eco_wire_drivers {
    lassign $pair wire result
    $wire setLocation {*}[$result getLocation]
  }
  source [file join [file dirname [info script]] spare_map.tcl]
}

# the list for the placement and routing that follow
set eco_new_instances [lmap inst $eco_new_instances {$inst getName}]
set eco_changed_instances [lsort -unique [lmap inst $eco_changed_instances {$inst getName}]]
set eco_touched_nets [lsort -unique $eco_touched_nets]
set list_file [open $eco_instance_list w]
puts $list_file [join [concat $eco_new_instances $eco_changed_instances] \n]
close $list_file
puts "eco: [llength $eco_new_instances] cells added, [llength $eco_changed_instances] cells reconnected,\
  [llength $eco_touched_nets] nets touched"
foreach place $eco_scan_places {
  lassign $place flop leaf predecessor successor
  puts "eco: $flop on $leaf, between $predecessor and $successor in its scan chain"
}
