# Matariki-CGP

Matariki-CGP is the call-graph instruction prefetcher of one server core. It
follows each thread's calls and returns from the branch unit, learns which
functions each function calls and in what order, and on every call requests
the first cache lines of the callees expected next from the L1I prefetch
queue, up to two lines a cycle over an 8-credit link. It is one flat hardened
block in ASAP7 at 800 MHz with ten SRAM macros, about 50,000 placed cells, a
daisy-chained configuration ring on its own clock, and full scan.

![layout](doc/cgp_layout.png)

The routed block, bank 0 west of bank 1 in the SRAM band (picture made by
`make routed-picture`).

## Targets and results

Figures are from the whole sign-off of the routed layout (run record
"First whole sign-off of the routed block", RTL f603561, flow e687c0c) unless
the row names another run. Power, drop and paths through the SRAMs rest on the
SRAMs' stated power and typical-only timing views, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 38 ps setup uncertainty | setup slack +98 ps, TNS 0 | sign-off, slack |
| hold | 8 ps uncertainty, at FF too | +0.6 ps at FF, +4.8 ps at TT, +11.5 ps at SS | sign-off, slack |
| clk_ring | 100 MHz, asynchronous to clk_core | met; crossings through synchronizers, 7 schemes listed | sign-off, slack and crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +137 ps | sign-off, slack |
| port budgets | events 500 ps, credits 560 ps, requests 625 ps, ring 4 ns, others 40% | held by the constraints; port skew 19 ps | sign-off, sdc and clocks |
| event throughput | one event per cycle | 1.000 events per cycle | bench run workload |
| peak requests | two lines per cycle | 2 | bench run workload |
| first request | at most 7 cycles | 6 cycles | bench run latency |
| hop loop | a hop every 3 cycles | 3 cycles | bench run latency |
| clock trees | built trees, skew and insertion at SS, TT and FF | clk_core insertion 265, 194 and 153 ps, spread 43, 33 and 31 ps; clk_ring 75, 55 and 43 ps, spread 5, 2 and 3 ps; SRAM group 37 ps ahead of the registers at SS | make clock-report |
| SLVT share | at most 32% of cells | 0.7% | make layout-report |
| outline | 2:1, long axis west to east, 50% starting utilization, die at most 42,900 um2 from RTL freeze | core 286.20 x 143.10 um (2.00:1), die 290.52 x 147.42 um, 50.7% at the start, 54.4% routed | make layout-report, sign-off placement |
| size | about 50,000 placed cells, ten SRAMs | 49,615 after global placement, 56,992 routed (about 6,400 hold buffers), 43,888 synthesized | run record "Position-stack depth for 50,000 placed cells", sign-off |
| layers | M1 to M7 signal, M8 and M9 power | no signal above M7 | sign-off, routing |
| static drop | 3% per rail, SRAMs at 2.0 and 1.2 mW | 2.18% (13.7 mV) on the worst rail | sign-off, ir |
| DRC, LVS | clean | 0 router violations, 0 DRC markers beyond a stock block's, LVS clean | sign-off, routing, drc and lvs |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30 and 20 of 20 caught | sign-off, coverage and mutants |
| position-stack depth | 16 to 48, planned 32 | 40 frames | run record "Position-stack depth for 50,000 placed cells" |

## Status

The base revision is signed off: the whole sign-off gave SIGNOFF PASS (28
checks passed, 5 not applicable), and no item is pending. The RTL was frozen
at commit f603561. The project's own checks of what the sign-off command does
not measure (scan shift through all 16 chains, the four-state run from an
unknown start, clock skew and insertion at SS, TT and FF, outline, starting
utilization and SLVT share) pass; their results are in the verification
document and the runs table.

`make handoff` writes the hand-off views (routed database, GDS, abstract LEF,
Liberty at SS, TT and FF for the functional and the scan shift mode,
netlists, SPEF, the constraints of both modes, the pin order and the ring
register map) into build/handoff/base, as the integration notes describe.

Open: hold at the fast corner passes by only 0.6 ps, and the ECO revision has
not been started. The block is flat, so flat timing across a hierarchy does
not apply. The static drop is the block's own, and the chip-level drop above
the bumps adds to it.

## Building and testing

The test command is `make ci`. It runs the function sign-off (lock, design,
bench and mutants), synthesis, the flow through global placement, the
equivalence check of the placed netlist against the RTL, the early sign-off of
the placed design, and the floorplan check, and ends with a line giving the
number of steps passed and failed. `make signoff` builds the layout to GDS and
runs the whole sign-off and the project's own checks, and `make handoff`
writes the hand-off views.

The project needs the `signoff` command, OpenROAD-flow-scripts with its asap7
platform, Verilator, KLayout and the team's synthesis, place-and-route,
simulation and equivalence tools, whose versions and uses are listed in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `cgp` |
| tb/ | self-checking testbench, reference model and SRAM models |
| tests/ | unit tests, lint, scan shift and X-propagation checks |
| constraints/ | constraints of the functional and scan shift modes, and the flow's |
| flow/ | flow settings and the floorplan, macro, pin, grid, scan, clock and routing scripts |
| tools/ | tool commands, the synthesis script and tool notes |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | specification, interface, integration notes, verification and design review |
| runs/ | table of runs and the records of the runs that decided something |
