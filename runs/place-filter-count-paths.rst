Placed timing of the filter-to-count paths
==========================================

At 40 stack frames the globally placed design missed setup at the slow corner
by 77.6 ps (run record "Position-stack depth for 50,000 placed cells"). The
worst paths started at the candidate queue's two head lines, ran through the
filter compare (two candidates against 32 filter entries and 4 output-queue
entries) and the accept decision, and ended in the counters' held increments
(``u_registers.pending``) and the credit count (``u_output.credit_count``).
The counters' own 32-bit add came next.

.. code-block:: text

   Startpoint: u_candidate_queue.lines[0][24]
   Endpoint: u_registers.pending[49]
   ...   about 30 levels of logic
         -77.6   slack (VIOLATED)

The output stage now works out, for each of the four accept patterns and from
registers and ``cr_return`` alone, the next credit count, the filter pointer,
the output-queue count and the drop and excess counts, and the accept bits of
the filter compare only select one pattern at the end. The counters add the
held increment to their low byte, and the carry selects the upper 24 bits or
those bits plus one, which are computed from the counter alone. Behaviour at
the ports and in the registers is unchanged, and the 12 bench runs pass.

Both placements below ran on the 278.64 x 139.32 um outline of the 32-frame
design, so that before and after share one outline, at the slow corner with
5% derates and ideal clocks.

=============================  ===========  ===========
worst path into (ps)           RTL 4f6650c  RTL f603561
=============================  ===========  ===========
u_registers.pending            -77.6        +107.1
u_output.credit_count          -72.4        +154.6
u_output.queue_lines           -27.0        +101.4
u_output.lane_line             -16.1        +146.6
u_registers.counters           +124.4       +127.3
whole design (WNS)             -77.6        +95.4
whole design (TNS)             -1,103       0
=============================  ===========  ===========

On the outline sized for 40 frames (286.20 x 143.10 um) the same RTL placed
at +59.0 ps, with the worst path in the position stack
(``u_intake.g_thread[0].g_frame[16].stored``), which this change did not
touch. Paths of the output stage and the counters were all above +117 ps
there.

Not checked here: the clock tree and routing, which follow in the flow's own
records.
