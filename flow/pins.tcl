set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# west: events from the branch unit
set_io_pin_constraint -pin_names [get_ports {ev_*}] -region left:*

# east: requests to and credits from the L1I prefetch queue
set_io_pin_constraint -pin_names [get_ports {pf_* cr_return*}] -region right:*

# north: clk_core at the middle, then the ring, scan, test, the other clock and the resets
set_io_pin_constraint -pin_names [get_ports clk_core] -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [get_ports {clk_ring rst_* ring_* scan_* test_mode}] -region top:*
