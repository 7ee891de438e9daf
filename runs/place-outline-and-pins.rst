First placements of the RTL: outline and pin placement
======================================================

The first synthesis of the complete RTL (commit e65eae8) gave 37,080 cells,
10,499 of them flip-flops, and 6,004 um2 of standard cells at the slow corner.
The scan swap adds 0.073 um2 to each of the 10,495 flops that have a scan twin,
so the scan netlist takes 6,769 um2. With the macros' 12,640 um2 at 50%
utilization the core is 278.64 x 139.32 um (516 rows of 5,160 sites), against
the planned 288 x 144 um.

In the first placement the stock flow placed the pins after a first global
placement without them. The intake and the output logic then settled in the
middle of the core, and the pins followed them to the corners of the west and
east edges. The worst path ran from the training pipeline's set index into the
32-bit increment of a counter in the register block:

.. code-block:: text

   Startpoint: u_table.u_training.stage2_index[0]$_DFF_P_
   Endpoint: u_registers.counters[351]$_DFF_P_
   ...   28 stages of logic, 1207.69 ps data arrival
         -24.97   slack (VIOLATED)

The pins are now placed with the floorplan, spread over their edges in a fixed
order (events west, requests and credits east, the ring, test pins and clocks
north, with each core scan chain's pins above its column), and the first global
placement, which the scan stitching follows, runs with them in place. The
second run also took in the RTL change of commit ca1b167, in which the
counters add their increments a cycle later.

=====================================  =================  =================
figure (SS, 5% derates, ideal clocks)  pins after cells   pins first
=====================================  =================  =================
flow commit                            d567b14            b0e624e
RTL                                    e65eae8            ca1b167
cells after global placement           41,768             43,972
cell area (um2)                        7,144              7,304
utilization with macros                51.0%              51.4%
setup WNS (ps)                         -25.0              +23.5
setup TNS (ps)                         -45.0              0
hold WNS at FF (ps)                    +2.2               +1.9
SLVT share of cells                    6.0%               6.8%
=====================================  =================  =================

In the second run the worst setup endpoints were scan_out[14] (+23.6 ps) and
the counters of the register block (+32 ps, from cr_return through the credit
excess count). A trial global route of the second placement after detailed
placement, at the platform's layer adjustment of 0.25, left 11 overflowed
tracks, the tightest spot at (82.1, 42.2) um in bank 0's second data channel
at 101% of capacity, and 26.5 ps of setup slack on routed estimates. The
channel widths (10.8 um for data pairs, 6.48 um for tags) stand.

The floorplan check passed on the second run. It failed, as it should, on the
placed stand-in used while the RTL was missing, whose cells fill only a third
of its core (utilization 32.6% against 45% to 56%), and on a copy of a later
placed DEF in which bank 0's data1 SRAM was turned to MY:

.. code-block:: text

   FAIL u_table.u_bank0.u_data1.u_ram faces its pins 0.00 um from another macro
   Error: check_floorplan.tcl, 237 floorplan check: 1 failures

The flow's own stops were each seen once as well: an SDC line naming a port
that does not exist (STA-0366 in the synthesis stage's log), two SRAMs made
to overlap (MPL-0041), VSS taken off every cell (47,241 supply pins
unconnected), and output delays removed from pf_* (86 unconstrained
endpoints).

Not checked here: the clock tree, hold at the SRAM inputs after the tree, and
detailed routing.
