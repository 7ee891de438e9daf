# Synthesis maps for 800 MHz, as at the RTL freeze, so that the synthesized netlist and its gate
# names, on which the ECO revision's edit is written, stay as they were.
set core_period 1250
source constraints/cgp_flow.sdc
