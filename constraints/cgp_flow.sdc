source constraints/cgp_func.sdc

# The flow also times the scan shift paths, so that hold repair sees them: scan_en and test_mode stay free.
unset_case_analysis [get_ports {scan_en test_mode}]

# The test pins are constants in every sign-off mode. Freed here only so that the shift paths get hold repair, their own paths into clk_ring's registers and scan_out[15] are not timed against clk_core.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks clk_ring]
