# Hold repair of the ECO's paths on the edited database, with the base's free spare buffers or
# pairs of spare inverters, in metal alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_edit.odb 5_eco_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hold_fail {message} {
  error "hold repair: $message"
}

set target $::env(CGP_HOLD_TARGET_PS)
set distance_limit $::env(CGP_HOLD_DISTANCE_UM)
set max_rounds $::env(CGP_HOLD_ROUNDS)
set func_sdc $::env(CGP_HOLD_FUNC_SDC)
set shift_sdc $::env(CGP_HOLD_SHIFT_SDC)
set work $::env(CGP_HOLD_WORK)
file mkdir $work
puts "hold repair: target $target ps, spares within $distance_limit um"

# the edit's summary, whose spares and nets define the ECO's paths
set file [open $::env(CGP_HOLD_EDIT_SUMMARY)]
set edit_summary [read $file]
close $file
set taken [lmap {- name} [regexp -all -inline -line {^spare (\S+) } $edit_summary] {set name}]
set listed_nets [dict create]
foreach {- name} [regexp -all -inline -line {^net (\S+)$} $edit_summary] {
  dict set listed_nets $name 1
}
if {![llength $taken]} {
  hold_fail "the edit's summary lists no spare"
}

# cells and their places, which the repair must leave as they are
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# the edit's summary with the repair's spares and nets, which the timing report reads
set hold_spares {}
set hold_lines {}
proc hold_summary_text {} {
  set text [regsub -line {^spares_used \d+$} $::edit_summary \
    "spares_used [expr {[llength $::taken] + [llength $::hold_spares]}]"]
  return [join [concat [list [string trimright $text \n]] $::hold_lines] \n]\n
}

# The layout as it stands, timed by the ECO timing report's own script, one session for each mode
# and corner, side by side. Each gives the worst slack of every path group of the report, and each
# endpoint whose worst ECO path is under its limit.
proc hold_time {round sessions} {
  set def $::work/round$round.def
  write_def $def
  set summary $::work/round${round}_summary.txt
  set file [open $summary w]
  puts -nonewline $file [hold_summary_text]
  close $file
  set pipes {}
  foreach {mode corner sdc limit} $sessions {
    set prefix $::work/round${round}_${mode}_$corner
    array set ::env [list CGP_CORNER $corner CGP_MODE $mode CGP_SDC $sdc CGP_FINAL_DEF $def CGP_EXTRACT 1 \
      CGP_ECO_SPEF $prefix.spef CGP_ECO_TIMING $prefix.txt CGP_ECO_SUMMARY $summary \
      CGP_ECO_PATHS ${prefix}_paths.txt CGP_ECO_PATH_LIMIT $limit]
    lappend pipes ${mode}_$corner $prefix [open "|$::env(CGP_HOLD_TIMER) $::env(CGP_HOLD_TIMING_SCRIPT) >& $prefix.log" w]
  }
  set results [dict create]
  foreach {session prefix pipe} $pipes {
    if {[catch {close $pipe} message]} {
      hold_fail "the timing session $prefix failed: $message"
    }
    file delete $prefix.spef
    set file [open $prefix.txt]
    set groups [split [string trim [read $file]] \n]
    close $file
    if {![regexp {worst (\S+)$} [lindex $groups end] -> worst]} {
      hold_fail "no worst slack in $prefix.txt"
    }
    set paths {}
    set file [open ${prefix}_paths.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} {
        continue
      }
      if {![regexp {^path (\S+) (\S+) (\S+)$} $line -> slack startpoint endpoint]} {
        hold_fail "cannot read \"$line\" in ${prefix}_paths.txt"
      }
      lappend paths [list $slack $startpoint $endpoint]
    }
    close $file
    dict set results $session [dict create worst $worst count [expr {[llength $groups] - 1}] paths $paths]
  }
  file delete $def
  return $results
}

set hold_sessions [list func FF $func_sdc $target shift FF $shift_sdc $target]
set setup_sessions [list func SS $func_sdc 0 shift SS $shift_sdc 0]

