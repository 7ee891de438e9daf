Matariki-CGP recursion-stop ECO
===============================

The recursion stop is made after netlist freeze, on the routed base database,
by a script that adds cells and reconnects pins (``eco/logic.tcl``). Macros,
pins, the power grid and the clock tree stay as they are. The behaviour of the
ECO revision is given in the specification (Matariki-CGP specification,
section "Recursion stop (ECO revision)"), and its RTL is the base RTL with
``eco/10-rtl.patch`` applied. This document gives the logic in terms of the
base netlist, how the script finds it, where the cells go, how they join the
clock tree and the scan chains, how the edit is proven, and what timing is to
be measured on the routed ECO database.

Instance and net names are those of the routed base database
(``build/cgp/final.odb``). Names that synthesis made (``_18301_``) are those of
the frozen synthesized netlist, which the routed database keeps. Names that the
placer and the repair made (``rebuffer*``, ``hold*``, ``net*``,
``clknet_leaf_*``) and the scan chain order belong to one routing of the base,
so the script never looks them up. It finds every object from a register, clock
gate or port name, or by its structure from one, and stops with an error that
names what it did not find.

Walker
------

Each thread gets a stop flag. Its flip-flop is loaded in every clk_core cycle
with "not (the walk continues and the next hop's index equals the hop index
register)", and in the next cycle its QN holds the thread's hop request back.

.. code-block:: text

   same[i]   = D(index[i]) == Q(index[i])          i = 0..8
             = XOR(D(index[i]), QN(index[i]))
   stop_n    = NAND(AND(same[0..4]), AND(same[5..8], hop_load), ~walk_start)
   stop      = QN(stop flop), D = stop_n
   request_n = OR(QN(hop_request), stop)

