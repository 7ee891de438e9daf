First routed layouts: SRAM clock offset, hold repair and bank 0's congestion
===========================================================================

These runs took the 40-frame design (RTL of commit f603561 from the third
run on) from global placement through the clock trees, timing repair and
global routing, on the 286.20 x 143.10 um core. Each was judged at global
routing, and only the last went on to detailed routing.

SRAM clock offset
-----------------

The register tree of clk_core was built with the SRAMs' clock pins taken off.
In the first run the SRAMs' own group was then built level with the
registers' mean arrival (296 ps at SS). The timing at that first tree, before
repair, was:

.. code-block:: text

   out of the SRAMs (SS)   u_table.u_bank1.row_data[118]/D           157.36 (MET)
   into the SRAMs (SS)     u_table.u_bank0.u_data0.u_ram/wd_in[126]  245.70 (MET)
   hold into SRAMs (FF)    u_table.u_bank0.u_tag.u_ram/wd_in[27]      -5.21 (VIOLATED)

Clocking the SRAMs early moves slack from the paths into them to the paths
out of them, and adds it to hold into them. An offset of 45 ps evens the two
setup slacks at about 200 ps and clears the hold miss, so the group now aims
45 ps ahead of the registers' mean. In the final layout the group is a delay
chain of three BUFx4 cells, a root, a driver for each bank and one for each
pair of facing clock pins, and its pins arrive between 228 and 243 ps at SS
against the registers' mean of 276 ps.

Hold repair
-----------

With a hold margin of 10 ps, repair after the tree found 8,247 endpoints and
inserted 9,495 hold buffers. The endpoints were of two kinds, counted before
repair at FF on the second run's placement:

==============================================  =========  =================
endpoints                                       below 0    worst (ps)
==============================================  =========  =================
scan inputs (SI) of flip-flops                  1,963      -19
ev_* inputs into the intake's event register    127        -28
scan_in ports                                   10         -20
==============================================  =========  =================

The ev_* misses follow from the 0 ps minimum input delay against the
registers' mean arrival. The scan misses come from chain neighbours that
hang on different leaves of the tree, and were densest where the intake's
flip-flops were packed. The margin is now 0 ps, since sign-off's hold
uncertainty of 8 ps is already in the constraints.

Congestion at bank 0
--------------------

Global routing overflowed in and around bank 0 in every run until the
intake had room of its own. The intake, with its two 40-frame stacks, did not
fit in the 30% of the spare width west of the band. Its flip-flops filled
bank 0's SRAM channels to half of their area and the rows under the bank,
while bank 1's channels stayed at a quarter. The horizontal layers there
(M2, M4 and M6; only M6 crosses the SRAMs) overflowed first.

===  ====================================  ========  =======  ========  =====  ========
run  change                                hold      hold     setup     hold   overflow
                                           endpts.   buffers  WNS (ps)  (ps)   edges
===  ====================================  ========  =======  ========  =====  ========
1    offset 0, hold margin 10 ps           8,247     9,495    (tree only)
2    offset 45 ps, margin 3 ps             3,369     7,805    +25.2     +6.1   60
3    margin 0, RTL f603561                 2,975     8,474    +28.1     +4.2   101
4    intake gets 50% of the spare width    1,509     3,722    +22.9     +2.7   30
5    SRAM channels held to 30%             1,618     4,932    +48.6     +4.4   125
6    channels held to 45%                  1,230     3,566    +65.0     +1.9   28
7    a tenth of M2, M4, M6 kept back       1,230     3,566    +75.9     +1.9   0
===  ====================================  ========  =======  ========  =====  ========

