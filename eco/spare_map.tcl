# The edit's new cells taken onto the base's spares, in the order made. Each new cell goes to the
# nearest island, measured to the island's outline from the place that the edit gave it, that still
# has a free spare of its type or of a stand-in type, and there to a spare of its own type before a
# stand-in, then to the nearest. A spare's inputs leave their tie nets for the new cell's nets, and
# its output takes the new cell's loads. A spare flip-flop keeps its clock leaf, scan enable and
# chain, and its QN net takes the logic loads as well. Nothing is added, moved or removed: the new
# cells are deleted once mapped.

# a spare is free while every input but clock, scan enable and scan input is on a tie net
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Types that stand in for others: a larger inverter, and a wider AND whose extra input joins the
# net of the last one.
set spare_substitutes [dict create INVx1_ASAP7_75t_R {INVx2_ASAP7_75t_R {}} AND4x1_ASAP7_75t_R {AND5x1_ASAP7_75t_R {E D}}]

# free spares, and the outline of each island
set spares {}
set spare_island [dict create]
set island_box [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(tie)?\d+$} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $island_box $island]} {
    lassign [dict get $island_box $island] x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set island_box $island $outline
  if {![string match TIE* [master_of $inst]] && [spare_is_free $inst]} {
    lappend spares $inst
    dict set spare_island $inst $island
  }
}

set eco_spare_map {}
foreach cell $eco_new_instances {
  set name [$cell getName]
  set master [master_of $cell]
  set wanted [list $master]
  if {[dict exists $spare_substitutes $master]} {
    lappend wanted [lindex [dict get $spare_substitutes $master] 0]
  }
  lassign [$cell getLocation] x y

  # Rank by island, then own type before stand-in, then distance. By distance alone a cell made
  # late lost its island to a spare 0.2 um nearer in the next one, and a critical AND4 took the
  # slower AND5 stand-in while the island's AND4 went to a line with margin.
  set candidates {}
  foreach spare $spares {
    set spare_master [master_of $spare]
    if {$spare_master ni $wanted} {
      continue
    }
    lassign [dict get $island_box [dict get $spare_island $spare]] x0 y0 x1 y1
    set island_cost [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
    lappend candidates [list $island_cost [expr {$spare_master ne $master}] [distance $spare $x $y] $spare]
  }
  if {![llength $candidates]} {
    fail "no free spare $master for $name"
  }
  foreach index {2 1 0} {
    set candidates [lsort -integer -index $index $candidates]
  }
  set spare [lindex $candidates 0 3]
  set spares [lsearch -all -inline -not -exact $spares $spare]
  if {[string match SDF* [master_of $spare]]} {
    check_tree [pin_net $spare CLK] clk_core
  }
  $spare setDoNotTouch 0

  foreach iterm [$cell getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] && $pin in {CLK SE SI}} {
      continue
    }
    set target [$spare findITerm $pin]
    if {$target eq "NULL"} {
      fail "spare [$spare getName] has no pin $pin for $name"
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      set tie [$target getNet]
      $tie setDoNotTouch 0
      $target disconnect
      $tie setDoNotTouch 1
      lappend ::eco_touched_nets [$tie getName]
      $target connect $net
    } elseif {[$target getNet] eq "NULL"} {
      $target connect $net
    } else {
      # a flip-flop's QN drives its chain already: the new net's loads join the chain net
      set chain [$target getNet]
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set load_pin [[$load getMTerm] getName]
        $load disconnect
        [$load_inst findITerm $load_pin] connect $chain
      }
      set ::eco_touched_nets [lsearch -all -inline -not -exact $::eco_touched_nets [$net getName]]
      lappend ::eco_touched_nets [$chain getName]
      odb::dbNet_destroy $net
    }
  }
  if {[master_of $spare] ne $master} {
    foreach {extra source} [lindex [dict get $spare_substitutes $master] 1] {
      set target [$spare findITerm $extra]
      set tie [$target getNet]
      $tie setDoNotTouch 0
      $target disconnect
      $tie setDoNotTouch 1
      lappend ::eco_touched_nets [$tie getName]
      $target connect [pin_net $spare $source]
    }
  }
  lappend eco_spare_map [list $name $master [$spare getName] [master_of $spare]]
  lappend eco_changed_instances $spare
  odb::dbInst_destroy $cell
}

# new nets left without a pin are the edit's clock and scan connections, which the spares keep
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
set eco_new_instances {}
puts "eco: [llength $eco_spare_map] new cells taken onto spares"
