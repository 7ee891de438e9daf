# M8 and M9 at the extraction rules' resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the routed netlist, for the scan shift check
write_verilog $::env(RESULTS_DIR)/6_final.v