The RTL register is ``stop_n`` in the walker, so that the flip-flop holds the
register's own value, as synthesis keeps every register, and its QN is the
stop. The index flops are loaded through the hop clock gate, so their D pins
carry the index of the next line in every cycle, and the QN pins the
complement of the current index. ``hop_load`` (the clock gate's enable) is
``walk_start | walk_continue``, and ``walk_continue`` already excludes a
starting walk, so ``hop_load & ~walk_start`` is "the walk continues".

``request_n`` takes every load of the request flop's QN except the scan path.
These are the bank request terms, the arbiter terms and the inverter that feeds
the flop's own hold term. A stopped request therefore never asks for a bank,
and since it is not granted, the hold term clears it at the end of the cycle
unless a new walk of the thread loads it. The stop flag needs no
reset: it acts only through a request loaded in the cycle before, and the core
reset clears that request.

=================  ==================================  ==================================
thread             0                                   1
=================  ==================================  ==================================
index flops        ``u_table.u_walker.g_hop[0].``      ``u_table.u_walker.g_hop[1].``
                   ``index[0..8]$_DFF_P_``             ``index[0..8]$_DFF_P_``
index D nets       ``_31806_ _31814_ _31822_``         ``_31742_ _31750_ _31758_``
                   ``_31830_ _31837_ _31844_``         ``_31766_ _31773_ _31780_``
                   ``_31850_ _31856_ _31862_``         ``_31786_ _31792_ _31798_``
index QN nets      ``_02218_`` to ``_02226_``          ``_02209_`` to ``_02217_``
clock gate         ``g_hop[0].u_gate.u_icg``           ``g_hop[1].u_gate.u_icg``
hop_load           ``_18301_`` (AO331)                 ``_18306_`` (AO331)
walk_start         ``_18267_`` (AND4)                  ``_18284_`` (AND4)
~walk_start used   ``net2969`` (``rebuffer2969``,      ``net2970`` (``rebuffer2970``,
                   INVx2)                              INVx4)
request flop       ``u_table.u_walker.``               ``u_table.u_walker.``
                   ``hop_request[0]$_DFFE_PP_``        ``hop_request[1]$_DFFE_PP_``
request QN         ``_12437_``                         ``_12438_``
loads moved        ``_48393_/A _47924_/B _45017_/A``   ``_48417_/C _47922_/D _45019_/A``
scan path kept     ``hold11067/A``, to                 ``u_candidate_queue.``
                   ``u_table.u_bank0.``                ``lines[6][33]$_DFF_P_/SI``, which
                   ``last_data[102]$_DFF_P_/SI``       the stop flop's QN then takes
=================  ==================================  ==================================

The script finds these nets as follows:

- The clock gate and the index and request flops by name. Each index flop
  must be clocked from the clock gate's output through buffers alone.
- ``hop_load`` as the clock gate's enable.
- ``walk_start`` as the one input of the enable's driver whose fan-in reaches
  ``u_table.result_thread$_DFF_P_`` and no walker register, traced back through
  buffers and inverters with even parity to an AND gate.
- ``~walk_start`` as a net of odd parity in the buffer tree of ``walk_start``,
  the nearest to its root and then the one of fewest loads.
- The request flop's clock and scan enable, which must come from ``clk_core``
  and ``scan_en`` through buffers alone.
- The scan path as the loads of the request QN that are SI pins, or buffers and
  inverters that feed SI pins alone. There must be exactly one, and a repeater
  that feeds both a scan input and logic stops the script.

Training
--------

The offer is suppressed in the intake when the callee's line equals the
caller's. The offer already requires bits 47:37 of the two addresses to be
equal, so the ECO adds the compare of bits 36:6. The intake's compare for
direct recursion (``event_target == current.entry``) is built from per-bit
equalities that are AND-ed in groups, and eight of its nets cover bits 36:6
exactly:

================  ===========================================
net               equal bits of ``event_target`` and the entry
================  ===========================================
``_19935_``       6, 7, 15, 16, 24, 25, 34, 35
``_20730_``       10, 11, 12, 20, 21, 28, 29, 30
``_21047_``       8, 9, 17, 18, 19, 26, 27, 36
``_20252_``       13, 22
``_20014_``       23, 31
``_20093_``       14
``_20053_``       32
``_19614_``       33
================  ===========================================

No register name leads to these nets by a short path, so the script takes them
by their synthesized names and checks each one's fan-in. It must read exactly
the listed bits of ``u_intake.event_target`` and the same bits of the frames'
entry addresses (bit k of the entry is bit k+25 of a stored frame), and
otherwise only the top pointers and ``u_intake.event_thread``, so that no
recursion count or occupancy is folded into a group. Together the groups must
cover bits 36:6. The offer (``train_valid``) is the net ``_19252_`` from
``_50432_`` (AND3), whose fan-in must read bits 47 and 37 of the target and no
bit of 36:30. Its new value is
``AND(_19252_, NAND(AND4(first four groups), AND4(last four)))``, which takes
every load of ``_19252_`` (``rebuffer6431/A`` in the routed database).

NAND4 exists only in the sizes that the flow's don't-use list excludes
(``*xp*``), so the compare takes four cells rather than three. The
entry-address compare would take as many cells (with ``_20173_`` and
``_20394_`` for bits 5:0 in place of bits 14 and 32) but misses a call to
another address in the caller's line. An index compare would take twelve gates
and also drop callees of the caller's set. The compare cannot be made at the
training write, whose stages keep the caller's index, tag and region but not
its line.

Identification
--------------

The identification value changes from 0x43475001 to 0x43475002, so bit 0
clears and bit 1 sets. The ring node loads it into ``ring_out_data`` through
one gate for each bit. Bit 0's gate (``_70311_``, AO221) has a third term,
``_39130_`` (the identification read), and bit 1's gate (``_70313_``, AO32)
has none. The two gates trade their bit's inputs, the data input from
``ring_in_data`` and the held data bit, and the two flops trade their D nets,
so the gate with the identification term now loads bit 1. No cell is added.

==============================  ======================  ======================
pin                             base                    ECO
==============================  ======================  ======================
``_70311_/A1``                  ``net170`` (in bit 0)   ``net181`` (in bit 1)
``_70311_/B1``                  ``_39128_`` (held 0)    ``_39132_`` (held 1)
``_70313_/A2``, ``/A3``         ``net181``              ``net170``
``_70313_/B1``                  ``_39132_``             ``_39128_``
``ring_out_data[0]$_DFF_P_/D``  ``_39131_``             ``net10376``
``ring_out_data[1]$_DFF_P_/D``  ``net10376``            ``_39131_``
==============================  ======================  ======================

The script finds the two gates from the flops' D pins through buffers, tells
the data pins by their path to the ``ring_in_data`` port, the held pin by its
fan-in of exactly ``u_ring_node.held_data[k]``, and requires that every other
input is shared between the gates but for one term of bit 0's gate. The hold
buffer ``hold11015`` now sits on bit 0's path.

Cells
-----

=============================  ======================  =====  ============================================
cell                           type                    count  connection
=============================  ======================  =====  ============================================
``eco_walker_same{t}_{i}``     XOR2x2_ASAP7_75t_R      18     index D net, index QN net
``eco_walker_low{t}``          AND5x1_ASAP7_75t_R      2      same[0..4]
``eco_walker_high{t}``         AND5x1_ASAP7_75t_R      2      same[5..8], hop_load
``eco_walker_stop_n{t}``       NAND3x1_ASAP7_75t_R     2      low, high, ~walk_start
``u_table.u_walker.``          SDFHx1_ASAP7_75t_L      2      D stop_n, QN stop, CLK and SE as the request
``stop_n[t]$_DFF_P_``                                         flop
``eco_walker_request{t}``      OR2x2_ASAP7_75t_R       2      request QN, stop
``eco_training_line_low``      AND4x1_ASAP7_75t_R      1      ``_19935_ _20730_ _21047_ _20252_``
``eco_training_line_high``     AND4x1_ASAP7_75t_R      1      ``_20014_ _20093_ _20053_ _19614_``
``eco_training_other_line``    NAND2x1_ASAP7_75t_R     1      line_low, line_high
``eco_training_offer``         AND2x2_ASAP7_75t_R      1      ``_19252_``, other_line
=============================  ======================  =====  ============================================

The change adds 30 gates and 2 flip-flops (32 cells): 28 in the walker and 4 in
training. It reconnects pins of 13 existing cells: the six request loads, the
offer's load, the two scan successors of the stop flops
(``hop_request[0]$_DFFE_PP_`` and ``lines[6][33]$_DFF_P_``), and the two gates
and two flops of the identification value. Counting the new nets, it touches
94 nets. No gate is of a size that the flow's don't-use list excludes.

Proof
-----

Two equivalence proofs settle that the edit does what the RTL patch says,
including that the eight groups are pure address equalities, that
``hop_load & ~walk_start`` is "the walk continues", and the polarity of the
request and stop QN pins:

==============================================  ================================  ==========  =======
proof                                           run                               time        result
==============================================  ================================  ==========  =======
synthesized ECO revision against patched RTL    ``make eco-rtl-equivalence``      19 s        exit 0
edited routed base against synthesized ECO      ``make eco-netlist-equivalence``  32 s        exit 0
unedited routed base against synthesized ECO    the same job, base netlist        75 s        exit 1
==============================================  ================================  ==========  =======

Both are set up as the base's equivalence check: scan_en held at 0, scan_out
removed, the control rule off for the two clocks. The third run shows the check
failing on a netlist without the edit (the first difference at
``ring_out_data[0]``). The edited netlist was written, without fill, decap and
tap cells, from the base's routed database as it stood for these runs.
The testbench cases "recursion count 63", "entry in caller line" and "new walk
in flight" of the specification's section exercise the same paths in
simulation.

Placement
---------

The floorplan keeps an empty room for ECO cells between the banks' tag SRAMs,
16 by 12 um from (147.46, 68.40) to (163.46, 80.40) um. It is not beside the
hop loop. The placer put the hop registers south of bank 0: the index flops lie
at x 131.8 to 146.0 um and y 9.2 to 16.2 um, the request flops at (134.7, 23.0)
and (135.2, 21.9) um, and their clock gates at (138.8, 12.2) and (135.9, 10.8)
um, 68 to 89 um (Manhattan) from the room's centre. The training compare lies
at (103 to 108, 119 to 121) um, north of bank 0. Cells in the room would
stretch 36 index nets, both hop_load and walk_start nets and both request nets
by that distance, so every ECO cell goes on free and fill sites beside the nets
it joins, and the room stays free.

The script leaves each new cell at the centre of the pins it joins (the driver
of each input net and the loads of its output net, clock and scan enable pins
left out), with status PLACED and not legalized. The ECO stage (eco/stage.tcl)
takes out the fill and decap cells, locks every other cell, and lets the
detailed placer move the new cells alone to the nearest free sites. It then
places the fill again as the flow's fill step does, so that the remainders are
filled and the fill keeps its names wherever a gap is unchanged; the frozen
check of the ECO revision counts no fill cell as added, removed or moved.

In the base's ``final.def``, around the hop loop (x 128 to 147 um, y 5 to
32.4 um) decap takes 37% and fill 3.7% of the row length, in 424 runs at least
0.594 um long (an XOR2x2 or a NAND3x1, the widest new gates) and 161 at least
1.35 um long (an SDFHx1). Around the training compare (x 100 to 112 um, y 116.4
to 125 um) there are 77 and 21 such runs. The identification change needs no
site.

