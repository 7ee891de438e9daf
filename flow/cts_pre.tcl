# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# Each SRAM's clock pin is driven by its own clock gate. The gates leave clk_core before the tree
# is built, so that the register tree balances flops and the other clock gates alone, and the
# SRAM group built after it drives the gates. Each gate is moved beside its SRAM's clock pin,
# outside the halo, and the detailed placement after the tree legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(CGP_MACRO_HALO_UM) * $dbu)}]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_pin [$inst findITerm clk]
  set gate_output [[$sram_pin getNet] getFirstOutput]
  if {$gate_output eq "NULL" || ![string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
    error "clock tree: [$inst getName]/clk is not driven by a clock gate"
  }
  set gate [$gate_output getInst]
  set clock_pin [$gate findITerm CLK]
  puts "clock tree: [$gate getName]/CLK taken off [[$clock_pin getNet] getName]"
  $clock_pin disconnect

  set pin_box [$sram_pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $halo - $gate_width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set y [expr {min($pin_y - $gate_height / 2, [$macro_box yMax] - $gate_height)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr gates
}
if {$gates != 10} {
  error "clock tree: $gates SRAM clock gates, not 10"
}
