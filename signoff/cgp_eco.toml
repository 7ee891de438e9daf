# The ECO revision: the recursion stop as an edit of the routed base database, under the same limits.
include = ["signoff/cgp.limits.toml", "signoff/cgp_block.toml"]
name = "cgp_eco"
design = "build/eco/design.json"

[files]
synth = "build/cgp_eco/synth.v"
def = "build/cgp_eco/final.def"
gds = "build/cgp_eco/final.gds"

# The start is the base revision's routed database. Signal wires may change where the edit
# reaches them; M8, M9 and their vias carry only the supply grid.
[frozen]
start = "build/cgp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
  "u_table.u_walker.stop_n[0]$_DFF_P_",
  "u_table.u_walker.stop_n[1]$_DFF_P_",
  "u_table.read_index[0]$_DFF_P_",
  "u_table.read_index[1]$_DFF_P_",
  "u_table.read_index[2]$_DFF_P_",
  "u_table.read_index[3]$_DFF_P_",
  "u_table.read_index[4]$_DFF_P_",
  "u_table.read_index[5]$_DFF_P_",
  "u_table.read_index[6]$_DFF_P_",
  "u_table.read_index[7]$_DFF_P_",
  "u_table.read_index[8]$_DFF_P_",
  "u_table.result_index[0]$_DFF_P_",
  "u_table.result_index[1]$_DFF_P_",
  "u_table.result_index[2]$_DFF_P_",
  "u_table.result_index[3]$_DFF_P_",
  "u_table.result_index[4]$_DFF_P_",
  "u_table.result_index[5]$_DFF_P_",
  "u_table.result_index[6]$_DFF_P_",
  "u_table.result_index[7]$_DFF_P_",
  "u_table.result_index[8]$_DFF_P_",
]
reason = "the two stop flags and the 18 flip-flops that carry the lookup's index to the walker are new sinks on leaves of the frozen clock tree"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300
