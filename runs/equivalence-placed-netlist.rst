Equivalence of the placed netlist with the RTL
==============================================

The landing checks prove the placed netlist, scan chains included, equal to
the RTL with scan_en held at 0, scan_out removed from both designs and the
control rule off for the two clocks.

The first run on the complete RTL took the stage folder of synthesis as its
hints and ended after 18 min 50 s without an answer, having found no relation
between the registers of the two designs. A trial on the synthesized netlist
alone then reported a difference at ring_out_data[33] in frame 32 of a trace
in which both clocks rose together, and the same difference with the resets
named (four cycles of reset), with unknown values of the RTL taken as free,
and with either hint folder.

In each of these runs the reference was written from the RTL as it stood when
the check started, while the netlist came from an earlier synthesis. The RTL
was being edited in those minutes (the output stage, the counters and the ring
node), so the two designs need not have come from the same text: for the
placed netlist the counter change of commit ca1b167 landed between its
synthesis and its reference. The make target took the placed netlist that was
on disk, so nothing forced the two to match. It now goes through place first,
whose stages rerun only when their inputs changed.

==========================  =====================  ==========  ========
netlist                     RTL                    result      time
==========================  =====================  ==========  ========
placed, stage hints         working tree, 16:36    no answer   18 min 50 s
synthesized, hint folder    working tree, 16:57    difference  2 min 12 s
placed, hint folder         commit 7954288         equal       20 s
placed, stage hints         commit 7954288         equal       18 s
placed, hint folder         commit 220ece7         equal       21 s
==========================  =====================  ==========  ========

The cause of the earlier difference at ring_out_data[33] was not traced
further, and it was not seen again. The job's budget is now 15 minutes. The
checker's own lines for these runs are kept with the tool notes.
