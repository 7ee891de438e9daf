# The layout is closed for the 1 GHz grade, which also meets 800 MHz.
if {![info exists core_period]} {
  set core_period 1000
}
source constraints/cgp_func.sdc

# The flow also times the scan shift paths, so that hold repair sees them: scan_en and test_mode stay free.
unset_case_analysis [get_ports {scan_en test_mode}]

# test_mode is a constant in every sign-off mode. It is free here only so that the scan_out gates are timed, so the paths that start at it, through the reset bypass to every reset register, are not.
set_false_path -from [get_ports test_mode]

# scan_en is a constant in both sign-off modes and changes only with the clocks stopped. Free here,
# it reaches the clk_ring flip-flops' scan enables as a clk_core input under the crossing bound of
# one clk_core period, a path that no mode has, so only its hold is kept.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_ring]
