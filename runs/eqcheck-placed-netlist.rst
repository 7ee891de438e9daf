Equivalence of the placed netlist with the RTL
==============================================

The landing checks prove the placed netlist, scan chains included, equal to
the RTL with scan_en held at 0, scan_out removed from both designs and the
control rule off for the two clocks.

The first run on the complete RTL took the stage folder of synthesis as its
hints and ended after 18 min 50 s without an answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
   was found; name the reset, which may be rst_core_n=0, rst_ring_n=0

A trial on the synthesized netlist alone then reported a difference at
ring_out_data[33] in frame 32 of a trace in which both clocks rose together,
and the same difference with the resets named (mode reset, four cycles), with
x of the RTL taken as don't-care, and with either hint folder. In each of these
runs the reference was written from the RTL as it stood when the check started,
while the netlist came from an earlier synthesis. The RTL was being edited in
those minutes (the output stage, the counters and the ring node), so the two
designs need not have come from the same text: for the placed netlist the
counter change of commit ca1b167 landed between its synthesis and its
reference. The eqcheck target took the placed netlist that was on disk, so
nothing forced the two to match. It now goes through place first, whose
stages rerun only when their inputs changed.

From a fresh clone of commit 7954288 the check passed in 20 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; ... boxes, compared at their pins alone: 10

The same job with the stage folder in place of the hint folder passed in 18 s
on that commit. The cause of the earlier difference at ring_out_data[33] was
not traced further, and it was not seen again. The budget of the job is now 15 minutes.