# the endpoints under the target in either mode, each with its worst path, worst first
proc hold_short {results} {
  set short [dict create]
  foreach session {func_FF shift_FF} {
    foreach path [dict get $results $session paths] {
      set endpoint [lindex $path 2]
      if {![dict exists $short $endpoint] || [lindex $path 0] < [lindex [dict get $short $endpoint] 0]} {
        dict set short $endpoint $path
      }
    }
  }
  lsort -real -index 0 [dict values $short]
}

# a spare is free while every input is on a tie net of the pool and every output is open
proc hold_spare_free {inst} {
  if {[$inst getName] in $::taken} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc hold_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# free spares of a type within the distance of a point, nearest first
proc hold_spares_near {type x y reserved} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![string match ${type}_* [[$inst getMaster] getName]]} {
      continue
    }
    if {$name in $reserved || ![hold_spare_free $inst]} {
      continue
    }
    lassign [hold_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $::distance_limit} {
      lappend found [list $distance $inst]
    }
  }
  lsort -real -index 0 $found
}

# the cell pin of a timing report's pin name, with the cell name as given or with its brackets escaped
proc hold_pin {name} {
  set split [string last / $name]
  if {$split < 0} {
    return NULL
  }
  set cell [string range $name 0 [expr {$split - 1}]]
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $cell]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  $inst findITerm [string range $name [expr {$split + 1}] end]
}

# A pin onto another net, past the dont-touch marks of the cell and of the tie nets. Both nets go on
# the round's list.
proc hold_connect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    lappend ::round_nets [$old getName]
  }
  $iterm connect $net
  lappend ::round_nets [$net getName]
  $inst setDoNotTouch $kept
}

# a spare between a net and a new net: its input leaves the tie for the net, its output drives the
# new net
proc hold_wire {spare net} {
  $spare setDoNotTouch 0
  set output [odb::dbNet_create $::block "eco_hold_[$spare getName]_net"]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      hold_connect $iterm $net
    } elseif {[$iterm isOutputSignal]} {
      hold_connect $iterm $output
    }
  }
  return $output
}

# before repair
set round 0
set before [hold_time $round $hold_sessions]
set results $before
set short [hold_short $results]
foreach session {func_FF shift_FF} {
  puts [format "hold repair: %s, %d paths timed, worst hold %s ps" $session \
    [dict get $results $session count] [dict get $results $session worst]]
}
puts "hold repair: [llength $short] endpoints under $target ps"

