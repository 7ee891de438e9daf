foreach library $::env(CGP_ECO_LIBS) {
  read_liberty $library
}
read_db $::env(CGP_ECO_BASE_DB)

set eco_instance_list $::env(CGP_ECO_INSTANCES)
source [file join [file dirname [info script]] logic.tcl]

# The proof pairs registers by name, so in this copy alone each taken spare flip-flop takes the name
# of the register that it stands for.
foreach entry $eco_spare_map {
  lassign $entry role role_master spare
  set inst [$block findInst $spare]
  if {[string match SDF* [master_of $inst]]} {
    $inst rename $role
  }
}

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