Clock tree and scan
-------------------

Each stop flop joins the clock leaf and the scan enable net of its thread's
request flop, and the tree is not changed otherwise. It goes into the request
flop's scan chain between two neighbours on that leaf: ahead of the request
flop when its scan predecessor shares the leaf, else behind it when its
successor does, else beside the nearest such pair on the leaf. Its SI takes the
net that fed the successor's SI, and its QN feeds the successor's SI. Nothing
else of the chain changes.

================  ==============================  ==============================
                  ``stop_n[0]``                   ``stop_n[1]``
================  ==============================  ==============================
clock leaf        ``clknet_leaf_32_clk_core``     ``clknet_leaf_69_clk_core``
leaf buffer       ``clkbuf_leaf_32_clk_core``     ``clkbuf_leaf_69_clk_core``
                  (BUFx12) at (135.2, 28.6) um    (BUFx12) at (135.5, 10.3) um
sinks before      27                              29
scan enable       ``net4506``                     ``net4508``
chain             9                               9
scan predecessor  ``u_table.u_walker.``           ``u_table.u_walker.``
                  ``hop_count[2]$_DFFE_PP_``      ``hop_request[1]$_DFFE_PP_``
scan successor    ``u_table.u_walker.``           ``u_candidate_queue.``
                  ``hop_request[0]$_DFFE_PP_``    ``lines[6][33]$_DFF_P_``
