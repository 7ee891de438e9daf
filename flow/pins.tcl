# Pins are placed before the first global placement, so that the intake settles west and the
# filter and output east. Each goes on the nearest free track of its edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc interleave {first second} {
  concat {*}[lmap a $first b $second { list $a $b }]
}

# spread a list of ports evenly over the middle 80% of a west or east edge
proc place_side {names x die_height} {
  set step [expr {0.8 * $die_height / [llength $names]}]
  set y [expr {0.1 * $die_height + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# west: events from the branch unit, the bits of target and return side by side
place_side [concat ev_valid [bits ev_type 0 1] ev_thread [bits ev_tag 0 5] \
  [interleave [bits ev_target 0 47] [bits ev_return 0 47]]] 0 $die_height

# east: requests to and credits from the L1I prefetch queue
place_side [concat [bits pf_valid 0 1] [bits cr_return 0 1] \
  [interleave [bits pf_addr0 0 47] [bits pf_addr1 0 47]]] $die_width $die_height

# north: clk_core at the middle, with the core reset and the test pins beside it
set middle [expr {$die_width / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $middle $die_height] -force_to_die_boundary
set offset 2
foreach name {rst_core_n scan_en test_mode} {
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle - $offset}] $die_height] -force_to_die_boundary
  incr offset 2
}

# north: the ring, its clock and reset in a group east of the middle
set x [expr {0.62 * $die_width}]
foreach name [concat clk_ring rst_ring_n ring_in_valid [interleave [bits ring_in_data 0 47] [bits ring_out_data 0 47]] ring_out_valid scan_in\[15\] scan_out\[15\]] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + 0.384}]
}

# north: scan_in and scan_out of core chain i above the column that the chain takes
set core [$block getCoreArea]
set column [expr {[$core dx] / double($dbu) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
  set x [expr {[$core xMin] / double($dbu) + ($chain + 0.5) * $column}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.5}] $die_height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.5}] $die_height] -force_to_die_boundary
}
