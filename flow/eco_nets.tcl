# The intake's line compare (bits 36:6 of the call's target against the top frame's entry) is
# one net that synthesis keeps, so that the ECO revision masks the training offer with it in one
# gate (Matariki-CGP recursion-stop ECO, section "Training"). Repair could buffer it, or fold its
# gate into a larger one with the gate's load, and leave the edit nothing but the compare's
# halves, so the net is kept from repair too. It has two loads beside its driver.
set block [ord::get_db_block]
foreach name {u_intake.line_differs} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco nets: the netlist has no net $name"
  }
  $net setDoNotTouch 1
  puts "eco nets: $name kept from repair, [llength [$net getITerms]] pins"
}
