# cgp: the specification's limits for the call-graph prefetcher block

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop at the slow corner, SRAMs at their stated power
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# west events
[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# east credits
[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.0, 0.56]

# east requests
[[timing.port]]
name = ["pf_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

# configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port and mode, scan included: 40% of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# workload throughput and latency
[[goal]]
figure = "bench_events_per_cycle"
min = 1.0

[[goal]]
figure = "bench_peak_lines_per_cycle"
min = 2.0

[[goal]]
figure = "bench_first_request_cycles"
max = 7

# lookahead hops back to back every 3 cycles
[[goal]]
figure = "bench_hop_interval_cycles"
max = 3

# outline at RTL freeze: 50% starting utilization gives a 286.20 x 143.10 um core in a 290.52 x 147.42 um die
[[goal]]
figure = "die_area_um2"
max = 42900

# power on the workload, with each SRAM clocked only in the cycles that enable it
[[goal]]
figure = "power_mw"
max = 40.9