set repairs {}
if {![llength $short]} {
  # nothing to repair: the edited database goes on as it is
  file copy -force $::env(RESULTS_DIR)/5_eco_edit.odb $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  while {[llength $short]} {
    incr round
    if {$round > $max_rounds} {
      lassign [lindex $short 0] slack startpoint endpoint
      hold_fail "after $max_rounds rounds the path from $startpoint to $endpoint has $slack ps of hold slack, under the target $target ps"
    }

    # a spare at each short endpoint, worst path first
    begin_trial
    global_route -start_incremental
    set round_nets {}
    set round_repairs {}
    set reserved {}
    foreach path $short {
      lassign $path slack startpoint endpoint
      set pin [hold_pin $endpoint]
      if {$pin eq "NULL"} {
        hold_fail "the path from $startpoint to $endpoint ($slack ps) ends at no cell pin that a spare can take"
      }
      set driver [$pin getNet]
      lassign [hold_center [$pin getInst]] x y
      set buffers [hold_spares_near BUFx2 $x $y $reserved]
      set inverters [hold_spares_near INVx2 $x $y $reserved]
      if {[llength $buffers]} {
        set chosen [list [lindex $buffers 0 1]]
      } elseif {[llength $inverters] >= 2} {
        # the nearer inverter drives the endpoint
        set chosen [list [lindex $inverters 1 1] [lindex $inverters 0 1]]
      } else {
        hold_fail [format "no free buffer or inverter pair within %s um of %s, for the path from %s to %s with %s ps of hold slack, under the target %s ps" \
          $distance_limit $endpoint $startpoint $endpoint $slack $target]
      }
      set net $driver
      foreach spare $chosen {
        lappend reserved [$spare getName]
        set net [hold_wire $spare $net]
      }
      hold_connect $pin $net
      lappend round_repairs [list $slack $startpoint $endpoint $chosen [$driver getName] [$net getName]]
    }

    # only the nets that the round touched lose their wires and are routed again
    set round_nets [lsort -unique $round_nets]
    foreach name $round_nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_hold_route_drc.rpt -verbose 1
    global_connect
    if {[file size $::env(REPORTS_DIR)/eco_hold_route_drc.rpt] > 0} {
      hold_fail "the router left violations in round $round ($::env(REPORTS_DIR)/eco_hold_route_drc.rpt)"
    }

    # the round's spares and nets join the ECO's paths, which are timed again
    foreach repair $round_repairs {
      foreach spare [lindex $repair 3] {
        lappend hold_spares [$spare getName]
        set box [$spare getBBox]
        lappend hold_lines [format "spare %s %s hold_repair %.3f %.3f" [$spare getName] [[$spare getMaster] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      }
    }
    foreach name $round_nets {
      if {![dict exists $listed_nets $name]} {
        dict set listed_nets $name 1
        lappend hold_lines "net $name"
      }
    }
    set results [hold_time $round [concat $hold_sessions $setup_sessions]]

    # A round that leaves an ECO path short of setup at SS is taken back, and the stage stops.
    set setup_short {}
    foreach session {func_SS shift_SS} {
      foreach path [dict get $results $session paths] {
        lassign $path slack startpoint endpoint
        lappend setup_short "from $startpoint to $endpoint with $slack ps ($session)"
      }
    }
    if {[llength $setup_short]} {
      end_trial -undo
      hold_fail "round $round's repairs would leave setup short on the ECO's paths, refused: [join $setup_short {; }]"
    }
    end_trial -keep
    foreach repair $round_repairs {
      lassign $repair slack startpoint endpoint chosen driver output
      lassign [hold_center [lindex $chosen end]] x y
      lassign [hold_center [[hold_pin $endpoint] getInst]] end_x end_y
      set line [format "repair round %d hold %s start %s end %s spares %s at %.3f %.3f distance %.1f net %s to %s" \
        $round $slack $startpoint $endpoint [join [lmap spare $chosen {$spare getName}] ,] $x $y \
        [expr {abs($x - $end_x) + abs($y - $end_y)}] $driver $output]
      lappend repairs $line
      puts "hold repair: $line"
    }
    set short [hold_short $results]
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      hold_fail "the repair added $name"
    }
    if {[dict get $places $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
      hold_fail "the repair moved or resized $name"
    }
  }
  if {[llength [$block getInsts]] != [dict size $places]} {
    hold_fail "the repair removed cells"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

set out [open $::env(REPORTS_DIR)/eco_hold_summary.txt w]
puts $out "target_ps $target"
puts $out "distance_um $distance_limit"
puts $out "func_constraints [file tail $func_sdc]"
foreach mode {func shift} {
  puts $out "paths_timed $mode [dict get $before ${mode}_FF count]"
}
foreach mode {func shift} {
  puts $out "hold_before $mode [dict get $before ${mode}_FF worst]"
}
puts $out "endpoints_short_before [llength [hold_short $before]]"
puts $out "spares_taken [llength $hold_spares]"
if {[llength $repairs]} {
  puts $out "rounds $round"
  foreach mode {func shift} {
    puts $out "hold_after $mode [dict get $results ${mode}_FF worst]"
  }
  foreach mode {func shift} {
    puts $out "setup_after $mode [dict get $results ${mode}_SS worst]"
  }
}
foreach line $repairs {
  puts $out $line
}
close $out
set out [open $::env(REPORTS_DIR)/eco_summary.txt w]
puts -nonewline $out [hold_summary_text]
close $out
