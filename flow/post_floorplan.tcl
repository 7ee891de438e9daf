# After the floorplan: every flip-flop takes its scan twin, and the nets that the ECO revision's
# edit reads are kept from repair.
set post_floorplan_dir [file dirname [file normalize [info script]]]
source [file join $post_floorplan_dir scan_swap.tcl]
source [file join $post_floorplan_dir eco_nets.tcl]
