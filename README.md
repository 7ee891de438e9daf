# Matariki-CGP

Matariki-CGP is the call-graph instruction prefetcher of one server core. It
follows each thread's calls and returns from the branch unit, learns which
functions each function calls and in what order, and on every call requests
the first cache lines of the callees expected next from the L1I prefetch
queue, up to two lines a cycle over an 8-credit link. It is one flat hardened
block in ASAP7 with ten SRAM macros, about 50,000 placed cells, a
daisy-chained configuration ring on its own clock, and full scan. Its clk_core
runs at 800 MHz, the requirements' clock, or at 1 GHz in the faster speed
grade. It ships in two revisions: the base, and an ECO revision that adds a
recursion stop to the walker and to training. The base holds a pool of spare
cells, and the ECO revision is a metal-only change of it: it rewires spares
and adds no cell, so it changes the metal and via masks alone. From release
3.0 each revision is one layout, signed off at both grades.

![cells by unit](doc/cgp_units.png)

The routed base revision of the release 4.0 candidate (layout of commit 35eadd4), cells by unit: intake red, walker yellow,
training green, the banks' logic blue, the rest of the table purple, candidate
queue orange, output cyan, registers magenta, ring node lime, and repair,
clock and hold buffers grey. The ten SRAMs (light grey) stand in one band,
bank 0 west of bank 1, with their pin channels between them (picture made by
`make unit-picture`; the routed view with its wires is in the specification).

## Release 4.0, in progress

Main holds a candidate of release 4.0, which recovers power at 1 GHz and
repairs the ring node's handshake. Release 3.1 (commit 84a85b9) stays the
signed-off release; the release run of 4.0 has not been made.

- Each SRAM's clock pin is driven by a clock gate of its own, enabled from the
  bank's requests ahead of arbitration, which equal ce_in in every cycle
  (specification, section "SRAM clock gates"). The SRAM group of the clock
  tree drives the gates and keeps its early arrival at the SRAM pins.
- A power recovery pass after global routing returns sizes and threshold
  voltages where setup slack allows, and leaves the cells of the ECO's paths
  as they are (specification, section "Power recovery").
- Registers that hold through a feedback multiplexer are clocked through
  gates where the power report shows them worth it: the event counters, the
  output lanes and the filter valid bits.
