# every supply pin on its net, and each net one grid that reaches the block's pins
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 20} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "power grid: $open_pins supply pins unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
