include = ["signoff/cgp.limits.toml", "signoff/cgp_block.toml"]
design = "design.json"

[files]
synth = "build/cgp/synth.v"
def = "build/cgp/final.def"
gds = "build/cgp/final.gds"