- After a ring reset or an abort the ring node closes the core side of the
  handshake before its next core access, and loads the held request only as
  the request line rises, so that it never takes the acknowledge of a request
  it dropped (specification, section "Configuration ring"; run record "Ring
  node repair"). Every earlier release has the fault: after a ring reset, or
  after a core reset while a request was held, the next access could be
  answered with the previous access's data.
- `make power-groups` splits a sign-off power run by group, unit and SRAM, and
  `make sram-duty` counts each SRAM's enable duty on the workload.

- The intake holds each thread's top pointer one-hot beside the binary one,
  so the top frame is read without a decoder, and makes its entry compare in
  three parts whose line part is one kept net; the training queue takes the
  offer at its last gates. With these the ECO revision's edit masks the
  training offer in one gate and meets 1 GHz (run record "ECO revision at
  1 GHz: a base that reads its top frame one-hot").

Whole sign-off runs with `--record` (runs/signoff.csv), on one layout per
revision built by `make gds` and `make eco-gds eco-synth` at commit fd6d7e2
(base sources of 35eadd4, ECO edit of fd6d7e2). Later commits change
documents and records, and the chain reports' walk (ab972e7), after which
the placement stage gave a byte-equal placed DEF:

| level | verdict | setup at SS | hold at FF | power on the workload |
|---|---|---|---|---|
| `cgp` (800 MHz) | SIGNOFF PASS | +272.2 ps | +7.7 ps | 40.15 mW (goal 40.9) |
| `cgp_1g` (1 GHz) | SIGNOFF PASS | +22.2 ps | +7.7 ps | 49.69 mW (goal 50.5) |
| `cgp_eco` (800 MHz) | SIGNOFF PASS | +273.4 ps | +7.0 ps | 38.72 mW |
| `cgp_eco_1g` (1 GHz) | SIGNOFF PASS | +23.4 ps | +7.0 ps | 47.91 mW |

Each run's mutant draw caught 30 of 30 (control 20 of 20), with 100% of
lines and branches covered. The ECO's own checks on the same layouts pass:
both equivalence proofs and the probe's refusal, the mask check (V1 to V6 and
M2 to M7 changed), scan shift, the four-state run, eco-cases-1.0 (14 of 14),
and both hold repair cases (working at +30 ps: 20 endpoints short at
+13.4 ps, 22 spares in 2 rounds, +31.3 ps after with +28.6 ps of setup at
1.0 ns; refusing at 0.1 um).

Power on the workload, base revision (mW), from single-check runs of the
run record "Power recovery at 1 GHz" and the sign-offs named:

| layout | 800 MHz | 1 GHz | setup at SS, 1.0 ns |
|---|---|---|---|
| release 3.1 (84a85b9) | 51.80 | 64.19 | +44.8 ps |
| SRAM clock gates (859a2e5) | 40.32 | 49.88 | +53.1 ps |
| and the recovery pass (e462ec6) | 40.00 | 49.52 | +26.1 ps |
| and register clock gates (c23f2ef) | 40.00 | 49.48 | +28.2 ps |
| and the ring node repair (b13f9bb) | 40.29 | 49.79 | +34.9 ps |
| and the one-hot top pointers (35eadd4) | 40.15 | 49.69 | +22.2 ps |
| goal | 40.9 | 50.5 | |

Open for release 4.0:

- The release run (`make signoff SIGNOFF_ARGS=--release` from a fresh clone),
  the hand-off views, the routed picture with wires, the seed sweep and the mutant draws
  at seeds 2 and 4 have not been made on the candidate.
- The logic's own recovery gives 0.40 mW at 1 GHz on the candidate of c23f2ef
  (0.56 mW on a layout with the gates moved), against the 0.6 mW that the plan
  asks; layouts of nearly one netlist differ by up to 0.35 mW.
- Clock gates at the ends of their branches: moving each gate to its
  flip-flops' centre left its early clock as it was; cloning a gate for each
  cluster of its flip-flops was not tried.
- The route gate read the router's report of an extra iteration of global
  route as its end until commit f14d259, so the one to five gcell edges over
  capacity that the run record "Power recovery at 1 GHz" gives for some
  candidate layouts may not have been left at the end; those layouts were not
  routed again.
- The ring reset cases of the testbench at 10 and 20 ns pass on the RTL
  before the repair as well; at those periods only the unit test
  `ring_stress_test` reaches the fault (verification document, section
  "Known misses").
- The training unit's SLVT share was 32.0% on the candidate of c23f2ef, at its
  budget; it was not measured again.
- The ECO's scan unchaining script (`eco/unchain_spare_flops.py`, used by the
  netlist proof) still knows a chain's end by the name `scan_out_gate_`; the
  layout's repair rebuilt chain 4's gate under another name, and a spare
  flip-flop at the end of such a chain would be refused. No spare ends a chain
  on this layout.
