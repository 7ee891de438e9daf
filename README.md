# Matariki-CGP

Matariki-CGP is the call-graph instruction prefetcher of one server core. It
follows each thread's calls and returns from the branch unit, learns which
functions each function calls and in what order, and on every call requests
the first cache lines of the callees expected next from the L1I prefetch
queue, up to two lines a cycle over an 8-credit link. It is one flat hardened
block in ASAP7 at 800 MHz with ten SRAM macros, about 50,000 placed cells, a
daisy-chained configuration ring on its own clock, and full scan. It ships in
two revisions: the base, and an ECO revision that adds a recursion stop to
the walker and to training. The ECO revision is at release 1.1, which stops a
walk's first hop as well as its later ones.

![cells by unit](doc/cgp_units.png)

The routed base revision's cells by unit: intake red, walker yellow, training
green, the banks' logic blue, the rest of the table purple, candidate queue
orange, output cyan, registers magenta, ring node lime, and repair, clock and
hold buffers grey. The ten SRAMs (light grey) stand in one band, bank 0 west
of bank 1, with their pin channels between them (picture made by
`make unit-picture`; the routed view with its wires is in the specification).

## Release 1.1

Release 1.1 is commit a6daf4d. A fresh clone of it ran
`make signoff SIGNOFF_ARGS=--release` in 69 minutes, which built both
revisions and gave SIGNOFF PASS for `cgp` (29 checks passed) and for `cgp_eco`
(30 passed) under the release bars, with nothing open, and passed the
project's own checks on both layouts, the ECO's proofs and the release 1.1
cases against release 1.0 (run record "Release 1.1: clean-checkout sign-off of
both revisions"). Its record check held every main figure to
runs/signoff.csv, so the figures below are the release's.

The base revision is unchanged from release 1.0. The ECO
revision's walker now also ends a walk at its first hop when the hop's index
equals that of the lookup's row, which closes review row F2, and its
identification value is 0x43475003. The edit added 90 cells to the base's
routed database and moved none (run record "First-hop stop: release 1.1 of the
ECO revision"), and the release 1.1 bench cases fail on release 1.0's ECO RTL
(`make eco-cases-1.0`).

![ECO cells](doc/cgp_eco_cells.png)

Release 1.1's 90 added cells in red, each drawn 0.8 um larger so that it
shows, among the base's cells (dark grey) and the walker's (ochre). Most sit
beside the walker, south of bank 0, and the index flip-flops in the channel
between bank 0's data SRAMs 2 and 3; the room kept for ECO cells between the tag
SRAMs (cyan frame) stayed empty (picture made by `make eco-picture`).

## Release 1.0

Release 1.0 is commit d14ce33; the repository holds no tag for it. It is
rebuilt by checking out that commit and running
`make signoff SIGNOFF_ARGS=--release` with an empty build folder, which gave
SIGNOFF PASS for both revisions (run record "Release 1.0: clean-checkout
sign-off of both revisions"). Its ECO revision reads 0x43475002 and makes a
walk's first hop whatever its index.

## Targets and results

Figures are from the whole sign-off of each revision: the base from a fresh
clone at commit b4c85d0 (run record "Clean-checkout sign-off of the base
revision"), the ECO revision at release 1.1 from its whole run with
`--record` at commit c96bc46 (run record "First-hop stop: release 1.1 of the
ECO revision"), unless the row names another run. The release run of commit
a6daf4d gave the same figures. Power, drop and paths
through the SRAMs rest on the SRAMs' stated power and typical-only timing
views, so they are estimates.

| target | specification | base revision | ECO revision | run |
|---|---|---|---|---|
| clk_core | 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 38 ps setup uncertainty | setup slack +80.8 ps, TNS 0 | +81.2 ps, TNS 0 | sign-off, slack |
| hold | 8 ps uncertainty, at FF too | +8.8 ps at FF, +16.8 at TT, +24.9 at SS | the same | sign-off, slack |
| clk_ring | 100 MHz, asynchronous to clk_core | met; crossings through synchronizers, 7 schemes listed | the same | sign-off, slack and crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +90.1 ps | the same | sign-off, slack |
| port budgets | events 500 ps, credits 560 ps, requests 625 ps, ring 4 ns, others 40% | held by the constraints; port skew 20.5 ps at SS (limit 62.5) | the same | sign-off, sdc and clocks |
| event throughput | one event per cycle | 1.000 events per cycle | 1.000 | bench run workload |
| peak requests | two lines per cycle | 2 | 2 | bench run workload |
| first request | at most 7 cycles | 6 cycles | 6 | bench run latency |
| hop loop | a hop every 3 cycles | 3 cycles | 3 | bench run latency |
| clock trees | built trees, skew and insertion at SS, TT and FF | clk_core insertion 267.6, 195.4 and 154.5 ps, spread 45.2, 36.3 and 33.7 ps; clk_ring 75.8, 55.0 and 42.9 ps; SRAM group 40 ps ahead of the registers at SS | the base's tree, frozen, with 20 more sinks (12,425 registers) | make clock-report, sign-off frozen |
| SLVT share | at most 32% of cells | 0.7% | 0.7% | make layout-report |
| outline | 2:1, long axis west to east, 50% starting utilization, die at most 42,900 um2 from RTL freeze | core 286.20 x 143.10 um (2.00:1), die 290.52 x 147.42 um (42,828 um2), 50.7% at the start, 53.6% routed | the same outline, 53.6% | make layout-report, sign-off goals |
| size | about 50,000 placed cells, ten SRAMs | 52,283 placed, with 1,697 hold buffers inserted by repair; 43,888 synthesized | 52,373 placed; 43,854 synthesized from the patched RTL | sign-off placement, run record "Hold repair at its cause" |
| layers | M1 to M7 signal, M8 and M9 power | no signal above M7 | the same; M8, M9 and their vias unchanged | sign-off, routing and frozen |
| static drop | 3% per rail, SRAMs at 2.0 and 1.2 mW | 2.23% (14.1 mV) on the worst rail | 2.23% (14.1 mV) | sign-off, ir |
| power | (estimate on the workload) | 51.2 mW, of which the SRAMs 41.5 | 50.9 mW | sign-off, power |
| DRC, LVS | clean | 0 router violations, 0 DRC markers beyond a stock block's, LVS clean | the same | sign-off, routing, drc and lvs |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30 and 20 of 20 caught | 100%, 100%; 30 of 30 and 20 of 20 caught | sign-off, coverage and mutants |
| ECO size | at most 300 cells added or moved; macros, pins, grid and clock tree frozen | | 90 added (70 gates, 20 scan flip-flops), 0 moved, removed or resized; 240 nets rerouted (release 1.0: 32 added, 112 rerouted) | sign-off, frozen and goals |
| ECO timing | through the new cells, setup at SS and hold at FF in both modes | | setup +88.9 ps (walker compares +144.5), shift setup +5,206 ps, hold +15.3 ps (release 1.0: +87.4, +158.3, +8,837 and +16.3) | make eco-timing-report |
| position-stack depth | 16 to 48, planned 32 | 40 frames | 40 frames | run record "Position-stack depth for 50,000 placed cells" |

## Status

Both revisions are signed off at release 1.1 (commit a6daf4d), with no item
pending. The release run printed these checks as having nothing to judge, with
these reasons: antenna, "the kit has no antenna rules"; rebuilt, "no
[[rebuilt]] view is listed"; levels, "no macro is a hardened block with a gds
and no netlist"; faults, "no [[fault]] is listed for this run"; and, for the
base alone, frozen, "the configuration freezes nothing". A run that renews the
record prints record as not applicable ("21 figures were written to
runs/signoff.csv, not compared"). The project's own checks (scan shift through
every chain, the four-state run, the clock report, the layout report and the
floorplan check) pass on both layouts, as do the ECO revision's two
equivalence proofs, the proof that must not accept an edit without the
first-hop term, and the release 1.1 cases against release 1.0.

The base revision is the database that commit b4c85d0 builds, from the RTL
frozen at commit f603561, and it did not change for release 1.1. The ECO
revision is an edit of that routed database (eco/, and the specification's
section "Recursion stop (ECO revision)"), and awaits the core architects'
review. `make handoff` writes the hand-off views of both revisions, as the
integration notes describe.

Open and noted:

- The base revision holds no spare cells, so every ECO cell is a new cell on
  free or fill sites.
- The room kept for ECO cells between the tag SRAMs is not beside the hop
  loop, which the placer put south of bank 0, and it stayed empty: the ECO's
  cells went on free sites beside the nets they join. The base is frozen, so
  a later release of the base takes up both items.
- Release 1.1 uses 20 flip-flops (18 carry the lookup's index to the walker),
  where the plan had estimated two; the specification gives the reason.
- The proof that must not accept an edit without the first-hop term was
  refused with a trace (exit 1) in the release run, but ended undecided (exit
  2) in an earlier run of the same edit; the cause was not looked into. An
  undecided proof is never taken as a pass.
- The mutant draws of the sign-off pass at 30 of 30, but two review draws of
  the ECO revision's bench (seeds 2 and 4, commit 75b1e04) caught 26 and 27
  of 30. Their seven survivors lie outside the ECO's logic and are listed in
  the verification document with their reasons; five have no case yet.
- `make eco-cases-faults` (five faults planted in release 1.1's logic, each
  caught at commit 9751493) takes 24 minutes, so neither `make ci` nor
  `make signoff` runs it.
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
  block keeps 8.8 ps at FF.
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
