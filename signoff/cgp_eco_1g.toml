# The ECO revision in the 1 GHz grade: the same edit of the routed base database, with clk_core at
# 1.0 ns and the 1 GHz grade's limits.
include = ["signoff/cgp_1g.limits.toml", "signoff/cgp_block.toml"]
name = "cgp_eco_1g"
design = "build/eco_1g/design.json"

[files]
synth = "build/cgp_eco/synth.v"
def = "build/cgp_eco/final.def"
gds = "build/cgp_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgp_func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgp_shift.sdc"]

# The start is the base revision's routed database, and the edit rewires its spares alone: every
# cell, fill included, stays as it was, and only signal wires on M2 to M7 may change. M8, M9 and
# their vias carry only the supply grid.
[frozen]
start = "build/cgp/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved + cells_removed + cells_resized"
max = 0
