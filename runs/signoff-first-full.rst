First whole sign-off of the routed block
========================================

The first routed layout (flow of commit e687c0c, RTL of commit f603561,
40-frame stacks) was taken through the whole sign-off twice.

The first run read a copy of that layout and stopped at the netlist reader in
every check that reads the routed netlist (equivalence, RTL match, structure,
crossings, gate-level simulation, power and drop), and the parasitics check
found 12 unannotated nets:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 27 s
           error run: yosys exited with 1: .../layout/final.v:242430: ERROR: Cannot add
           cell `\sram_clock_bank0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 556 s
           fail SS: 12 of 57325 loaded nets have no or partial parasitics (unrouted or open?):
           sram_clock_bank0, sram_clock_bank0_leaf0, ...

The SRAM clock group's script created each buffer and its output net under one
name, which a Verilog netlist can't hold. The nets now carry the suffix
``_clock`` (commit 5fdb33e). The other 20 checks of that run passed,
routing, DRC and LVS among them.

The second run, on the layout rebuilt with that change, passed every check:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 381 s
   PASS  gatesim      24 of 24 items passed, 1174 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 1490 s
           note: 41375 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1500 s
   SIGNOFF PASS cgp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================================  ===============
figure                                   second run
=======================================  ===============
setup slack, SS (ns)                     +0.098
hold slack, FF / TT / SS (ns)            +0.0006 / +0.0048 / +0.0115
clk_core skew, insertion at SS (ns)      0.043, 0.265
port skew (ns)                           0.019
placed cells                             56,992
cell area (um2)                          9,432
utilization (%)                          54.4
power, workload at SS (mW)               51.2 (SRAMs 41.5)
static drop, worst rail (%)              2.18 (13.7 mV)
router violations, DRC markers           0, 0
coverage, lines and branches (%)         100, 100
mutants caught, all and control (%)      100, 100
=======================================  ===============

The run took 25 minutes on 8 threads and wrote runs/signoff.csv, against which
later runs are held.

Hold at the fast corner passes by 0.6 ps. Most of the 6,400 hold buffers serve
scan paths between flip-flops on different clock-gate branches. The drop and
power rest on the SRAMs' stated power and typical-only timing views, so they
are estimates. The DRC deck ran on 90 of the die's 450 windows.