Setup and hold are the worst slacks on the global router's wires, setup at SS
and hold at FF. The route target's gate, which starts detailed routing only
from a global route without overflow, refused a copy of the global-route
summary that gave two overflowed edges. Run 5's limit emptied the channels to a tenth and moved the
intake's flip-flops into the rows above bank 0, which then overflowed. At
45% the last overflow (28 edges, one track each) was at the top of bank 0's
tag channel, which the router's own measure put at 101% of what detailed
routing can fill. The platform keeps a quarter of every layer's tracks back
from global routing; on the horizontal layers a tenth is now kept. A trial
with 15% on M4 and M6 left two edges, and one with 60% of the spare width
for the intake (and 10% for the output) left two edges in the rows above
bank 0, with 5,638 hold buffers, and was not kept.

Routed layout
-------------

Detailed routing of run 7 ended with no violation in the router's check.
Sign-off's slack, electrical and clocks checks passed on it
(``--only slack,electrical,clocks``). The SRAM group's nets were then renamed
apart from their buffers (commit 5fdb33e), and the flow ran again from the
clock trees to the same figures in the flow's own reports.

=========================================  ==============================================
figure                                     routed layout
=========================================  ==============================================
setup WNS, func SS                         +97.0 ps (cr_return[1] to the output's credit
                                           count); TNS 0
setup WNS, shift SS                        +136.3 ps
hold WNS, FF                               +0.1 ps (a scan input in the intake's stack)
hold WNS, SS                               +9.9 ps
clk_core insertion at SS, TT, FF           266, 194, 153 ps (mean over 12,405 registers)
clk_core skew at the registers, SS         42 ps; port skew 19 ps; clock slew 31 ps
SRAM group at SS                           216 to 234 ps, mean 38 ps ahead of the registers
clk_ring insertion at SS                   75 ps, 5 ps of skew over 132 registers
placed cells (sign-off's count)            55,994, of which 3,566 hold buffers
cell area, utilization                     9,352 um2; 54.2% with taps and macros
starting utilization (LEF areas)           50.7%
SLVT share of cells                        0.7%
global route overflow, router violations   0, 0
=========================================  ==============================================

The SRAM group lands 38 ps ahead of the registers' mean at SS, against the
45 ps aimed at: the tree step's estimates of the register tree and of the
SRAM group came out 10 ps and 8 ps later than the extracted wires give. Its
ten clock pins lie within 18 ps of each other.

Hold margin at global routing
-----------------------------

Sign-off's worst hold at FF, +0.1 ps, was a scan input in the intake's stack
fed straight from its chain neighbour on another clock gate's branch. The
repair at global routing then kept 5 ps in hand (commit e687c0c). It
inserted 2,867 hold buffers on 1,212 endpoints, and resizing and buffer
removal left the layout with 998 more cells. Global routing ended at +75.9 ps
setup and +5.0 ps hold without overflow, and detailed routing without
violations. Sign-off read:

=========================================  ===============  ===============
figure                                     margin 0         margin 5 ps
=========================================  ===============  ===============
setup WNS, func SS (ps)                    +97.0            +98.4
hold WNS, FF (ps)                          +0.1             +0.6
hold WNS, TT (ps)                          +3.7             +4.8
hold WNS, SS (ps)                          +9.9             +11.5
clk_core skew at the registers, SS (ps)    42               43
placed cells                               55,994           56,992
cell area (um2)                            9,352            9,432
utilization with taps and macros           54.2%            54.4%
=========================================  ===============  ===============

The worst hold endpoint at FF still had no hold buffer: the router's wires
had given it over 5 ps, and the extracted clock branches about 5 ps less.
Its launching and capturing flip-flops hang on two clock gates whose branches
arrive 27 ps apart at FF. Sign-off's slack, electrical and clocks checks
passed on both layouts, and the one with the margin is kept.

On 8 threads each stage took under a minute: synthesis 85 s, floorplan and
macros 40 s, global placement 28 s, resizing and legalization 19 s, clock
trees with repair 27 s (62 s beside a sign-off run), global routing 21 to
35 s, detailed routing 20 s, fill and final report 26 s, GDS 19 to 37 s.
