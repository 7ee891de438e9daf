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
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
lappend lines [format "placed_cells %d" $cells]
lappend lines [format "cell_area_um2 %.0f" $cell_area]
lappend lines [format "utilization_pct %.1f" [expr {100 * ($cell_area + $other_area) / $core_area}]]
lappend lines [format "slvt_cells %d" $slvt]
lappend lines [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]

set out [open $::env(CGP_LAYOUT_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
