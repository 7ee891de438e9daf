Hold repair at its cause: scan chains along the clock tree's leaves
===================================================================

The first signed-off layout (run record "First whole sign-off of the routed
block", flow e687c0c) met hold at FF by 0.6 ps, and about 6,400 of its 56,992
placed cells were hold buffers. These runs took the same RTL (f603561) and
the same global placement through the clock trees, repair and global routing
again, each judged at global routing before detailed routing.

Cause
-----

The chains were stitched after the first global placement, in columns, with
the clock tree not yet built. Of the 12,405 clk_core flip-flops, 10,031 had a
chain neighbour on another leaf of the tree, and 141 clock gates split the
registers into branches whose mean arrivals at FF lie between 141.5 and
163.2 ps (``make clock-report``). Before repair at FF, counted by the tree
step on estimated wires (``4_1_cts_hold_before_repair.txt``):

=========================================  ===========  ===========
endpoints below zero                       columns      leaves
=========================================  ===========  ===========
scan inputs (SI)                           1,121        96
event registers (ev_* inputs)              77           77
ring node (ring_in_* inputs)               39           39
total                                      1,237        212
worst scan input (ps)                      -37.4        -25.7
=========================================  ===========  ===========

Fix
---

The chains are now stitched again once the tree stands, before repair
(flow/scan_restitch.tcl). Each chain keeps its flip-flops, its scan_in net and
its scan_out gate, and runs through them leaf by leaf: leaves in the order of
their mean position along the chain's path, flip-flops in path order within
a leaf. Neighbours on different leaves fell from 10,031 to 1,682. The inverter
pairs that repair had put on the old scan nets (10 cells) are removed. The
scan shift check now runs on the routed netlist with the chain report that
the restitch writes.

The event and ring inputs miss because their minimum input delay is 0 ps
against the registers' mean clock arrival, which the specification's port
budgets set; those endpoints keep their buffers.

Other changes tried
-------------------

Each was judged at global routing against the restitched flow with 5 ps of
hold margin:

=================================  ==========  ==========  ==========  ==========  ========
run                                endpoints   hold        setup WNS   hold WNS    overflow
                                   below 0     buffers     (ps)        (ps)        edges
=================================  ==========  ==========  ==========  ==========  ========
restitch, margin 5 ps              212         1,680       +59.1       +5.0        0
the kit's HB delay cells freed     189         1,662       +56.8       +6.2        1
tree skew bound 25 ps (from 40)    279         2,147       +32.5       +10.4       1
restitch, margin 10 ps (kept)      212         1,697       +59.1       +10.1       0
=================================  ==========  ==========  ==========  ==========  ========

The HB cells (HB1xp67 to HB4xp67, which the platform's don't-use list bars)
were freed for both repairs. Repair used 893 of them, and saved 18 hold
buffers (1%) and 362 placed cells at global routing, but one gcell edge
overflowed, so they stay barred. The tighter skew bound raised the tree's
insertion delay at SS from 275 to 339 ps, and with it the hold misses and
buffers, and cost 27 ps of setup, so the bound stays at 40 ps. Tree settings
do not reach the spread between the gated branches, which stayed at 21.8 ps
at FF with the restitch (21.6 ps before). A hold margin of 10 ps at global
routing took 17 more buffers than 5 ps and kept setup, so it is kept.

Sign-off's slack check on the restitched layout read +4.9 ps of hold at FF
with the 5 ps margin (the ring_in_data inputs, repaired to the margin), and
+8.8 ps with 10 ps (runs ``signoff-hold1`` and ``signoff-hold2``).

Before and after
----------------

Before is the first whole sign-off (flow e687c0c); after is the whole
sign-off of a fresh clone at commit b4c85d0 (run record "Clean-checkout
sign-off of the base revision"). Setup lost 18 ps at SS, at the same
cr_return[1] input path as before, and stays 81 ps above the limit; the shift
mode's worst setup path, from the ring node's request to the core's response
register, lost 46 ps and keeps 90 ps.

=========================================  ===============  ===============
figure                                     before           after
=========================================  ===============  ===============
hold endpoints below 0 before repair, FF   1,237            212
hold buffers, tree step                    3,566            696
hold buffers, global routing               2,867            1,001
placed cells                               56,992           52,283
cell area (um2)                            9,432            9,098
power on the workload (mW)                 51.2             51.2
hold WNS, FF (ps)                          +0.6             +8.8
hold WNS, TT (ps)                          +4.8             +16.8
hold WNS, SS (ps)                          +11.5            +24.9
setup WNS, func SS (ps)                    +98.4            +80.8
setup WNS, shift SS (ps)                   +136.5           +90.1
global-route overflow (edges)              0                0
router violations                          0                0
=========================================  ===============  ===============

Not checked: the restitched chains were not run through automatic test
pattern generation; the scan shift check flushes every chain only.
