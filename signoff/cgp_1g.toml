# The 1 GHz grade: the base revision's layout with clk_core at 1.0 ns. Its design description is
# design.json with that period, so that the bench runs at it.
include = ["signoff/cgp_1g.limits.toml", "signoff/cgp_block.toml"]
name = "cgp_1g"
design = "build/cgp_1g/design.json"

[files]
synth = "build/cgp/synth.v"
def = "build/cgp/final.def"
gds = "build/cgp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgp_func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgp_shift.sdc"]
