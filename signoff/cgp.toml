include = "signoff/cgp.limits.toml"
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

# the kit's model ORs a write into the old word; these replace it
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and scan_out gated by test_mode after global placement"

[[allow]]
what = "constant_output"
names = ["pf_addr0[0]", "pf_addr0[1]", "pf_addr0[2]", "pf_addr0[3]", "pf_addr0[4]", "pf_addr0[5]",
         "pf_addr1[0]", "pf_addr1[1]", "pf_addr1[2]", "pf_addr1[3]", "pf_addr1[4]", "pf_addr1[5]"]
reason = "a request names a 64-byte line, so the six offset bits are zero"
