Release 2.0: spare cells in the base and a metal-only ECO revision
==================================================================

Release 1.1's base had no spare cells, so each ECO revision added cells and
needed every mask again. Release 2.0 lays the same frozen RTL out again with a
pool of spares (specification, section "Spare cells"), and takes release
1.1's edit onto those spares in metal alone (ECO plan, sections "Spares" and
"Masks"). The function and identification values of both revisions are
release 1.1's.

Base layout
-----------

The first layout put every island ahead of the first global placement, with
the hop island south of bank 0's tag SRAM, where the hop registers stood in
release 1.1. It routed, but the main global placement, now without the old ECO
room between the tag SRAMs, put the hop registers in the gap between the banks,
44 um from the island. The hop registers move by about 30 um between the first
and the main global placement (in release 1.1 from 149.1, 27.4 um to 135.8,
12.6 um), so the hop island is placed after the main global placement, where they
have settled, and its 12 flip-flops are spliced into the nearest core chain
links; the tree's restitch orders them with the rest. A partial blockage around
the island, as the old room had, stopped legalization (fixed cells under a
blockage), so the island itself stands at half density instead.

Placed after the main global placement, the regular islands pushed the logic
aside where it was already dense, and with one tie cell for each island row
global routing overflowed north of bank 0, on M2 beside islands r3c2 and r3c3,
where the tie nets ran across each row. The regular islands went back ahead of
the first global placement, so that the placer spreads the logic around them,
and one tie cell ahead of every two spares keeps each tie net a few sites long.
The global route then had no overflow.

=========================================  ================  ================  ================
run                                        setup WNS at GRT  hold WNS at GRT   overflowed edges
=========================================  ================  ================  ================
all islands before placement, hop island   +34.5 ps          +10.1 ps          0
at bank 0's tag SRAM, tie per row
all islands after the main placement,      +41.8 ps          +10.0 ps          4
tie per row
regular before, hop after, tie per row     +51.3 ps          +10.0 ps          9
the same, tie per two spares               +59.7 ps          +10.0 ps          0
=========================================  ================  ================  ================

The last layout is the base of release 2.0 (commit 9fc6d42), and the hop
island's centre lies within 1 um of the hop registers' (151.3, 21.2 against
151.8, 21.9 um). ``make layout-report`` gives the pool by type:

=====================  ===========  ============  =======
type                   per regular  hop island    total
                       island
=====================  ===========  ============  =======
SDFHx1_ASAP7_75t_L     3            12            108
INVx2_ASAP7_75t_R      2            10            74
BUFx2_ASAP7_75t_R      1            4             36
NAND2x1_ASAP7_75t_R    2                          64
NOR2x1_ASAP7_75t_R     1                          32
XOR2x2_ASAP7_75t_R     2            36            100
AOI22x1_ASAP7_75t_R    1            2             34
OAI22x1_ASAP7_75t_R    1                          32
AND2x2_ASAP7_75t_R     1            2             34
OR2x2_ASAP7_75t_R      1            2             34
AND4x1_ASAP7_75t_R     1                          32
AND5x1_ASAP7_75t_R     1            8             40
spares                 17           76            620
TIELOx1_ASAP7_75t_R    9 or 10      40            358
=====================  ===========  ============  =======

Each of the 32 regular islands (r0c0 to r3c7, row 0 in the south) holds its
kit, and the floorplan check found each within its reach of its grid point.
The spares and ties take 109.9 um2, which raises the starting utilization
from 50.7% to 51.0%.

ECO edit
--------

The first edit on the spares took the training offer's second AND4 from the
island north of the compare, 27 um away, and its path into the training count
had +21.2 ps of setup slack at SS. An AND5 whose fifth input joins its fourth's
net now stands in for an AND4, so all four offer gates come from the island
beside the compare (+57.5 ps). The inverters that drive the lookup's index to
the walker are left at their loads before the mapping, so that they come from
the hop island as the plan says.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are from its release run (commit a6daf4d) and its run
record, release 2.0's from the whole runs with ``--record`` (base at commit
9fc6d42, ECO at 67ef510), ``make layout-report``, ``make clock-report`` and
``make eco-timing-report`` on those layouts.

=========================================  ===============  ===============  ===============  ===============
figure                                     base 1.1         base 2.0         ECO 1.1          ECO 2.0
=========================================  ===============  ===============  ===============  ===============
spare pool (spares, tie cells, islands)    none             620, 358, 33     none             92 taken
placed cells                               52,283           53,775           52,373           53,775
starting utilization, without / with       50.7%            50.7% / 51.0%
spares
routed utilization                         53.6%            54.0%            53.6%            54.0%
clk_core sinks                             12,405           12,513           12,425           12,513
clk_core insertion mean SS, TT, FF (ps)    267.6, 195.4,    294.7, 217.0,
                                           154.5            172.7
clk_core spread SS, TT, FF (ps)            45.2, 36.3,      34.1, 24.9,
                                           33.7             23.3
core chain lengths                         826 to 827       833 to 845       826 to 836       833 to 845
cells added, moved, removed, resized                                         90, 0, 0, 0      0, 0, 0, 0
nets rerouted (frozen check)                                                 240              212
masks changed                                                                every mask       V1 to V6, M2 to
                                                                                              M7
