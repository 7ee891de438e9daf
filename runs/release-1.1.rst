Release 1.1: clean-checkout sign-off of both revisions
======================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
a6daf4d with an empty build folder, in 69 minutes on 6 threads. It built the
base revision to GDS, made the ECO revision from the base's routed database
with release 1.1's edit, ran ``signoff run --release`` on each, so that no item
could stand open, and ran the project's own checks on both layouts, the ECO's
two equivalence proofs, the proof that must not accept an edit without the
first-hop term, and the release 1.1 cases against release 1.0's ECO RTL.

.. code-block:: text

   PASS layout (129 s)
   PASS eco-layout (34 s)
   PASS signoff (1208 s)
   PASS signoff-eco (1356 s)
   PASS scan-shift (62 s)
   PASS xprop (1 s)
   PASS clock-report (367 s)
   PASS layout-report (8 s)
   PASS check-floorplan-routed (6 s)
   PASS eco-scan-shift (62 s)
   PASS eco-xprop (0 s)
   PASS eco-clock-report (384 s)
   PASS eco-layout-report (8 s)
   PASS eco-check-floorplan (5 s)
   PASS eco-rtl-equivalence (9 s)
   PASS eco-netlist-equivalence (20 s)
   PASS eco-netlist-equivalence-probe (39 s)
   PASS eco-cases-1.0 (469 s)
   signoff: 18 passed, 0 failed
   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held each revision's main figures to runs/signoff.csv and
passed (22 and 23 items). The ECO revision's row had been renewed by the whole
run with ``--record`` at commit c96bc46, and the base's row is release 1.0's,
which the release run gave again to the last digit.

=========================================  ===================  ===================  ===================
figure                                     base                 ECO, release 1.0     ECO, release 1.1
=========================================  ===================  ===================  ===================
setup WNS, func SS (ps)                    +80.8                +79.9                +81.2
hold WNS, FF (ps)                          +8.8                 +8.8                 +8.8
static drop, worst rail                    2.23%                2.23%                2.23%
power on the workload (mW)                 51.22                50.93                50.94
placed cells, cell area (um2)              52,283, 9,098        52,315, 9,103        52,373, 9,114
coverage, lines and branches               725/725, 189/189     729/729, 189/189     731/731, 189/189
mutants, all and control                   30/30, 20/20         30/30, 20/20         30/30, 20/20
cells added, moved (frozen check)                               32, 0                90, 0
nets rerouted (frozen check)                                    112                  240
clk_core registers (clock report)          12,405               12,407               12,425
=========================================  ===================  ===================  ===================

The release 1.0 column is the release run of commit d14ce33, with its
rerouted nets and register count from the run record of the first ECO
layout. The base's column is the same in both releases.

``make eco-cases-1.0`` ended with ``14 of 14 cases as required: 12 to fail on
release 1.0 and pass on release 1.1, 2 to pass on release 1.1``. The proof
that must not pass refused the edit without the first-hop term:

.. code-block:: text

   Found difference for PO: u_table.u_bank1.u_data0.u_ram.addr_in[7] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   equivalence verdict: NOT-EQUIVALENT (exit 1): the designs differ at
   u_table.u_bank1.u_data0.u_ram.addr_in[7] in frame 530; suspect cell _45045_ (OA331x1_ASAP7_75t_R)

In the earlier run of the same proof on the layout of commit d1bab36 the
verdict was undecided (exit 2), with a difference seen at the stop flag under
a guessed pairing. Why the two runs ended differently was not looked into.
The check passes on either verdict, because neither accepts the edit, and it
fails on the correct edit, whose proof is accepted.

Not checked by this run: ``make eco-cases-faults`` (run separately at this
commit, 5 of 5 planted faults caught in 17 min 44 s) and the hand-off views
(``make handoff-eco`` at this commit, 20 files in 9 minutes, register map check
passed). The DRC deck ran on 90 of the die's 450 windows, and markers in the 16
rules that stock blocks break too were not judged. Power, drop and paths
through the SRAMs are estimates.
