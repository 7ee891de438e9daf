Release 1.0: clean-checkout sign-off of both revisions
======================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
d14ce33 with an empty build folder. It built the base revision to GDS, made
the ECO revision from the base's routed database, ran ``signoff run --release``
on each, so that no item could stand open, and ran the project's own checks on
both layouts. The own checks passed on both, with the ECO revision's clock tree
reaching 12,407 registers of clk_core against the base's 12,405.

.. code-block:: text

   PASS layout (243 s)
   PASS eco-layout (65 s)
   PASS signoff (2061 s)
   PASS signoff-eco (2324 s)
   PASS scan-shift (103 s)
   PASS xprop (1 s)
   PASS clock-report (704 s)
   PASS layout-report (15 s)
   PASS check-floorplan-routed (10 s)
   PASS eco-scan-shift (94 s)
   PASS eco-xprop (1 s)
   PASS eco-clock-report (680 s)
   PASS eco-layout-report (11 s)
   PASS eco-check-floorplan (10 s)
   signoff: 14 passed, 0 failed (105 min in all)
   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each run's main figures with runs/signoff.csv and
passed (22 and 23 figures), so the figures of the README's targets table, which
come from the recorded runs, are this release's.

=========================================  ===================  ===================
figure                                     base                 ECO
=========================================  ===================  ===================
setup WNS, func SS (ps)                    +80.8                +79.9
hold WNS, FF (ps)                          +8.8                 +8.8
static drop, worst rail                    2.23%                2.23%
power on the workload (mW)                 51.2                 50.9
placed cells, cell area (um2)              52,283, 9,098        52,315, 9,103
coverage, lines and branches               725/725, 189/189     729/729, 189/189
mutants, all and control                   30/30, 20/20         30/30, 20/20
cells added, moved (frozen check)                               32, 0
=========================================  ===================  ===================

Not checked by this run: the DRC deck ran on 90 of the die's 450 windows, and
markers in the 16 rules that stock blocks break too were not judged. Power,
drop and paths through the SRAMs are estimates.
