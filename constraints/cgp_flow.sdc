source constraints/cgp_func.sdc

# The flow also times the scan shift paths, so that hold repair sees them: scan_en and test_mode stay free.
unset_case_analysis [get_ports {scan_en test_mode}]

# test_mode is a constant in every sign-off mode. It is free here only so that the scan_out gates are timed, so the paths that start at it, through the reset bypass to every reset register, are not.
set_false_path -from [get_ports test_mode]
