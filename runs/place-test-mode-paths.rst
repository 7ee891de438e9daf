Placement with test_mode's own paths cut in the flow
====================================================

With the complete RTL of commit 7954288 (40,145 cells and 11,359 flip-flops
after synthesis), the placed worst setup slack at SS was -20.9 ps. The path
started at the test_mode port, which the flow's constraints leave free, and
ran through the reset bypass of the core reset synchronizer into the
synchronous reset of the configuration registers:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk_core)
   Endpoint: u_registers.tune_threshold[1]$_DFFE_PP_
    500.00  500.00 ^ input external delay
   ...    (bypass mux, reset buffer tree, two AO32 gates)
          1206.80   data arrival time
           -20.87   slack (VIOLATED)

test_mode is a constant in both sign-off modes (0 in func, 1 in shift), so
that path is never timed at sign-off. The flow leaves test_mode free only so
that the scan_out gates are timed from the chains' last flip-flops. The flow's
constraints now cut the paths that start at test_mode. A first attempt that
also cut the paths from scan_en left every scan enable pin unconstrained, and
the flow stopped on its unconstrained-endpoint check, as intended.

==========================================  ===============  ===============
figure (SS, 5% derates, ideal clocks)       before           after
==========================================  ===============  ===============
flow commit                                 c553038          7954288
cells after global placement                44,857           44,611
cell area (um2)                             7,830            7,819
utilization with macros                     52.7%            52.7%
setup WNS (ps)                              -20.9            +67.1
setup TNS (ps)                              -20.9            0
hold WNS at FF (ps)                         +2.3             +2.2
SLVT share of cells                         4.6%             6.7%
==========================================  ===============  ===============

The worst setup paths after the change end in the register block's event
counters (counters[159] and counters[127] at +67 ps, counters[543] at +87 ps,
from cr_return through the credit excess count) and in the intake's stack
frames (stored[21] of several frames at +100 ps). The crossings' worst bound
is +156 ps (ring request address into the core's response data), and the
clk_ring paths have over 5 ns to spare.

Each target ran from a fresh clone of commit 7954288: synth 11 s, place 74 s
(of which global placement 23 s), check-floorplan 3 s, layout-picture 3 s.
The slacks rest on ideal clocks and placement estimates of the wires, and on
the SRAMs' single typical view, so they are estimates.

A later run of all landing targets from a fresh clone of commit 220ece7, with
the RTL of commit 112439e (41,472 cells after synthesis), gave +52.1 ps. Its
worst paths run from the candidate queue (lines[0][24]) through the filter
compare and the accept decision into the register block's pending counts
(+52.1 ps) and the credit count (+58.8 ps), and from the pending counts through
the 32-bit counter adds (+72.5 ps). The targets took: synth 15 s, place 92 s,
check-floorplan 5 s, layout-picture 3 s, early 257 s, and the equivalence
check 21 s.
