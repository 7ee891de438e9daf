# the block's macro models, inserted scan, crossings and power, for both revisions and both grades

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

# ring handshake: request, acknowledge, the core's reset state and the close handshake through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_registers.acknowledge", "u_registers.closed", "u_ring_node.close_request", "u_registers.u_close_sync.stage2"]
reason = "four-phase handshake between the ring node and the core registers; the core's closed state seen by the ring node; the node's close request, which stops core accesses after a ring reset or an abort, and the core's acknowledge of it"

# held data of the handshake, stable while the synchronized request or acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_data", "u_ring_node.request_address", "u_ring_node.request_write"]
reason = "held request, loaded as the request rises and at no other time, and read by the core only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_status"]
reason = "held response, loaded before the acknowledge rises and taken by the ring node only once the synchronized acknowledge is high; after a ring reset or an abort the node starts no access until the core has acknowledged and released its close request, so an acknowledge that it takes is for its own request"

# Static drop at the slow corner with the workload's activity. The supply bumps sit over the
# block's M9 straps on a 43.2 x 48 um grid for each rail, VSS offset by half a pitch in x; each
# 16 um bump feeds its strap at three points.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 10.16, 18.0], ["M9", 10.16, 24.0], ["M9", 10.16, 30.0], ["M9", 10.16, 66.0], ["M9", 10.16, 72.0], ["M9", 10.16, 78.0],
    ["M9", 10.16, 114.0], ["M9", 10.16, 120.0], ["M9", 10.16, 126.0], ["M9", 53.36, 18.0], ["M9", 53.36, 24.0], ["M9", 53.36, 30.0],
    ["M9", 53.36, 66.0], ["M9", 53.36, 72.0], ["M9", 53.36, 78.0], ["M9", 53.36, 114.0], ["M9", 53.36, 120.0], ["M9", 53.36, 126.0],
    ["M9", 96.56, 18.0], ["M9", 96.56, 24.0], ["M9", 96.56, 30.0], ["M9", 96.56, 66.0], ["M9", 96.56, 72.0], ["M9", 96.56, 78.0],
    ["M9", 96.56, 114.0], ["M9", 96.56, 120.0], ["M9", 96.56, 126.0], ["M9", 139.76, 18.0], ["M9", 139.76, 24.0], ["M9", 139.76, 30.0],
    ["M9", 139.76, 66.0], ["M9", 139.76, 72.0], ["M9", 139.76, 78.0], ["M9", 139.76, 114.0], ["M9", 139.76, 120.0], ["M9", 139.76, 126.0],
    ["M9", 182.96, 18.0], ["M9", 182.96, 24.0], ["M9", 182.96, 30.0], ["M9", 182.96, 66.0], ["M9", 182.96, 72.0], ["M9", 182.96, 78.0],
    ["M9", 182.96, 114.0], ["M9", 182.96, 120.0], ["M9", 182.96, 126.0], ["M9", 226.16, 18.0], ["M9", 226.16, 24.0], ["M9", 226.16, 30.0],
    ["M9", 226.16, 66.0], ["M9", 226.16, 72.0], ["M9", 226.16, 78.0], ["M9", 226.16, 114.0], ["M9", 226.16, 120.0], ["M9", 226.16, 126.0],
    ["M9", 269.36, 18.0], ["M9", 269.36, 24.0], ["M9", 269.36, 30.0], ["M9", 269.36, 66.0], ["M9", 269.36, 72.0], ["M9", 269.36, 78.0],
    ["M9", 269.36, 114.0], ["M9", 269.36, 120.0], ["M9", 269.36, 126.0],
]
sources.VSS = [
    ["M9", 29.16, 18.0], ["M9", 29.16, 24.0], ["M9", 29.16, 30.0], ["M9", 29.16, 66.0], ["M9", 29.16, 72.0], ["M9", 29.16, 78.0],
    ["M9", 29.16, 114.0], ["M9", 29.16, 120.0], ["M9", 29.16, 126.0], ["M9", 72.36, 18.0], ["M9", 72.36, 24.0], ["M9", 72.36, 30.0],
    ["M9", 72.36, 66.0], ["M9", 72.36, 72.0], ["M9", 72.36, 78.0], ["M9", 72.36, 114.0], ["M9", 72.36, 120.0], ["M9", 72.36, 126.0],
    ["M9", 115.56, 18.0], ["M9", 115.56, 24.0], ["M9", 115.56, 30.0], ["M9", 115.56, 66.0], ["M9", 115.56, 72.0], ["M9", 115.56, 78.0],
    ["M9", 115.56, 114.0], ["M9", 115.56, 120.0], ["M9", 115.56, 126.0], ["M9", 158.76, 18.0], ["M9", 158.76, 24.0], ["M9", 158.76, 30.0],
    ["M9", 158.76, 66.0], ["M9", 158.76, 72.0], ["M9", 158.76, 78.0], ["M9", 158.76, 114.0], ["M9", 158.76, 120.0], ["M9", 158.76, 126.0],
    ["M9", 201.96, 18.0], ["M9", 201.96, 24.0], ["M9", 201.96, 30.0], ["M9", 201.96, 66.0], ["M9", 201.96, 72.0], ["M9", 201.96, 78.0],
    ["M9", 201.96, 114.0], ["M9", 201.96, 120.0], ["M9", 201.96, 126.0], ["M9", 245.16, 18.0], ["M9", 245.16, 24.0], ["M9", 245.16, 30.0],
    ["M9", 245.16, 66.0], ["M9", 245.16, 72.0], ["M9", 245.16, 78.0], ["M9", 245.16, 114.0], ["M9", 245.16, 120.0], ["M9", 245.16, 126.0],
    ["M9", 288.36, 18.0], ["M9", 288.36, 24.0], ["M9", 288.36, 30.0], ["M9", 288.36, 66.0], ["M9", 288.36, 72.0], ["M9", 288.36, 78.0],
    ["M9", 288.36, 114.0], ["M9", 288.36, 120.0], ["M9", 288.36, 126.0],
]
