Release 3.0: a 1 GHz grade of the base on the same outline
==========================================================

Release 3.0 lays the base revision out again from release 2.0's RTL and
synthesized netlist, closed with clk_core at 1.0 ns, and signs the one layout
off at both 1.0 and 1.25 ns (specification, section "1 GHz grade"). The
outline, pins, pin order, SRAMs and spare pool are release 2.0's. The ECO
revision takes release 2.0's edit onto the new base's spares and is signed off
at both grades as well.

Starting point
--------------

Release 2.0's routed base, timed at 1.0 ns with the 1 GHz constraints and
extracted wires at SS (``signoff run`` of the slack group on its DEF, and
``make class-report`` on the same layout), missed setup by 171.3 ps, with a
TNS of -190.0 ns at 4,110 endpoints:

.. code-block:: text

   fail setup/func/SS: -0.17135 ns (at least 0), u_table.u_training.stage2_index[0]$_DFF_P_/QN
     to u_candidate_queue.lines[3][38]$_DFF_P_/D; 4103 of 26546 endpoints miss, by 190 ns in all
   class intake: worst -122.5 ps at u_intake.g_thread[0].g_frame[34].u_gate.u_icg/ENA, 2601 endpoints fail
   class output: worst -147.7 ps at u_output.credit_count[1]$_DFF_P_/D, 503 endpoints fail
   class table: worst -139.3 ps at u_table.u_bank0.write_count[2]$_DFF_P_/D, 578 endpoints fail
   class candidate_queue: worst -171.3 ps at u_candidate_queue.lines[3][38]$_DFF_P_/D, 340 endpoints fail
   class registers: worst -146.6 ps at u_registers.pending[48]$_DFF_P_/D, 88 endpoints fail

The ring's held request reached ``u_registers.response_data`` in 1,114 ps
against the crossing bound of 1.0 ns (-130.6 ps). Every failing path was in
LVT cells sized by a repair that aimed at 1.25 ns, with 1.4% of the cells
SLVT, and no class had more than 874 ps of logic, so the first aim was to
repair at the new period.

Attempts
--------

Synthesis at 1.0 ns with the flow at 1.0 ns gave +18.2 ps at global route and
+31.1 ps of setup at sign-off, with 6.8 ps of hold at FF. The synthesized
netlist then differs from release 2.0's, whose gate names the ECO edit reads,
so the ECO's training offer found no group of the recursion compare. That
layout was not kept.

Synthesis at 1.25 ns, as at the RTL freeze, keeps the netlist byte for byte
release 2.0's, and the flow then closes 1.0 ns by repair alone. The first such
run gave -37.1 ps at global route, all of it on paths from ``scan_en`` into
the clk_ring flip-flops' scan enables under the 1.0 ns crossing bound. The
flow frees ``scan_en`` only for hold repair, and no sign-off mode has the
path, so the flow's constraints drop that setup check. The next run had
+18.0 ps and two overflowed gcell edges at bank 0's south-west corner, where
the intake's west and south parts meet, at 70 to 85% of cells. A partial
blockage at 50% over a strip west of that corner gave +26.9 ps with no
overflow, and the routed layout signed off at +41.9 ps at 1.0 ns.

Its static drop at 1 GHz was 3.12% on VDD (19.6 mV), over the 3% limit, east
of bank 1, where the voltage along one row fell by 4 mV from an M5 strap to the
cells 8 um from it. The M5 straps went from 10.8 to 5.4 um, and the drop fell
to 2.71% on VDD and 2.33% on VSS, worst at bank 1's tag SRAM. That layout is
the base of release 3.0 (commit a9ef3e7, unchanged since).