setup WNS, func SS (ps)                    +80.8            +78.7            +81.2            +57.5
hold WNS, FF (ps)                          +8.8             +9.0             +8.8             +9.0
through the new cells or taken spares:                                       +88.9, +15.3,    +57.5, +12.7,
setup SS, hold FF, shift setup SS (ps)                                       +5,206           +5,162.7
longest rerouted net (um)                                                                     111.4
power on the workload (mW)                 51.22            51.65            50.94            51.36
static drop, worst rail                    2.23%            2.42%            2.23%            2.36%
=========================================  ===============  ===============  ===============  ===============

Spares taken by the ECO revision, by type: 20 SDFHx1, 36 XOR2x2, 17 INVx2 (8
for the lookup's inverted copies, 9 on the wire to the walker), 9 AND5x1 (one
standing in for an AND4), 3 AND2x2, 3 OR2x2, 2 AOI22x1, 1 AND4x1 and 1
NAND2x1: 66 from the hop island, the rest from seven regular islands (r0c1 to
r0c4, r1c3, r1c4 and r3c5). 528 spares stay free.

The base's clk_core tree has the 108 spare flip-flops as sinks, and its
insertion grew by 27 ps at SS while its spread fell by 11 ps; the tree builder
had more sinks spread over the core. The ECO's worst setup path is the
training offer through its spares (+57.5 ps), against +81.2 ps in release 1.1,
where its cells stood at the compare; the base's worst path is +78.7 ps. No
ECO path missed hold, so no spare buffer was taken. The longest rerouted net is
the chain net of the ``read_index[7]`` flip-flop (spare r1c3_0), whose QN now
also drives its wire inverter in the hop island, about 50 um away; the net
holds that new branch and the base's chain link. The shift mode leaves
77 of the report's paths untimed, tie nets, scan inputs of taken flip-flops
and bank address nets among them, where the mode's case analysis stops the
clock at clock gates; the functional mode leaves 54, all of them tie nets.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
dc601c3 with an empty build folder, in 104 minutes on 6 threads, of which the
first 24 shared the machine with a CI rehearsal of the same commit. It built
the base to GDS with its spares, made the ECO revision from the base's routed
database by the edit on spares, ran ``signoff run --release`` on each, so that
no item could stand open, and ran the project's own checks on both layouts,
the ECO's two proofs and the proof that must not pass, the release 1.1 cases
against release 1.0, and the mask check with its cases and its refusal of
release 1.1's pair.

.. code-block:: text

   PASS layout (206 s)
   PASS eco-layout (55 s)
   PASS signoff (1738 s)
   PASS signoff-eco (1677 s)
   PASS scan-shift (84 s)
   PASS xprop (2 s)
   PASS clock-report (529 s)
   PASS layout-report (11 s)
   PASS check-floorplan-routed (10 s)
   PASS eco-scan-shift (84 s)
   PASS eco-xprop (1 s)
   PASS eco-clock-report (518 s)
   PASS eco-layout-report (10 s)
   PASS eco-check-floorplan (7 s)
   PASS eco-rtl-equivalence (13 s)
   PASS eco-netlist-equivalence (12 s)
   PASS eco-netlist-equivalence-probe (46 s)
   PASS eco-cases-1.0 (812 s)
   PASS mask-check (97 s)
   PASS mask-check-cases (7 s)
   PASS mask-check-1.1 (349 s)
   signoff: 21 passed, 0 failed
   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held each revision's main figures to runs/signoff.csv (22 and
23 items), and the release gave the recorded figures again to the last digit:
its DEF files of both revisions are byte for byte those of the recorded runs.
The ECO revision's frozen check found 0 changes in each of its ten items
(base_layers, ports, pins, pin_order, outline, clock_tree, M8, M9, V7, V8), and
its goal ``eco_cells_changed`` was 0. Lines of the own checks:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 909 shifts each and 256 with test_mode low    (both revisions)
   spares: 978 cells in 33 islands, 1.82% of 53775 cells, 0 in use           (base)
   spares: 978 cells in 33 islands, 1.82% of 53775 cells, 92 in use          (ECO)
   equivalence verdict: NOT-EQUIVALENT (exit 1): the designs differ at
     u_table.u_bank1.u_data0.u_ram.ce_in in frame 528                        (the probe, refused)
   eco-cases-1.0: 14 of 14 cases as required
   MASK CHECK PASS: metal-only, metal and via layers that differ: M2 to M7, V1 to V6
   MASK CHECK FAIL: base layers differ: 1/251 well pin, 3/251 P_SUB pin, 10/0 GCut,
     11/0 Active, 16/0 LIG, 17/0 LISD, 18/0 V0, 88/0 SDT, 97/0 SLVT, 98/0 LVT
                                                                             (release 1.1, rebuilt in 255 s)

The clock reports of both revisions gave the clk_core figures of the table
above (12,513 registers; insertion 294.7, 217.0 and 172.7 ps; spread 34.1, 24.9
and 23.3 ps), the same for the ECO revision as for the base.

A CI rehearsal (``.ci/run`` on a clean clone of dc601c3 with an empty HOME)
passed 11 of 11 steps in 24 minutes. The same rehearsal at commit ab90908 had
failed the floorplan check at the place stage, whose chain report cut chains
short at repeaters (1 to 834 flip-flops); commit dc601c3 mended the report, and
the routed base's DEF came out byte for byte the same.

Not run or left
---------------

The hold repair by spare buffers is not scripted, since no path needed it. The
reserve for a second change was derived by count and by type, but no second
change was made. ``make eco-cases-faults`` was not run for this release, since
the ECO's function and patches are release 1.1's.