position          420th from ``scan_in[9]``       709th from ``scan_in[9]``
================  ==============================  ==============================

Chain 9 grows from 827 to 829 flops, and every other chain keeps its length.
Each QN-to-SI link inverts, so the two new links keep the chain's polarity end
to end, but the 288 flops between the two stop flops (positions 421 to 708 of
the ECO chain) shift in and out with one more inversion than in the base. The
chain description that the scan stitch writes for the base does not hold for
the ECO revision: the ECO stage must write it again, with the new lengths and
order, for the scan shift check and the test patterns.

Timing
------

The figures of the first issue of this plan were estimates on an earlier
routing of the base, with other cell sizes and with the new nets unrouted, and
are withdrawn. Timing is measured on the ECO stage's routed database, after
extraction, with the platform's NLDM Liberty, the sign-off's derate and
propagated clocks. Setup is checked at SS and hold at FF, each in two modes:
functional (clk_core at 1.25 ns, scan_en low) and scan shift (both clocks at
10 ns, scan_en high). The report covers every endpoint reached through every
touched net, which the script leaves in ``eco_touched_nets`` (94 nets), not
only the new paths:

==========================================  ==============================================
endpoints                                   through
==========================================  ==============================================
hop index D pins, both threads              index D nets, now also at the XOR inputs
hop clock gates' enable pins                ``_18301_``, ``_18306_``, now also at the
                                            AND5 inputs (enable checks usually have
                                            less slack than flop D pins)
both banks' ``read_hop`` and ``row_hop``    ``net2969``, ``net2970`` and the rest of
logic and the next-line multiplexers        each ``walk_start`` tree, whose loads grew
stop flops' D and SI pins                   the new walker cells, the scan predecessors
bank requests, arbiter, grants, SRAM        ``request_n`` nets from the OR2 gates, paths
address and enable pins, hop_request D      from both the request and the stop flops
scan successors' SI pins                    ``hop_request[0]/SI``, ``lines[6][33]/SI``
                                            (hold, from the stop flops on one leaf)
stack update (frames' recursion counts,     the eight group nets, now also at the AND4
positions, top and count)                   inputs
training queue and drop count               ``_19252_`` and the new offer net
``ring_out_data[0]`` and ``[1]`` D pins     the traded data and held inputs, and
(clk_ring)                                  ``hold11015`` now on bit 0's path
==========================================  ==============================================

Each group is reported with its base figure from the base's routed database in
the same session, so that a touched path that loses slack shows. A hold repair
after routing may add buffers on the two new scan links, and the stage counts
them with its own cells.

Cycle bounds
------------

No register is added to a loop. The stop flag is loaded in the cycle in which
the row register is used, as the request register is, so the hop loop (hop
index register, bank grant, SRAM, row register, next index) keeps its three
cycles, with one OR gate between the request flop and the arbiter. The path
from a call event to the first request does not pass through the walker's
request or the stop flag, so the bound of 7 cycles holds as in the base
revision, where the testbench's latency run measured a first request after 6
cycles and hops every 3 cycles.
