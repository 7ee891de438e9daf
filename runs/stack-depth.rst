Position-stack depth for 50,000 placed cells
============================================

The specification sets ``STACK_DEPTH`` (16 to 48 frames) to the value whose
layout comes nearest 50,000 placed cells. Three depths were synthesized and
globally placed on the outline of the 32-frame design (278.64 x 139.32 um),
each in a build folder of its own, with the depth given to synthesis as a
parameter override (``SYNTH_PARAMETERS=STACK_DEPTH=N``) on the RTL of commit
4f6650c.

The placed count is sign-off's placement figure: every placed standard cell
with a signal pin, so taps, fill and decap cells are left out and tie cells
are counted. It is taken from the DEF after global placement, with the scan
chains stitched and the scan_out gates added, as the floorplan check counts
it. The clock trees and timing repair add to it later.

=========================================  ===========  ===========  ===========
figure                                     32 frames    40 frames    48 frames
=========================================  ===========  ===========  ===========
cells after synthesis                      41,472       43,171       45,810
registers after synthesis                  11,359       12,537       13,705
cell area after synthesis (um2)            6,398        6,922        7,464
placed cells                               46,547       49,615       53,165
placed cell area (um2)                     7,913        8,599        9,324
utilization with macros, same outline      52.9%        54.7%        56.6%
setup WNS after placement, SS (ps)         +52.1        -77.6        -30.6
setup TNS after placement, SS (ps)         0            -1,103       -50
hold WNS at FF (ps)                        +2.1         +2.2         +2.1
SLVT share of placed cells                 6.7%         7.6%         9.3%
=========================================  ===========  ===========  ===========

Each eight frames add about 1,700 synthesized and 3,300 placed cells. At 40
frames the placement lies 385 cells under 50,000, against 3,165 over at 48,
so the RTL default is now 40 (commit 1ca4a39).

The setup misses at 40 and 48 frames are not in the stack. At 40 frames
the worst paths ran from the candidate queue's lines into the register
block's pending count and the output's credit count (-77.6 ps), and
synthesis had met them no better (-74 ps by its own estimate). These paths
are left to the timing repair after the clock tree.

The outline was then sized again for 40 frames at 50% starting utilization
and 2:1. Synthesis gives 6,922 um2 of cells, and the scan swap adds
0.073 um2 to each of the 12,533 flip-flops that have a scan twin, which
makes 7,837 um2. With the macros' 12,640 um2 the core is 530 rows
(143.10 um) high and 5,300 sites (286.20 um) wide.
