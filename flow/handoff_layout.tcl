set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CGP_HANDOFF)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CGP_FINAL_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# abstract
write_abstract_lef -bloat_occupied_layers $out/cgp.lef

# netlists without taps, fill and decap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        set signals 1
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/cgp.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/cgp_pg.v

# pin order
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "handoff: port [$bterm getName] has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } else {
    error "handoff: port [$bterm getName] is not on the block's edge"
  }
  lappend rows [list [$bterm getName] $edge [[$box getTechLayer] getName] [expr {$position / $dbu}]]
}
set file [open $out/cgp_pins.txt w]
puts $file "port edge layer position_um"
foreach row [lsort -index 1 [lsort -real -index 3 $rows]] {
  puts $file [format "%s %s %s %.3f" {*}$row]
}
close $file