- The edit's lookup-index step has no fallback when the lookup register's
  clock leaf has no scan link with room, which stopped it on one trial layout
  (run record "ECO revision at 1 GHz: a base that reads its top frame
  one-hot").

By group at 1 GHz, release 3.1 against the candidate of c23f2ef: SRAMs' stated
power 23.00 and 23.00, their clock pins 26.90 and 13.42, their other pins and
leakage 1.73 and 1.44, clock tree and gates 2.12 and 1.89, flip-flops 3.85 and
3.31, combinational cells 6.59 and 6.41.

## Release 3.1

Release 3.1 is commit 84a85b9. The RTL, netlist and both layouts are release
3.0's; both DEFs are byte for byte release 3.0's (md5 c57a11cc and 63660c1b).
The testbench draws each stimulus source from its own generator, so the 1.0
and 1.25 ns runs apply the same events (`make bench-digest`, in `make ci`);
`filter_after_reset` draws its functions in distinct sets; the model loads
both lanes at a core reset's first edge in both revisions, and the ECO bench
no longer relaxes its lane check; and new cases catch the survivors of the
other mutant draws. `make bench-seeds` runs every bench run of both revisions
with seeds 1 to 20 at both periods. The ECO flow has a hold repair stage that
wires free spares in on ECO paths short of hold (ECO plan, section "Hold
repair"); the release edit needs none.

A fresh clone of commit 84a85b9 ran `make signoff SIGNOFF_ARGS=--release
SIGNOFF_THREADS=8` in 262 minutes, with mutant draws beside it, and passed 31
of 31 steps: SIGNOFF PASS for `cgp`, `cgp_1g`, `cgp_eco` and `cgp_eco_1g`
(29, 29, 30 and 30 checks passed; record 22, 22, 23 and 23 items), the own
checks, both hold repair cases (working at +30 ps: 22 spares, +31.2 ps after;
refusing at 0.1 um with the path named), and all 880 seeded runs. The run
record "Release 3.1" gives the catch counts of every draw before and after,
the seed counts and the hold cases' figures.

## Release 3.0

Release 3.0 is commit 650a592. It adds a 1 GHz speed grade: the base is laid
out again from release 2.0's RTL and synthesized netlist, closed with clk_core
at 1.0 ns on the same outline, pins, pin order, SRAMs and spare pool, and the
one layout is signed off at 1.25 ns (`cgp`) and at 1.0 ns (`cgp_1g`)
(specification, section "1 GHz grade"). The ECO revision takes release 2.0's
edit onto the new base's spares and is signed off at both grades too
(`cgp_eco` and `cgp_eco_1g`).

A fresh clone of commit 650a592, with an empty build folder, ran
`make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8` in 111
minutes. It built both revisions and gave SIGNOFF PASS for `cgp`
(29 checks passed), `cgp_1g` (29), `cgp_eco` (30) and
`cgp_eco_1g` (30) under the release bars, with nothing open, and
passed the project's own checks on both layouts, the mask check, the ECO's
proofs, the probe that the proof must refuse, and the release 1.1 cases
against release 1.0 (27 of 27 steps; run record "Release 3.0: a 1 GHz
grade of the base on the same outline", section "Release run"). Its record
check held every main figure of the four levels to runs/signoff.csv, so the
figures below are the release's.

Release 2.0's layout, timed at 1.0 ns, missed setup by 171.3 ps at 4,110
endpoints. Synthesis still maps for 1.25 ns, so the netlist and the gate names
that the ECO edit reads stay release 2.0's, and the flow closes 1.0 ns by
sizing, buffering and SLVT cells (15.2% of the cells, against 32% allowed). A
partial placement blockage at bank 0's south-west corner cleared the global
route's overflow there, and M5 straps at 5.4 um in place of 10.8 brought the
static drop at 1 GHz from 3.12% to 2.71%. No path needed an RTL change. The
ECO's spare mapping now takes the nearest island first and a cell's own type
before its stand-in, which took the ECO revision at 1.0 ns from -0.37 ps to
+15.1 ps. The run record gives each attempt and the worst path of each class
before and after.

![routed base](doc/cgp_layout.png)

Release 3.0's routed base revision (picture made by `make routed-picture`).

![ECO spares](doc/cgp_eco_cells.png)

Release 3.0's spare islands: the 93 spares that the ECO revision takes in red,
the 527 left free in cyan, each drawn larger so that it shows, among the base's
cells (dark grey) and the walker's (ochre, under the hop island south of the
SRAM band, between the banks). The regular islands stand on an 8 by 4 grid,
in the channels where a grid point falls on an SRAM (picture made by
`make eco-picture`). Between the two revisions' GDS files only V1 to V6 and
M2 to M7 differ (`make mask-check`), and the check refuses release 1.1's pair, whose
added cells changed ten base layers (`make mask-check-1.1`).

## Release 2.0

Release 2.0 is commit dc601c3; the repository holds no tag for it. A fresh
clone of it ran `make signoff SIGNOFF_ARGS=--release` in 104 minutes, which
built both revisions and gave SIGNOFF PASS for `cgp` and `cgp_eco` at
800 MHz under the release bars (run record "Release 2.0: spare cells in the
base and a metal-only ECO revision"). It put 620 spare cells and 358 tie
cells in 33 islands into the base (specification, section "Spare cells"),
and made the ECO revision, with release 1.1's function and identification
value (0x43475003), a rewiring of 92 of those spares that adds, moves,
removes and resizes no cell. Its base had setup slack +78.7 ps at 1.25 ns
and missed 1.0 ns by 171.3 ps.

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

Figures are from the release run of commit 84a85b9 (release 3.1, the layouts
of release 3.0), whose record check held
each level's main figures to runs/signoff.csv, and from the project's own
reports on the same layouts (`make layout-report`, `make clock-report`, the ECO
stage's summary and `make eco-timing-report`), unless the row names another
run. Both grades of a revision are the same layout, so a figure given once
for a revision holds at both. Power, drop and paths through the SRAMs rest on
the SRAMs' stated power and typical-only timing views, so they are estimates.
The run record "Release 3.0" sets release 2.0's figures beside these.

| target | specification | base, 800 MHz (`cgp`) | base, 1 GHz (`cgp_1g`) | ECO, 800 MHz (`cgp_eco`) | ECO, 1 GHz (`cgp_eco_1g`) | run |
|---|---|---|---|---|---|---|
| clk_core | 800 MHz, or 1 GHz in the faster grade, at SS, 0.63 V, 100 C, 5% OCV, 38 ps setup uncertainty | setup slack +294.8 ps, TNS 0 | +44.8 ps, TNS 0 | +265.1 ps, TNS 0 | +15.1 ps, TNS 0 | sign-off, slack |
| hold | 8 ps uncertainty, at FF too | +8.4 ps at FF, +14.1 at TT, +26.5 at SS | the same | +8.4, +14.1, +26.5 ps | the same | sign-off, slack |
| clk_ring | 100 MHz, asynchronous to clk_core | met; crossings through synchronizers, bounded to one clk_core period | bounded to 1.0 ns | as the base | as the base | sign-off, slack and crossings |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF; shift setup +325.5 ps | the same | shift setup +325.5 ps | the same | sign-off, slack |
| port budgets | events 500 ps, credits 560 ps, requests 625 ps, ring 4 ns, others 40% | held by the constraints; port skew 15.7 ps at SS (limit 62.5) | the same times; 15.7 ps (limit 50) | 15.7 ps | 15.7 ps | sign-off, sdc and clocks |
| event throughput | one event per cycle | 1.000 events per cycle | 1.000 | 1.000 | 1.000 | bench run workload |
| peak requests | two lines per cycle | 2 | 2 | 2 | 2 | bench run workload |
| first request | at most 7 cycles | 6 cycles | 6 | 6 | 6 | bench run latency |
| hop loop | a hop every 3 cycles | 3 cycles | 3 | 3 | 3 | bench run latency |
| clock trees | built trees, skew and insertion at SS, TT and FF | clk_core insertion 320.8, 235.0 and 186.8 ps, spread 41.0, 30.0 and 25.5 ps; clk_ring 95.1, 69.2 and 54.4 ps; clock gates 69 to 145 ps ahead of their registers at SS | the same tree | the base's tree, frozen, with the same sinks | the same | make clock-report, sign-off frozen |
| SLVT share | at most 32% of cells | 15.2% (8,476 cells); 30.1% in the candidate queue, the most of any unit | the same cells | the same cells | the same cells | make layout-report |
| outline | 2:1, long axis west to east, 50% starting utilization, die at most 42,900 um2 from RTL freeze | core 286.20 x 143.10 um (2.00:1), die 290.52 x 147.42 um (42,828 um2), 54.2% routed | the same | the same outline and cells | the same | make layout-report, sign-off goals |
| size | about 50,000 placed cells, ten SRAMs | 55,846 placed, of which 620 spares and 358 tie cells; 43,888 synthesized | the same | 55,846 placed; 43,854 synthesized from the patched RTL | the same | sign-off placement, make layout-report |
| spare pool | spares for a metal-only ECO of release 1.1's size and one more | 33 islands (32 on an 8 x 4 grid, one beside the hop loop); 108 scan flip-flops in the chains | the same | 93 taken: 20 SDFHx1, 36 XOR2, 18 INVx2, 9 AND5, 3 AND2, 3 OR2, 2 AOI22, 1 AND4, 1 NAND2 | the same edit | make check-floorplan, the ECO stage's summary |
| layers | M1 to M7 signal, M8 and M9 power | no signal above M7 | the same | the same; M8, M9 and their vias unchanged | the same | sign-off, routing and frozen |
| static drop | 3% per rail, SRAMs at 2.0 and 1.2 mW (2.5 and 1.5 mW at 1 GHz) | 2.18% (13.7 mV) on the worst rail | 2.71% (17.0 mV) | 2.18% (13.7 mV) | 2.70% (17.0 mV) | sign-off, ir |
| power | (estimate on the workload) | 51.80 mW | 64.19 mW | 51.42 mW | 63.71 mW | sign-off, power |
| DRC, LVS | clean | 0 router violations, 0 DRC markers beyond a stock block's, LVS clean | the same | the same | the same | sign-off, routing, drc and lvs |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30 and 20 of 20 caught | 100%, 100%; 30 of 30 and 20 of 20 | 100%, 100%; 30 of 30 and 20 of 20 | 100%, 100%; 30 of 30 and 20 of 20 | sign-off, coverage and mutants |
| ECO size | at most 300 cells added or moved; none added, moved, removed or resized, base layers, macros, pins, grid and clock tree frozen | | | 0 added, moved, removed or resized; 217 nets rerouted (wires differ from the base's; 211 of them had pins changed); masks changed V1 to V6 and M2 to M7 | the same edit | sign-off, frozen and goals; make mask-check |
| ECO timing | through the taken spares and every net whose pins changed, setup at SS and hold at FF in both modes | | | setup +265.1 ps, shift setup +5,161.0 ps, hold +13.5 ps, longest rerouted net 84.4 um | setup +15.1 ps, shift setup +5,161.0 ps, hold +13.5 ps | make eco-timing-report, make eco-timing-report-1g |
| position-stack depth | 16 to 48, planned 32 | 40 frames | 40 frames | 40 frames | 40 frames | run record "Position-stack depth for 50,000 placed cells" |

## Status

Both revisions are signed off at both grades at release 3.1 (commit
84a85b9), as at release 3.0 (commit 650a592), with no item pending. Main's
later commits hold the candidate of release 4.0 (section "Release 4.0, in
progress"), whose whole sign-off runs are given there. The
paragraphs below are of release 3.1. The release run printed these checks as
having nothing to judge, with these reasons: antenna, "the kit has no antenna
rules"; rebuilt, "no [[rebuilt]] view is listed"; levels, "no macro is a
hardened block with a gds and no netlist"; faults, "no [[fault]] is listed for
this run"; and, for the base at both grades, frozen, "the configuration
freezes nothing". The project's own checks (scan shift through every chain,
spare flip-flops included, the four-state run, the clock report, the layout
report and the floorplan check) pass on both layouts, as do the mask
check and its own cases, its refusal of release 1.1's pair, the ECO
revision's two equivalence proofs, the proof's refusal of an edit without the
first-hop term and its acceptance of the correct edit, the spare unchaining
script's refusal of a spare with an open scan input, and the release 1.1
cases against release 1.0.

The base revision is built from the RTL frozen at commit f603561, synthesized
for 1.25 ns as at release 2.0, and laid out by the flow of release 3.0 with
clk_core at 1.0 ns and its spare pool. The ECO revision rewires that routed
database's spares (eco/, and the specification's section "Recursion stop (ECO
revision)"), and awaits the core architects' review. `make handoff` writes the
hand-off views of both revisions, with functional views at each grade, as
the integration notes describe.

Open and noted:

- The ECO revision's 1 GHz margin, +15.1 ps, is set by the training offer's
  run to island r0c1, the only island near its drivers and its load. Putting
  the latest group on the AND4's fastest pin would gain a few picoseconds,
  which the mapping cannot know without timing, and was not tried.
- A ring access takes ten clk_core cycles a handshake step at 1 GHz against
  eight at 800 MHz, since clk_ring stays at 10 ns; every other bench figure is
  the same cycle for cycle at both grades.
- A revision's two grades have timing views equal apart from the library name
  and one value at SS (under 0.0001 ps), because the layout, tree and arcs are
  the same and the period enters only the constraints. The chip's timing picks
  the grade by the constraints it reads.
- The base has 1,215 hold buffers against release 2.0's 2,321, mostly since
  20 scan links missed hold before repair against 306. Why fewer scan links
  missed on this tree was not traced.
- Each clock gate's clock runs 69 to 145 ps (mean 108 ps) ahead of its
  branch's registers at SS (`make clock-report`), and its enable loses that
  time; the repair sized the enable logic for it, and no gate was moved in
  the tree.
- The base's clk_core insertion grew to 320.8 ps at SS (release 2.0: 294.7)
  and its spread to 41.0 ps (34.1). The chip's clock must arrive with the
  latency of release 3.0's timing views.
- The reserve for a second change holds by count; by type, the seven nearest
  islands give 14 NAND2 and 14 XOR2 and 7 of each other gate type.
- `make eco-cases-faults` (five faults planted in release 1.1's logic) takes
  about 20 minutes, so neither `make ci` nor `make signoff` runs it.
- The seed 4 mutant draws leave cgp_intake.sv:334 at all four levels, and
  in `cgp_eco` also cgp_bank.sv:251. Both change no output by the argument in
  the verification document (section "Draws of release 3.1"), which no test
  can reach; the check's own proof gave no verdict within its limit for
  either in the ECO revision, and no proof of the project's own was run.
- The hold repair's working case takes about 35 minutes alone (81 beside the
  sign-off runs). Its failure paths other than the refusal (a setup miss
  after a round, a path still short after the last round, a router violation)
  have no case of their own. Its search distance is counted centre to centre.
- Power and drop are estimates, since the SRAMs' power is as stated and their
  timing views are typical only. The DRC deck ran on 90 of the die's 450
  windows, as the sign-off command chooses.
- With root, caller and callees all on one bank, the leaf-call loop drops 3
  training operations while learning (figure same_bank_training_drops), at
  both grades.
- The shift-mode timing views are written without the mode's case analysis,
  so that the scan ports have arcs; the chip holds scan_en and test_mode by
  its own.
- The block is flat, so flat timing across a hierarchy does not apply. The
  static drop is the block's own, and the chip-level drop above the bumps adds
  to it. A top that times the block flat reads its hold a few ps worse; the
  block keeps 8.4 ps at FF.
- Commit messages 0bebd2b and 3d47a8e name the team's simulator and
  equivalence tool; history is kept as it is.

## Building and testing

The test command is `make ci`. It runs the function sign-off of both
revisions (lock, design, bench and mutants, and coverage for the base),
the digest check that both periods apply the same events (`make bench-digest`)
and its refusal case,
the release 1.1 cases against release 1.0's ECO RTL (`make eco-cases-1.0`),
synthesis, the flow through global placement, the equivalence check of the
placed netlist against the RTL, the early sign-off of the placed design at
each grade (`cgp` and `cgp_1g`), the floorplan check and the register map
checks of both revisions, and ends with a line giving the number of steps
passed and failed. `make signoff` builds the base revision to GDS, then the
ECO revision from its routed database, and runs the whole sign-off of `cgp`,
`cgp_1g` and `cgp_eco` and the project's own checks on each layout, with the
ECO's equivalence proofs and the mask check. `make signoff` also runs the
hold repair cases, the release 1.1 cases and `make bench-seeds` beside the
sign-off runs. `make handoff` writes the
hand-off views of both revisions. `make signoff-function-1g` runs the
bench at 1.0 ns alone, `make class-report` gives the worst setup path of each
class of endpoint, and `make eco-timing-report-1g` times the ECO's paths at
1.0 ns.

The project needs the `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with its asap7 platform, Verilator, KLayout and the
team's synthesis, place-and-route, simulation and equivalence tools, whose
versions and uses are listed in [tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL of the base revision, one module per file, top `cgp` |
| tb/ | self-checking testbench, reference model and SRAM models |
| eco/ | the ECO revision: patches to the RTL and testbench, the netlist edit and its layout stage |
| tests/ | unit tests, lint, scan shift, X-propagation and register map checks |
| constraints/ | constraints of the functional mode at each grade and the scan shift mode, and the flow's |
| flow/ | flow settings and the floorplan, macro, pin, grid, scan, clock and routing scripts |
| scripts/ | the landing and sign-off sequences, the grade's design description, the register map and the pictures |
| tools/ | tool commands, the synthesis script and tool notes |
| signoff/ | sign-off configurations of both revisions and both grades, and the specification's limits |
| doc/ | specification, ECO plan, interface, integration notes, verification, design review |
| runs/ | table of runs and the records of the runs that decided something |