==================================================  =========  ========  ================
run                                                 setup WNS  hold WNS  overflowed edges
==================================================  =========  ========  ================
release 2.0's layout at 1.0 ns, sign-off            -171.3 ps  +9.0 ps
synthesis and flow at 1.0 ns, global route          +18.2 ps   +10.0 ps  0
the same, sign-off                                  +31.1 ps   +6.8 ps
synthesis at 1.25 ns, flow at 1.0 ns, global route  -37.1 ps   +10.2 ps  1
scan_en setup into clk_ring dropped in the flow     +18.0 ps   +10.4 ps  2
partial blockage at the south-west corner           +26.9 ps   +10.1 ps  0
the same, sign-off                                  +41.9 ps   +8.4 ps
M5 straps at 5.4 um, global route                   +20.6 ps   +10.1 ps  0
the same, sign-off (release 3.0's base)             +44.8 ps   +8.4 ps
==================================================  =========  ========  ================

Worst path of each class
------------------------

``make class-report`` at SS on extracted wires, with the 1 GHz constraints:

========================  ===========================  ===========================  ============================
class                     release 2.0 at 1.0 ns        release 3.0 at 1.0 ns        fix
========================  ===========================  ===========================  ============================
intake                    -122.5 ps, frame 34's gate   +82.0 ps, frame 20's gate    sizing and SLVT: enable logic
                          (874 ps of logic, gate       (683 ps, gate clock 163 ps   from 874 to 683 ps
                          clock 166 ps early)          early)
candidate queue to        -147.7 ps, credit_count[1]   +44.8 ps, credit_count[2]    sizing and SLVT
output                    from cr_return[1]            from cr_return[0]
table                     -139.3 ps, bank 0's          +47.1 ps, bank 1's           sizing, buffering and SLVT
                          write_count[2] from          write_count[2]
                          stage2_index[0]
table to candidate queue  -171.3 ps, lines[3][38]      +52.4 ps, lines[1][22]       buffering and SLVT
                          from stage2_index[0]
registers                 -146.6 ps, pending[48]       +46.5 ps, pending[49]        sizing and SLVT
ring request crossing     -130.6 ps (1,114 ps)         +75.5 ps (908 ps)            sizing and SLVT
========================  ===========================  ===========================  ============================

No path needed an RTL change, a unit region, useful skew or a move of the
clock gates in the tree.

ECO revision
------------

The edit's gate names hold, since the synthesized netlist is release 2.0's.
On the first layout closed at 1.0 ns, the repair had rebuilt the XNOR of the
recursion compare's group for bit 33 as an XOR with an inverted input, and
the edit stopped at the missing net ``_19614_``. The edit now finds such a
group again by its fan-in (``net15611`` there), and the netlist proof passed
on that layout. On release 3.0's layout every group kept its name. The edit
takes 93 spares, one more INVx2 than on release 2.0's base, because one more
lookup register had no inverted copy in the new routing.

With the spare mapping of release 2.0, the ECO revision signed off at 800 MHz
with +249.6 ps, through the walker's stop logic. At 1.0 ns,
``make eco-timing-report-1g`` and a slack-only sign-off of the ECO's layout
with the 1 GHz constraints both found one endpoint short:

.. code-block:: text

   fail setup/func/SS: -0.00037 ns (at least 0), u_table.u_bank1.row_confidence[0]$_DFF_P_/QN
     to spare_hop_7/D; 1 of 26566 endpoints miss, by 0.00037 ns in all
   func SS max spare_hop_22 -0.4 spare_hop_7/D          (XOR2, first-hop compare of thread 1)
   func SS max spare_r0c4_16 -0.4 spare_hop_7/D         (AND5, first-hop compare of thread 1)
   func SS max net eco_training_offer_net 0.5 u_table.u_training.count[2]$_DFF_P_/D

The mapping took each new cell onto the free spare of its type nearest the
place that the edit gave it, one cell at a time. The AND5 of thread 1's
first-hop compare was placed from its XORs' places before they were mapped,
and by then the hop island's AND5s nearest that place were taken, so it went
to island r0c4, 0.2 um nearer than the hop island's free ``spare_hop_52`` and
17 um from the hop island. The path ran out to it and back. A trial mapping
that takes each cell from the nearest island with a free spare of its type
put all the walker's cells on the hop island (+26.0 ps there), but left the
training offer at +1.0 ps, through island r0c1. The offer's low line, whose
groups arrive last (input slacks +0.5, +2.6, +9.4 and +40.1 ps), had taken the
island's AND5 stand-in (69 ps), while the island's one AND4 (54 ps) had gone
to the high line, which had 57.6 ps to spare. Island r0c1 is the only one near
the offer's drivers and its load, so the detour to it stays.

The mapping now ranks the spares by island first (distance to the outline of
the island's cells), then its own type before the stand-in, then distance
(commit a374d3c). The low line then takes the AND4, and the report gives:

.. code-block:: text

   func SS max spare_r0c1_13 15.1 u_table.u_training.count[2]$_DFF_P_/D
   func SS max spare_hop_52 26.6 spare_hop_7/D

The edit still takes 93 spares, and the stage reroutes 211 nets against 214,
with its longest rerouted net 84.4 um against 103.8 um. The netlist proof, the
probe's refusal and its case, the frozen check and the mask check pass on the
new edit. The ECO revision then has a sign-off level of its own at 1 GHz,
``cgp_eco_1g``, with the 1 GHz limits, the ECO's design description at 1.0 ns
and the frozen table of ``cgp_eco``. Its whole sign-off with
``--record`` at commit 9ba7a90 gave SIGNOFF PASS with 29 checks passed:

.. code-block:: text

   setup_slack_ns=0.015081 hold_slack_ns=0.008407 power_mw=64.413 eco_cells_changed=0
   PASS  frozen       10 of 10 items passed
   SIGNOFF PASS cgp_eco_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its static drop is 2.70% (17.0 mV), and its mutants 29 of 30 over all
modules, the survivor being one of the base's two at 1.0 ns.

Release 2.0 against release 3.0
-------------------------------

Release 2.0's figures are from its recorded sign-offs and its run record.
Release 3.0's are from the whole sign-offs with ``--record`` of ``cgp``,
``cgp_1g`` on the layout of commit a9ef3e7 and of ``cgp_eco`` and
``cgp_eco_1g`` on the edit of commit 9ba7a90, ``make layout-report``, ``make
clock-report``, ``make class-report`` and ``make eco-timing-report`` (also with
``-1g``).

==========================================  ==================  ==================  ==================  ==================
figure                                      base 2.0            base 3.0            ECO 2.0             ECO 3.0
==========================================  ==================  ==================  ==================  ==================
setup WNS, TNS at SS, 1.25 ns (ps)          +78.7, 0            +294.8, 0           +57.5, 0            +265.1, 0
setup WNS, TNS at SS, 1.0 ns (ps)           -171.3, -189,998    +44.8, 0                                +15.1, 0
hold WNS at FF, TT, SS (ps)                 +9.0, +14.9, +24.7  +8.4, +14.1, +26.5  +9.0                +8.4, +14.1, +26.5
shift setup at SS (ps)                      +119.4              +325.5              +119.1              +325.5
placed cells                                53,775              55,846              53,775              55,846
hold buffers                                2,321               1,215
SLVT share of cells                         1.4%                15.2%               1.4%                15.2%
routed utilization                          54.0%               54.2%               54.0%               54.2%
clk_core insertion mean SS, TT, FF (ps)     294.7, 217.0,       320.8, 235.0,
                                            172.7               186.8
clk_core spread SS, TT, FF (ps)             34.1, 24.9, 23.3    41.0, 30.0, 25.5
clock gates ahead of their registers,                           69.0 to 145.2,
SS (ps)                                                         mean 108.0
clk_ring insertion mean SS (ps)             92.1                95.1
power, 800 MHz and 1 GHz (mW)               51.65               52.25, 64.79        51.36               51.93, 64.41
static drop, worst rail, 800 MHz and        2.42%, 3.12% with   2.18%, 2.71%        2.36%               2.18%, 2.70%
1 GHz                                       its grid at 1 GHz
router violations                           0                   0                   0                   0
spares taken, nets rerouted                                                         92, 212             93, 217
through the taken spares: setup SS                                                  +57.5, +12.7        +265.1, +13.5
1.25 ns, hold FF (ps)
==========================================  ==================  ==================  ==================  ==================

The threshold mix by unit, from ``make layout-report`` (the share of each
unit's cells that are SLVT; a cell without a unit's name counts in the unit
of the first named cell among its loads):

=================  ==========  ==========
unit               2.0         3.0
=================  ==========  ==========
intake             1.7%        15.4%
walker             0.0%        3.6%
training           2.6%        24.8%
banks              1.5%        20.0%
candidate queue    3.0%        30.1%
output             0.2%        10.3%
registers          0.8%        13.8%
ring node          1.6%        3.1%
clock tree         0.0%        0.0%
=================  ==========  ==========

Release 2.0's drop at 1 GHz (3.12%) is that of the first 1 GHz layout, which
had release 2.0's grid. The hold buffers and the shift setup follow from the
new placement and repair. Why fewer scan links missed hold before repair (20
against 306) was not traced.

Release run
-----------

The machine was replaced before the first release run, so every result was
rebuilt from the committed files into empty build folders. A fresh clone of
commit d316f04, the release with the former spare mapping, ran ``make
signoff SIGNOFF_ARGS=--release`` in 101 minutes on 6 threads and passed 25 of
25 steps: SIGNOFF PASS for ``cgp``, ``cgp_1g`` and ``cgp_eco`` (29, 29 and 30
checks passed, record 22 of 22, 22 of 22 and 23 of 23), and every own check.
Its base DEF was byte for byte the one of the recorded sign-offs (md5
c57a11cc), so the layout does not depend on the machine.

With the new spare mapping and the ``cgp_eco_1g`` level, a fresh clone of
commit 650a592 ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8``
in 111 minutes and passed 27 of 27 steps:

.. code-block:: text

   PASS layout (165 s)
   PASS eco-layout (41 s)
   PASS signoff (1220 s)
   PASS grade-1g-design (1 s)
   PASS signoff-1g (1111 s)
   PASS signoff-eco (1016 s)
   PASS eco-grade-1g-design (0 s)
   PASS signoff-eco-1g (1044 s)
   PASS scan-shift (65 s)
   ...
   PASS eco-netlist-equivalence-probe (6 s)
   PASS eco-cases-1.0 (666 s)
   PASS mask-check (61 s)
   PASS mask-check-1.1 (317 s)
   signoff: 27 passed, 0 failed
   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgp_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cgp_eco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 22 of 22 items for each base level and 23 of 23 for
each ECO level, so every main figure lies within the record's bounds of the
whole sign-offs with ``--record``. The base DEF was again byte for byte the
recorded one, and the ECO DEF the one of the ECO's record runs (md5 63660c1b).
The netlist proof passed, the probe without the first-hop term was refused at
``u_table.u_walker.stop_n[1]`` in frame 1, and the mask check found only M2 to
M7 and V1 to V6 changed. A CI rehearsal (``.ci/run`` on a clean clone with
an empty HOME) at commit ce0156a, which adds only the ECO picture to 650a592,
passed 12 of 12 steps in 18 minutes, and again at commit 3bec7f3, with the
README and this record, in 23 minutes.
