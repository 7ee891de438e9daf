# clocks: both shift at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: the scan enable and test mode are held high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# every port at 40% of its clock's period; chain 15 and the ring ports on clk_ring
set core_inputs [get_ports {ev_* cr_return* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {pf_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_* scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* scan_in[15]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_* scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_* scan_out[15]}]

# resets
# In test mode the reset pins drive the internal resets directly. They stay asynchronous to both clocks, so they carry a bound of 40% of the shift period in place of a clocked budget.
set_max_delay -ignore_clock_latency 4000 -from [get_ports {rst_core_n rst_ring_n}]
# The reset pins are held inactive through the shift, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# clock domain crossings
# Each chain stays within one clock, so only the functional crossings join the two clocks. They keep their bound of one clk_core period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the other direction of the same crossings
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold relation exists between the two clocks, which come from separate sources.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the other direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
