# clocks
if {![info exists core_period]} {
  set core_period 1250
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the scan enable and test mode are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a single typical view for every corner, so their delays carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# west events
set_input_delay {*}$core -max 500 [get_ports ev_*]
set_input_delay {*}$core -min 0 [get_ports ev_*]

# east credits and requests
set_input_delay {*}$core -max 560 [get_ports cr_return*]
set_input_delay {*}$core -min 0 [get_ports cr_return*]
set_output_delay {*}$core -max 625 [get_ports pf_*]
set_output_delay {*}$core -min 0 [get_ports pf_*]

# configuration ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# test ports, chain 15 on clk_ring
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# resets
# Both reset pins are asynchronous and enter reset synchronizers, so they carry a bound of one clk_core period in place of a clocked budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ring_n}]
# The synchronizers take care of metastability, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clock domain crossings
# clk_core and clk_ring are asynchronous. The ring handshake crosses by two-flop synchronizers with held data, and the core reset state by a two-flop synchronizer, so each direction is bounded to one clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the other direction of the same crossings
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the other direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
