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

# resets: each pin is released through its own domain's two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous core reset pin, asserted at once and released after two clk_core edges"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous ring reset pin, asserted at once and released after two clk_ring edges"

# ring handshake: request, acknowledge and the core's reset state through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_registers.acknowledge", "u_registers.closed"]
reason = "four-phase handshake between the ring node and the core registers, and the core's closed state seen by the ring node"

# held data of the handshake, stable while the synchronized request or acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_address", "u_ring_node.request_write"]
reason = "held request, loaded before the request rises and read by the core only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_status"]
reason = "held response, loaded before the acknowledge rises and taken by the ring node only once the synchronized acknowledge is high"
