set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Channel widths in um. A data channel faces 2 x 267 pins; after the first level of the way
# select about 280 nets leave it upright, which at half of the 64 tracks per um of M3, M5 and M7
# take 8.7 um, plus the 1.08 um halos. A tag channel faces 139 pins and passes about 80 nets.
set data_channel 10.8
set tag_channel 6.48

# A macro after a channel or gap starts on a 0.432 um grid in x (sites and M5 straps), and the
# second of a back-to-back pair abuts the first. The 2.16 um grid in y puts the M4 pins on their
# tracks and the macro on a row boundary.
proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc find_macro {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] instances match $pattern"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master_name} {
    error "macro placement: [$inst getName] is a [[$inst getMaster] getName], not a $master_name"
  }
  return $inst
}

set macros {}
foreach bank {0 1} {
  foreach way {data0 data1 data2 data3} {
    dict set macros $bank $way [find_macro $block fakeram_256x128 "u_table?u_bank${bank}?u_${way}?u_ram"]
  }
  dict set macros $bank tag [find_macro $block fakeram_256x64 "u_table?u_bank${bank}?u_tag?u_ram"]
}

# band width: ten macros, four data channels and two tag channels
set macro_width 16.72
set band_width [expr {10 * $macro_width + 4 * $data_channel + 2 * $tag_channel}]
set spare_width [expr {$core_right - $core_left - $band_width}]
if {$spare_width < 40} {
  error "macro placement: a core [expr {$core_right - $core_left}] um wide leaves $spare_width um beside the macro band"
}

# The intake with its two position stacks gets half of the width left over, west of the band. With
# 30% there, its flops filled bank 0's channels and the rows under it, and global routing overflowed
# in them. The walker and training between the banks get 30%, the filter and output east 20%.
set west_gap [expr {0.5 * $spare_width}]
set center_gap [expr {0.3 * $spare_width}]
set band_bottom [snap [expr {($core_bottom + $core_top) / 2 - 42}] 2.16]
set band_top [expr {$band_bottom + 84}]
set tag_bottom [snap [expr {$band_bottom + 21}] 2.16]

# west to east; MY faces a macro's pins east and R0 west, so each channel has pins on both sides
set band [list \
  {0 data0 MY} [list channel $data_channel] {0 data1 R0} {0 data2 MY} [list channel $data_channel] {0 data3 R0} \
  [list channel $tag_channel] {0 tag R0} \
  [list gap $center_gap] \
  {1 tag MY} [list channel $tag_channel] \
  {1 data0 MY} [list channel $data_channel] {1 data1 R0} {1 data2 MY} [list channel $data_channel] {1 data3 R0}]

set channels {}
set band_left [snap [expr {$core_left + $west_gap}] 0.432]
set x $band_left
foreach item $band {
  lassign $item bank way orientation
  if {$bank eq "channel"} {
    lappend channels [list $x [expr {$x + $way}]]
    set x [snap [expr {$x + $way}] 0.432]
  } elseif {$bank eq "gap"} {
    set x [snap [expr {$x + $way}] 0.432]
  } else {
    set inst [dict get $macros $bank $way]
    set y [expr {$way eq "tag" ? $tag_bottom : $band_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {round(($x + $macro_width) * 1000) / 1000.0}]
  }
}

# keep-outs at the channel mouths, where the channel wires leave the band
foreach channel $channels {
  lassign $channel left right
  foreach y [list $band_bottom $band_top] {
    set mouth [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round(($y - 3) * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round(($y + 3) * $dbu)}]]
    $mouth setSoft
  }
}

# Cells in a channel compete with its SRAM pins' wires. With the intake's flops on half of their
# area, bank 0's channels overflowed in global routing, while bank 1's, at a quarter, did not.
foreach channel $channels {
  lassign $channel left right
  set crowd [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($band_top * $dbu)}]]
  $crowd setMaxDensity 45
}

# The intake's west and south parts meet at the band's south-west corner, and their wires turn
# there. With the cells sized for 1 GHz the placer filled that corner to 70-85%, and two gcell
# edges beside it overflowed in global routing.
# The area stops short of the end cells of the rows beside the SRAM.
set corner [odb::dbBlockage_create $block [expr {round(($band_left - 10.8) * $dbu)}] [expr {round(($band_bottom - 6.48) * $dbu)}] \
  [expr {round(($band_left - 2.16) * $dbu)}] [expr {round(($band_bottom + 25.92) * $dbu)}]]
$corner setMaxDensity 50

# The intake's stack frames fill the strip between bank 0's data SRAMs and the north edge, and
# the strip carries their east-west wires over the SRAMs' tops. Filled to 70-90%, it overflowed
# in global routing by one track on some twenty gcell edges above data SRAMs 1 to 3.
set strip [odb::dbBlockage_create $block [expr {round($band_left * $dbu)}] [expr {round($band_top * $dbu)}] \
  [expr {round(($band_left + 4 * $macro_width + 2 * $data_channel) * $dbu)}] [expr {round($core_top * $dbu)}]]
$strip setMaxDensity 60

# every macro inside the core, on the manufacturing grid, and clear of the others
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro placement: [$inst getName] is unplaced or outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro placement: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro placement: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
  puts [format "macro %-32s %-15s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
