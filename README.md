# Matariki-CGP

Matariki-CGP is the call-graph instruction prefetcher of one server core. It
follows each thread's calls and returns from the branch unit, learns which
functions each function calls and in what order, and on every call requests
the first cache lines of the callees expected next from the L1I prefetch
queue, up to two lines a cycle over an 8-credit link. It is one flat hardened
block in ASAP7 at 800 MHz with ten SRAM macros, about 50,000 placed cells, a
daisy-chained configuration ring on its own clock, and full scan. It ships in
two revisions: the base, and an ECO revision that adds a recursion stop to
the walker and to training. At release 2.0 the base holds a pool of spare
cells, and the ECO revision is a metal-only change of it: it rewires spares
and adds no cell, so it changes the metal and via masks alone.

![cells by unit](doc/cgp_units.png)

The routed base revision's cells by unit: intake red, walker yellow, training
green, the banks' logic blue, the rest of the table purple, candidate queue
orange, output cyan, registers magenta, ring node lime, and repair, clock and
hold buffers grey. The ten SRAMs (light grey) stand in one band, bank 0 west
of bank 1, with their pin channels between them (picture made by
`make unit-picture`; the routed view with its wires is in the specification).

## Release 2.0

Release 2.0 is commit dc601c3. A fresh clone of it ran
`make signoff SIGNOFF_ARGS=--release` in 104 minutes (beside a CI rehearsal
for its first 24), which built both
revisions and gave SIGNOFF PASS for `cgp` (29 checks passed) and for
`cgp_eco` (30 passed) under the release bars, with nothing open, and passed
the project's own checks on both layouts, the mask check, the ECO's proofs and
the release 1.1 cases against release 1.0 (run record "Release 2.0: spare
cells in the base and a metal-only ECO revision"). Its record check held every
main figure to runs/signoff.csv, so the figures below are the release's.

The base is the same frozen RTL in a new layout with 620 spare cells and 358
tie cells in 33 islands (specification, section "Spare cells"). The ECO
revision has release 1.1's function and identification value (0x43475003). Its
edit takes 92 spares, 20 of them scan flip-flops, and adds, moves, removes and
resizes no cell. Between the two GDS files only V1 to V6 and M2 to M7 differ
(`make mask-check`), and the check refuses release 1.1's pair, whose added
cells changed ten base layers (`make mask-check-1.1`).

![ECO spares](doc/cgp_eco_cells.png)

Release 2.0's spare islands: the 92 spares that the ECO revision takes in red,
the 528 left free in cyan, each drawn larger so that it shows, among the base's
cells (dark grey) and the walker's (ochre, under the hop island south of the
SRAM band, between the banks). The regular islands stand on an 8 by 4 grid,
in the channels where a grid point falls on an SRAM (picture made by
`make eco-picture`).

## Release 1.1

