# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# The SRAMs' clock pins leave clk_core before the tree is built. The register tree then
# balances flops and clock gates alone, and the SRAMs get a group of their own after it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    puts "clock tree: [$inst getName]/clk taken off [[$clock_pin getNet] getName]"
    $clock_pin disconnect
  }
}
