First-hop stop: release 1.1 of the ECO revision
===============================================

Release 1.1 also stops the first hop of a walk when its index equals the
lookup's. The netlist edit (eco/logic.tcl at commit 50fa97c) was applied again
to the base's routed database by ``make eco-gds``, which printed "inputs
unchanged, kept" for all 16 base stages and ran only eco_1_edit, eco_2_report
and eco_3_gds.

The worktree's sources were checked out after the build folder's base netlist
was made, so make took ``build/cgp/synth.v`` as out of date. The first layout
therefore ran as ``make -o build/cgp/synth.v eco-gds``. A synthesis of the
current RTL into a scratch folder gave a netlist byte for byte equal to
``build/cgp/synth.v``, and the recursive make of ``make eco-scan-shift`` later
ran that synthesis once in place, with the same bytes, and kept every base
stage.

The edit
--------

=========================================  ===================  ===================
figure                                     1.0                  1.1
=========================================  ===================  ===================
cells added (stage summary, sign-off)      32                   90
cells removed, resized, moved (sign-off)   0, 0, 0              0, 0, 0
existing cells reconnected (edit log)      13                   28
nets whose wires the stage took off        94                   191
nets rerouted (sign-off's frozen check)    112                  240
new cells' legalization (stage log)        17.3 um in all       91.0 um in all,
                                                                at most 9.2 um
router violations in the passes            26, 8, 4, 0          93, 11, 9, 1, 0
placed cells (sign-off)                    52,315               52,373
=========================================  ===================  ===================

The 90 cells are 52 in the walker, 18 flip-flops and 15 inverters for the
lookup's index, 4 in training and one OR2 for the identification value. The
edit log (``make build/cgp_eco/edit/edited.v``) gave:

.. code-block:: text

   eco: 90 cells added, 28 cells reconnected, 191 nets touched
   eco: u_table.read_index\[8\]$_DFF_P_ on clknet_leaf_56_clk_core, between u_intake.lookup_index\[8\]$_DFF_P_ and u_table.result_region\[3\]$_DFF_P_ in its scan chain
   eco: u_table.result_index\[8\]$_DFF_P_ on clknet_leaf_32_clk_core, between u_table.u_bank1.read_hop\[1\]$_DFF_P_ and u_table.u_bank0.read_hop\[0\]$_DFF_P_ in its scan chain

The placer's only warning was ``DPL-9537 ... 6 cell(s) moved over 12 rows,
u_table.read_index\[8\]$_DFF_P_ by 9.2 um``. The scan links of
``read_index[4]`` and ``[8]`` reach east of bank 0's data SRAM 3, so the centre
of their pins fell on the SRAM, and the two flops and their inverters were
moved back into the channel west of it. No delay cell was needed.

Proofs
------

=====================================================  ==========  =========
run                                                    time        result
=====================================================  ==========  =========
``make eco-rtl-equivalence``                           17 s        exit 0
``make eco-netlist-equivalence``                       38 s        exit 0
the same check on 1.0's edit                           52 s        exit 1
=====================================================  ==========  =========

For the third run, 1.0's edit (``git show 4693ddc:eco/logic.tcl``) was run by a copy of ``eco/edit_netlist.tcl`` into
``build/cgp_eco/edit10``, and the check ran on that netlist:

.. code-block:: text

   make -o build/cgp_eco/edit10/edited.v eco-netlist-equivalence \
     ECO_EDIT=build/cgp_eco/edit10 ECO_CHECK_DIR=$(realpath build)/cgp_eco/check10

The failing run ended with:

.. code-block:: text

   Found difference for PO: ring_out_data[0] (index 0)
   diagnosis: registers without partner (none found): golden u_table.read_index[0]$_DFF_P_, ... and 14 more
   Verdict: NOT-EQUIVALENT (exit 1)

Timing through the new cells
----------------------------

``make eco-timing-report`` (extracted wires, 5% derate) times every cell that
the stage added, through its outputs and into the D and SI pins of each new
flip-flop.

======================================  ==========================  ==================================
figure                                  1.0                         1.1
======================================  ==========================  ==================================
setup, func SS, worst                   +87.4 ps, training offer    +88.9 ps, training offer to the
                                        to the queue's count        queue's count
setup, func SS, walker compares         +158.3 ps                   +144.5 ps, first-hop compare into
into the stop flags                                                 ``stop_n[1]``
setup, shift SS, worst                  +8,837 ps                   +5,206.4 ps, the OR2 into
                                                                    ``ring_out_data[1]`` (clk_ring)
hold, FF, worst (both modes)            +16.3 ps, ``stop_n[0]``     +15.3 ps, into
                                        to ``hop_request[0]/SI``    ``result_index[3]/SI``
hold, FF, lookup to read_index          no such path                +45.1 ps (bit 2)
hold, FF, read_index to result_index    no such path                +30.5 ps (bit 2)
======================================  ==========================  ==================================

.. code-block:: text

   func SS max worst 88.9
   shift SS max worst 5206.4
   func FF min worst 15.3
   shift FF min worst 15.3
   func FF min u_table.read_index[2]$_DFF_P_/D 45.1 u_table.read_index[2]$_DFF_P_/D
   func FF min u_table.result_index[2]$_DFF_P_/D 30.5 u_table.result_index[2]$_DFF_P_/D

The first layout of 1.1 (commit fa8dd49) ended the hop compare in an AND3 of
``low``, ``high`` and ``~walk_start`` and an AOI21 with the first-hop term.
The report gave ``func SS max eco_walker_hop1 79.3
u_table.u_walker.stop_n[1]$_DFF_P_/D``, and the flow's final report made that
path the worst of the layout (``worst slack max 48.95`` against the base's
68.05). The index D nets arrive last, and they passed an AND5, the AND3 and
the AOI21. The fix takes ``hop_load`` and ``~walk_start`` into an AND2 ahead of
``high`` and joins both compares in one AOI22 (commit 50fa97c). The same path
then had +146.0 ps, and the flow's final report read 68.05 again.

Sign-off figures
----------------

Every group but lock and the function groups, on the layout of commit 50fa97c:

.. code-block:: text

   signoff run signoff/cgp_eco.toml -j 4 --out build/signoff-eco11-layout --only \
     size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,\
     corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record


=====================================  ==================  ==================  ==================
figure                                 base                1.0                 1.1
=====================================  ==================  ==================  ==================
setup WNS, func SS (ps)                +80.8               +79.9               +81.2
setup WNS, shift SS (ps)               +90.1               +90.1               +90.1
hold WNS, FF / TT / SS (ps)            +8.8 / +16.8 /      +8.8 / +16.8 /      +8.8 / +16.8 /
                                       +24.9               +24.9               +24.9
clk_core registers (clock report)      12,405              12,407              12,425
clk_core insertion max, SS / FF (ps)   290.5 / 173.9       not recorded        290.6 / 174.0
power on the workload (mW)             51.2                50.9                50.9 (whole run)
static drop, worst rail                2.23% (14.07 mV)    2.23% (14.05 mV)    2.23% (14.06 mV)
                                                                               (whole run)
DRC, router violations                 clean, 0            clean, 0            clean, 0
=====================================  ==================  ==================  ==================

The base's clock figures come from ``make clock-report
CGP_BUILD=build/base-clock-check``, a folder holding only a link to the base's
``final.def``, so that both layouts were measured by the current clock report.
The 1.1 figures come from ``make eco-clock-report``.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 287 s
           note: clock_tree: frozen.except allows 20 changes
   PASS  slack        42 of 42 items passed, 917 s
   ERROR power        0 of 1 items passed, 1292 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 3127 ring cycle 391: pf_valid 01, model 00
   ERROR goals        2 of 5 items passed, 0 s
   FAIL  record       13 of 14 items passed, 0 s
           fail eco_cells_added_or_moved: 90, recorded as 32 (within 0.64)
   SIGNOFF FAIL cgp_eco (not signed off): 20 passed; failed: power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults; not run: lock, design, bench, coverage, mutants, gatesim

The 20 groups that passed are size, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, routing, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions.

Power and drop were not measured in this run. The bench of this tree models release 1.0,
and the workload stops where the model and the block first differ. The patched
RTL fails in the same cycle with the same line (``make bench-run-workload
BENCH_DIR=build/bench-eco11-rtl BENCH_SOURCES=<the ECO copy's RTL, models and
bench>``), so the cause is the model and not the layout. The goals check
passed ``eco_cells_added_or_moved`` (90, at most 300) and the die area, and
stopped on the three bench figures that only the bench group measures. The
record check holds 1.0's cell count, which this release changes by design;
runs/signoff.csv is renewed only by a whole run with ``--record``.

Whole sign-off
--------------

After the release 1.1 bench joined the layout, a whole run with ``--record``
on commit c96bc46 (``signoff run signoff/cgp_eco.toml -j 8 --record``, 20
minutes) passed every group and renewed the ECO revision's row of
runs/signoff.csv:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 184 s
           note: clock_tree: frozen.except allows 20 changes
   PASS  bench        16 of 16 items passed, 695 s
   PASS  power        4 of 4 items passed, 762 s
   PASS  ir           2 of 2 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================================  ===================  ===================
figure (whole sign-off)                     1.0, commit d14ce33  1.1, commit c96bc46
==========================================  ===================  ===================
cells added, moved (frozen)                 32, 0                90, 0
nets rerouted (frozen)                      112                  240
setup WNS, func SS (ps)                     +79.9                +81.2
hold WNS, FF (ps)                           +8.8                 +8.8
power on the workload (mW)                  50.93                50.94
static drop, worst rail (VDD)               2.23% (14.05 mV)     2.23% (14.06 mV)
placed cells, cell area (um2)               52,315, 9,103        52,373, 9,114
wire length (um)                            604,646              605,900
coverage, lines and branches                729/729, 189/189     731/731, 189/189
mutants, all and control                    30/30, 20/20         30/30, 20/20
==========================================  ===================  ===================

The 1.0 column is the recorded row that this run replaced. The worst VDD drop
stays at the bank 0 SRAM clock buffer, and VSS at bank 1's tag SRAM (1.87%).
Power rose by 0.01 mW with the 20 new flip-flops and 70 gates, beside the
41.5 mW that the estimate gives the SRAMs as stated.

Chains
------

On the layout of commit 50fa97c, the stage's chain report and ``make
eco-scan-shift`` (every chain flushed, ``SCAN SHIFT PASS: 16 chains, 900
shifts each and 256 with test_mode low``) agree on these lengths, and ``make
eco-check-floorplan`` passed (``scan flops 12553, plain flops 0``, ``floorplan
check passed``). ``make eco-layout-report`` gave 52,373 placed cells, 9,114
um2 of cells and 53.6% utilization.

=======  ======  ======  ======
chain    base    1.0     1.1
=======  ======  ======  ======
7        826     826     830
8        827     827     836
9        827     829     834
=======  ======  ======  ======

Every other chain keeps the base's length.

Not checked by the own timing report: the new cells' paths at TT (the
sign-off's slack check times every path at SS, TT and FF).