Release 1.1 is commit a6daf4d; the repository holds no tag for it. It is
rebuilt by checking out that commit and running
`make signoff SIGNOFF_ARGS=--release` with an empty build folder, which gave
SIGNOFF PASS for both revisions in 69 minutes (run record "Release 1.1:
clean-checkout sign-off of both revisions"). Its base has no spare cells, and
its ECO revision added 90 cells to the base's routed database. `make
mask-check-1.1` rebuilds its two layouts from that commit.

## Release 1.0

Release 1.0 is commit d14ce33; the repository holds no tag for it. It is
rebuilt by checking out that commit and running
`make signoff SIGNOFF_ARGS=--release` with an empty build folder, which gave
SIGNOFF PASS for both revisions (run record "Release 1.0: clean-checkout
sign-off of both revisions"). Its ECO revision reads 0x43475002 and makes a
walk's first hop whatever its index.

## Targets and results

Figures are from the whole sign-off of each revision with `--record`, on the
layouts of release 2.0 (base layout of commit 9fc6d42, ECO edit of commit
67ef510, neither changed since), unless the row names another run. The
release run of commit dc601c3 held them to runs/signoff.csv. Power, drop and paths
through the SRAMs rest on the SRAMs' stated power and typical-only timing
views, so they are estimates. Release 1.1's figures are in its run record.

| target | specification | base revision | ECO revision | run |
|---|---|---|---|---|
| clk_core | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 38 ps setup uncertainty | setup slack +78.7 ps, TNS 0 | +57.5 ps, TNS 0 (the training offer through its spares) | sign-off, slack |
| hold | 8 ps uncertainty, at FF too | +9.0 ps at FF, +14.9 at TT, +24.7 at SS | +9.0, +14.9, +24.7 ps | sign-off, slack |
| clk_ring | 100 MHz, asynchronous to clk_core | met; crossings through synchronizers, 7 schemes listed | the same | sign-off, slack and crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +119.4 ps | shift setup +119.1 ps | sign-off, slack |
| port budgets | events 500 ps, credits 560 ps, requests 625 ps, ring 4 ns, others 40% | held by the constraints; port skew 15.1 ps at SS (limit 62.5) | the same | sign-off, sdc and clocks |
| event throughput | one event per cycle | 1.000 events per cycle | 1.000 | bench run workload |
| peak requests | two lines per cycle | 2 | 2 | bench run workload |
| first request | at most 7 cycles | 6 cycles | 6 | bench run latency |
| hop loop | a hop every 3 cycles | 3 cycles | 3 | bench run latency |
| clock trees | built trees, skew and insertion at SS, TT and FF | clk_core 12,513 registers (108 spare flip-flops more than release 1.1), insertion 294.7, 217.0 and 172.7 ps, spread 34.1, 24.9 and 23.3 ps; clk_ring 92.1, 67.2 and 52.9 ps; SRAM group 38 ps ahead of the registers at SS | the base's tree, frozen, with the same sinks | make clock-report, sign-off frozen |
| SLVT share | at most 32% of cells | 1.4% | 1.4% | make layout-report |
| outline | 2:1, long axis west to east, 50% starting utilization, die at most 42,900 um2 from RTL freeze | core 286.20 x 143.10 um (2.00:1), die 290.52 x 147.42 um (42,828 um2), 50.7% at the start, 51.0% with the spares, 54.0% routed | the same outline and cells | make layout-report, sign-off goals |
| size | about 50,000 placed cells, ten SRAMs | 53,775 placed, of which 620 spares and 358 tie cells; 43,888 synthesized | 53,775 placed; 43,854 synthesized from the patched RTL | sign-off placement, make layout-report |
| spare pool | spares for a metal-only ECO of release 1.1's size and one more | 33 islands (32 on an 8 x 4 grid, one beside the hop loop), 1.8% of the placed cells; 108 scan flip-flops in the chains (833 to 845 flip-flops on the core chains) | 92 taken: 20 SDFHx1, 36 XOR2, 17 INVx2, 9 AND5, 3 AND2, 3 OR2, 2 AOI22, 1 AND4, 1 NAND2 | make check-floorplan, the ECO stage's summary |
| layers | M1 to M7 signal, M8 and M9 power | no signal above M7 | the same; M8, M9 and their vias unchanged | sign-off, routing and frozen |
| static drop | 3% per rail, SRAMs at 2.0 and 1.2 mW | 2.42% (15.2 mV) on the worst rail | 2.36% (14.9 mV) | sign-off, ir |
| power | (estimate on the workload) | 51.65 mW | 51.36 mW | sign-off, power |
| DRC, LVS | clean | 0 router violations, 0 DRC markers beyond a stock block's, LVS clean | the same | sign-off, routing, drc and lvs |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30 and 20 of 20 caught | 100%, 100%; 30 of 30 and 20 of 20 caught | sign-off, coverage and mutants |
| ECO size | at most 300 cells added or moved; at release 2.0 none added, moved, removed or resized, base layers, macros, pins, grid and clock tree frozen | | 0 added, moved, removed or resized; 212 nets rerouted; masks changed V1 to V6 and M2 to M7 (release 1.1: 90 added, 240 rerouted, every mask) | sign-off, frozen and goals; make mask-check |
| ECO timing | through the taken spares and every net whose pins changed, setup at SS and hold at FF in both modes | | setup +57.5 ps, shift setup +5,162.7 ps, hold +12.7 ps; longest rerouted net 111.4 um, a spare flip-flop's chain net (release 1.1 through its new cells: +88.9, +5,206 and +15.3 ps) | make eco-timing-report at commit 67ef510 |
| position-stack depth | 16 to 48, planned 32 | 40 frames | 40 frames | run record "Position-stack depth for 50,000 placed cells" |

## Status

Both revisions are signed off at release 2.0 (commit dc601c3), with no item
pending. The release run printed these checks as having nothing to judge, with
these reasons: antenna, "the kit has no antenna rules"; rebuilt, "no
[[rebuilt]] view is listed"; levels, "no macro is a hardened block with a gds
and no netlist"; faults, "no [[fault]] is listed for this run"; and, for the
base alone, frozen, "the configuration freezes nothing". The project's own
checks (scan shift through every chain, spare flip-flops included, the
four-state run, the clock report, the layout report and the floorplan check)
pass on both layouts, as do the mask check and its own cases, its refusal of
release 1.1's pair, the ECO revision's two equivalence proofs, the proof that
must not accept an edit without the first-hop term, and the release 1.1 cases
against release 1.0.

The base revision is built from the RTL frozen at commit f603561 by the flow
of release 2.0, with its spare pool. The ECO revision rewires that routed
database's spares (eco/, and the specification's section "Recursion stop (ECO
revision)"), and awaits the core architects' review. `make handoff` writes the
hand-off views of both revisions, as the integration notes describe.

Open and noted:

- A hold miss on an ECO path would be mended by a spare buffer, but that
  repair is not scripted; release 2.0's edit needed none.
- The ECO revision's worst setup path, +57.5 ps at SS, runs through the
  training offer's spares, against +81.2 ps in release 1.1, where its cells
  stood beside the compare. It is still the edit's, and the base's worst path
  is +78.7 ps.
- The base's clk_core insertion grew by 27 ps at SS over release 1.1 (294.7
  against 267.6 ps mean) with the 108 spare flip-flops as sinks, while its
  spread fell from 45.2 to 34.1 ps. The chip's clock must arrive with the
  latency of release 2.0's timing views.
- The reserve for a second change holds by count; by type, the seven nearest
  islands give 14 NAND2 and 14 XOR2 and 7 of each other gate type.
- The mutant draws of the sign-off pass at 30 of 30, and review draws of
  seeds 2 and 4 (commit e3530be) caught 29 and 28 of 30 on the base and 30 and
  29 on the ECO revision. One survivor, `sweep_busy` stuck at 0 in the
  intake, changes no output, and the verification document gives the reason.
  Three more survive the base's draws, since only the ECO revision's
  `recursion_stop` cases catch them and the base's run list has no room for
  that run.
- `make eco-cases-faults` (five faults planted in release 1.1's logic) takes
  about 20 minutes, so neither `make ci` nor `make signoff` runs it.
- After a core reset the bench's model predicts neither prefetch address lane
  until it is loaded again, because the lanes have no reset and can be loaded
  in the cycle the reset is asserted.
- Power and drop are estimates, since the SRAMs' power is as stated and their
  timing views are typical only. The DRC deck ran on 90 of the die's 450
  windows, as the sign-off command chooses.
- With root, caller and callees all on one bank, the leaf-call loop drops 3
  training operations while learning (figure same_bank_training_drops).
- The shift-mode timing views are written without the mode's case analysis,
  so that the scan ports have arcs; the chip holds scan_en and test_mode by
  its own.
- The block is flat, so flat timing across a hierarchy does not apply. The
  static drop is the block's own, and the chip-level drop above the bumps adds
  to it. A top that times the block flat reads its hold a few ps worse; the
  block keeps 9.0 ps at FF.
- Commit messages 0bebd2b and 3d47a8e name the team's simulator and
  equivalence tool; history is kept as it is.

## Building and testing

The test command is `make ci`. It runs the function sign-off of both
revisions (lock, design, bench and mutants, and coverage for the base),
synthesis, the flow through global placement, the equivalence check of the
placed netlist against the RTL, the early sign-off of the placed design, the
floorplan check, the register map checks of both revisions, and the release
1.1 cases against release 1.0's ECO RTL (`make eco-cases-1.0`), and ends with
a line giving the number of steps passed and failed. `make signoff` builds the
base revision to GDS, then the ECO revision from its routed database, and runs
the whole sign-off and the project's own checks on each, with the ECO's
equivalence proofs. `make handoff` writes the
hand-off views of both revisions.

The project needs the `signoff` command, OpenROAD-flow-scripts with its asap7
platform, Verilator, KLayout and the team's synthesis, place-and-route,
simulation and equivalence tools, whose versions and uses are listed in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL of the base revision, one module per file, top `cgp` |
| tb/ | self-checking testbench, reference model and SRAM models |
| eco/ | the ECO revision: patches to the RTL and testbench, the netlist edit and its layout stage |
| tests/ | unit tests, lint, scan shift, X-propagation and register map checks |
| constraints/ | constraints of the functional and scan shift modes, and the flow's |
| flow/ | flow settings and the floorplan, macro, pin, grid, scan, clock and routing scripts |
| scripts/ | the landing and sign-off sequences, the register map and the pictures |
| tools/ | tool commands, the synthesis script and tool notes |
| signoff/ | sign-off configurations of both revisions and the specification's limits |
| doc/ | specification, ECO plan, interface, integration notes, verification, design review |
| runs/ | table of runs and the records of the runs that decided something |
