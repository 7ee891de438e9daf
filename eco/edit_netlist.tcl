foreach library $::env(CGP_ECO_LIBS) {
  read_liberty $library
}
read_db $::env(CGP_ECO_BASE_DB)

set eco_instance_list $::env(CGP_ECO_INSTANCES)
source [file join [file dirname [info script]] logic.tcl]

# cells with no signal pin (fill, decap, taps) stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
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
write_verilog -remove_cells $physical $::env(CGP_ECO_NETLIST)
