Clean-checkout sign-off of the base revision
============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit b4c85d0
with an empty build folder: the flow from synthesis to GDS, the whole
sign-off, and the project's own checks. This database is the base revision,
which the recursion-stop ECO starts from. A second sign-off (the ECO
revision's) ran beside it for most of the time, so the durations are longer
than a run alone takes.

.. code-block:: text

   PASS layout (265 s)
   PASS signoff (2493 s)
   PASS scan-shift (114 s)
   PASS xprop (1 s)
   PASS clock-report (751 s)
   PASS layout-report (15 s)
   PASS check-floorplan (4 s)
   signoff: 7 passed, 0 failed
   SIGNOFF PASS cgp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures are in runs/signoff.csv. The layout is the same, byte for
byte in its DEF, as the one built step by step in the working tree from the
same flow, so the runs are repeatable.

=========================================  =========================================
figure                                     value
=========================================  =========================================
setup WNS, func SS / TT / FF (ps)          +80.8 / +270.9 / +372.3
setup WNS, shift SS (ps)                   +90.1
hold WNS, SS / TT / FF (ps)                +24.9 / +16.8 / +8.8, both modes
power on the workload (mW)                 51.2, of which the SRAMs 41.5
static drop, worst rail                    2.23% (14.1 mV)
placed cells, cell area                    52,283, 9,098 um2 (53.6% of the core)
die                                        42,828 um2 (goal: at most 42,900)
clk_core insertion, SS / TT / FF (ps)      267.6 / 195.4 / 154.5, spread 45.2 / 36.3 / 33.7
clock-gate branches, spread of means (ps)  42.5 / 28.3 / 21.8 (141 gates)
SRAM group ahead of the registers, SS      40 ps (mean 227.6 against 267.6)
clk_ring insertion, SS / TT / FF (ps)      75.8 / 55.0 / 42.9
SLVT share                                 0.7% (384 cells)
=========================================  =========================================

The six checks with nothing to judge gave these reasons:

=========  ==========================================================
check      reason printed
=========  ==========================================================
frozen     the configuration freezes nothing
antenna    the kit has no antenna rules
rebuilt    no [[rebuilt]] view is listed
levels     no macro is a hardened block with a gds and no netlist
faults     no [[fault]] is listed for this run
record     20 figures were written to runs/signoff.csv, not compared
=========  ==========================================================

Not checked by this run: the DRC deck ran on 90 of the die's 450 windows, as
the sign-off command chooses, and 43,931 markers in 16 rules that stock blocks
break too were not judged. Power, drop and paths through the SRAMs rest on
their stated power and typical-only timing views, so they are estimates.
