include = ["signoff/cgp.limits.toml", "signoff/cgp_block.toml"]
design = "design.json"

[files]
synth = "build/cgp/synth.v"
def = "build/cgp/final.def"
gds = "build/cgp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgp_shift.sdc"]
