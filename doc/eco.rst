Matariki-CGP recursion-stop ECO
===============================

The recursion stop is made after netlist freeze, on the routed base database,
by a script that adds cells and reconnects pins. Macros, pins, the power grid
and the clock tree stay as they are. The behaviour of the ECO revision is
given in the specification (Matariki-CGP specification, section "Recursion
stop (ECO revision)"). This document gives the logic in terms of the base
netlist, where the cells go, how they join the clock tree and the scan chains,
and the timing of the new paths.

Net and instance names are those of the frozen synthesized netlist. Where the
routed database differs (buffers that the placer removed or added), both are
given.

Walker
------

Each thread gets a stop flag. It is loaded in every clk_core cycle with "the
walk continues and the next hop's index equals the hop index register", and in
the next cycle it holds the thread's hop request back.

.. code-block:: text

   same[i]   = D(index[i]) == Q(index[i])          i = 0..8
             = XOR(D(index[i]), QN(index[i]))
   stop_n    = NAND(same[0..8], hop_load, ~walk_start)
   stop      = QN(stop flop), D = stop_n
   request_n = OR(QN(hop_request), stop)

The index flops are loaded through the hop clock gate, so their D pins carry
``set_index`` of the next line in every cycle. While no walk starts, that is
the next hop's line, so the D pins are the next index and the QN pins the
complement of the current one. ``hop_load`` (the clock gate's enable) and
``~walk_start`` together give "the walk continues", because ``walk_continue``
already excludes a starting walk but is not a net of its own.

``request_n`` takes every load of the request flop's QN except its scan
successor. The loads are the bank request terms, the arbiter terms
(``~hop_request[0]`` for thread 1, and the training read and write grants) and
the inverter that feeds the flop's own hold term. A stopped request therefore
never asks for a bank, and since it is not granted the hold term clears it at
the end of the cycle. The stop flag needs no reset: it acts only through a
request loaded in the cycle before, and the core reset clears that request.

=================  ===================================  ===================================
thread             0                                    1
=================  ===================================  ===================================
index flops        ``u_table.u_walker.g_hop[0].``       ``u_table.u_walker.g_hop[1].``
                   ``index[0..8]$_DFF_P_``              ``index[0..8]$_DFF_P_``
index D nets       ``_31806_ _31814_ _31822_``          ``_31742_ _31750_ _31758_``
                   ``_31830_ _31837_ _31844_``          ``_31766_ _31773_ _31780_``
                   ``_31850_ _31856_ _31862_``          ``_31786_ _31792_ _31798_``
index QN nets      ``_02218_`` to ``_02226_``           ``_02209_`` to ``_02217_``
hop_load           ``_18301_``, enable of               ``_18306_``, enable of
                   ``g_hop[0].u_gate.u_icg``            ``g_hop[1].u_gate.u_icg``
walk_start         ``_18267_`` from ``_49447_`` (AND4)  ``_18284_`` from ``_49464_`` (AND4)
~walk_start        ``_18299_`` from ``_49479_``         ``_18304_`` from ``_49484_``
request flop       ``u_table.u_walker.``                ``u_table.u_walker.``
                   ``hop_request[0]$_DFFE_PP_``         ``hop_request[1]$_DFFE_PP_``
request QN         ``_12437_``                          ``_12438_``
loads moved        ``_48393_/A _47924_/B _45017_/A``    ``_48417_/C _47922_/D _45019_/A``
load kept (scan)   ``hold14348/A``                      ``u_table.u_bank0.g_entry[0].``
                                                        ``data[8]$_DFF_P_/SI``
=================  ===================================  ===================================

``walk_start[t]`` is found by its structure: an AND4 of the thread select
(``result_thread``), the walk enable, depth not zero (``_18135_``) and the
lookup's candidate 0 (``_18150_``), whose loads are the clock gate's enable
term, both banks' ``read_hop`` and ``row_hop`` logic and the next-line
multiplexers. In the synthesized netlist it reaches the banks through
``_49480_`` and ``_49485_`` (BUFx5, nets ``_18300_`` and ``_18305_``) and the
inverters ``_49479_`` and ``_49484_``. The routed database has no ``_18300_``
or ``_18305_``: their loads hang on ``_18267_`` and ``_18284_`` and on
rebuffers (``rebuffer2968``, ``rebuffer7164``, ``rebuffer2970``). The ECO uses
only ``_18299_`` and ``_18304_``, which both databases have.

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

These groups were found by simulating the intake's compare cone with random
addresses, each address equal to the entry but for one bit. The offer
(``train_valid``) is the net ``_19252_`` from ``_50432_`` (AND3). Its new value
is ``OA21(NAND4(first four groups), NAND4(last four), _19252_)``, which takes
every load of ``_19252_``: ``_50433_/A`` and ``_73208_/C`` in the synthesized
netlist, ``rebuffer6431/A`` in the routed database. The entry-address compare
would take the same three gates (with ``_20173_`` and ``_20394_`` for bits 5:0
in place of bits 14 and 32) but misses a call to another address in the
caller's line. An index compare would take twelve gates and also drop callees
of the caller's set. The compare cannot be made at the training write, whose
stages keep the caller's index, tag and region but not its line.

Cells
-----

============================  ======================  =====  ========================================
cell                          type                    count  connection
============================  ======================  =====  ========================================
``eco_walker_same{t}_{i}``    XOR2xp5_ASAP7_75t_R     18     index D net, index QN net
``eco_walker_low{t}``         AND5x1_ASAP7_75t_R      2      same[0..4]
``eco_walker_high{t}``        AND5x1_ASAP7_75t_R      2      same[5..8], hop_load
``eco_walker_stop_n{t}``      NAND3xp33_ASAP7_75t_R   2      low, high, ~walk_start
``u_table.u_walker.``         SDFHx1_ASAP7_75t_L      2      D stop_n, QN stop
``stop[t]$_DFF_P_``
``eco_walker_request{t}``     OR2x2_ASAP7_75t_R       2      request QN, stop
``eco_training_line_low``     NAND4xp25_ASAP7_75t_R   1      ``_19935_ _20730_ _21047_ _20252_``
``eco_training_line_high``    NAND4xp25_ASAP7_75t_R   1      ``_20014_ _20093_ _20053_ _19614_``
``eco_training_offer``        OA21x2_ASAP7_75t_R      1      line_low, line_high, ``_19252_``
============================  ======================  =====  ========================================

The change adds 29 gates and 2 flip-flops (31 cells) and moves no placed cell.
The walker takes 26 gates and training 3. In the routed database it reconnects
nine existing pins: six request loads, the SI pins of both request flops and
the offer's load (two pins in the synthesized netlist).

Placement
---------

The floorplan keeps an empty room for ECO cells between the banks' tag SRAMs,
16 by 12 um from (147.46, 68.40) to (163.46, 80.40) um. The routed database has
no cell in it, not even fill or decap, and tap cells at the row ends on both
sides. The placer, however, put the hop loop south of the SRAM band: the index
flops lie at x 131.8 to 146.0 um and y 9.2 to 16.2 um, the request flops at
(134.7, 23.0) and (135.2, 21.9) um, and their clock gates at (138.8, 12.2) and
(135.9, 10.8) um. The room's centre is 75 to 85 um of wire from them, and the
training compare lies at (103 to 108, 119 to 121) um, north of bank 0. Cells
in the room would stretch 36 index nets, both hop_load and walk_start nets and
both request nets by that distance, and the masked requests back again, so the
ECO places every cell beside the nets it joins instead, and the room stays
free.

Each cell is placed at the legal site nearest the centre of its pins that is
taken by decap or filler cells only. These are removed for it, and no logic
cell moves. Around the hop loop (x 128 to 147 um, y 5 to 32.4 um) decap and
filler cover 39% of the area (34.8% decap, 4.1% filler), in 511 runs at least
0.432 um long (an AND5x1) and 121 at least 1.35 um long (an SDFHx1). Around
the training compare (x 100 to 112 um, y 116.4 to 125 um) there are 90 and 15
such runs. The removed decap and filler cells are listed by the script and are
not counted as cells added or moved. Counted with them the change still
touches fewer than 100 cells.

Clock tree and scan
-------------------

Each stop flop joins the clock leaf of its thread's request flop, and the tree
is not changed otherwise.

================  ==============================  ==============================
                  stop[0]                         stop[1]
================  ==============================  ==============================
clock leaf        ``clknet_leaf_32_clk_core``     ``clknet_leaf_69_clk_core``
leaf buffer       ``clkbuf_leaf_32_clk_core``     ``clkbuf_leaf_69_clk_core``
                  (BUFx12) at (135.2, 28.6) um    (BUFx12) at (135.5, 10.3) um
sinks before      27                              29
chain             9 (clk_core, 827 flops)         9
scan predecessor  ``u_table.u_bank1.``            ``u_table.u_bank0.g_entry[3].``
                  ``last_data[104]$_DFF_P_``      ``data[8]$_DFF_P_``
                  through ``hold16152``           through ``hold15329``
                  (net ``net15086``)              (net ``net14263``)
scan successor    ``hop_request[0]$_DFFE_PP_``    ``hop_request[1]$_DFFE_PP_``
scan enable       ``net4506``                     ``net4508``
================  ==============================  ==============================

Each stop flop goes into chain 9 just ahead of its thread's request flop
(the 506th and 513th flops from ``scan_in[9]`` in the base), so its QN drives
the request flop's SI on the same clock leaf. Chain 9 grows to 829 flops. Each QN-to-SI
link inverts, and the two new links keep the chain's polarity.

Timing
------

The figures below were measured with OpenSTA in openroad on the base's
``final.def``, with the platform's NLDM Liberty at SS and FF, the sign-off's
extracted SPEF at the same corner, a 5% derate, propagated clocks and the
functional constraints. For the ECO column the cells and connections above were
added to the database in the same session. The new nets then have no wire
parasitics, and a touched net keeps its base parasitics without the new branch,
so the ECO figures are estimates until the ECO is routed and extracted. Slacks
are in ps and are the worst over the named pins.

==========================================  =========  =========
setup at SS (ps)                            base       ECO
==========================================  =========  =========
hop index D pins, thread 0                  283.0      272.6
hop index D pins, thread 1                  336.7      333.9
stop flop D, thread 0                       none       168.2
stop flop D, thread 1                       none       232.9
paths from hop_request[0]                   408.3      372.0
paths from hop_request[1]                   389.8      353.5
paths from the stop flops                   none       372.1
hop_request D pins                          405.9      405.9
paths through the offer (``_19252_``)       146.1      101.6
==========================================  =========  =========

==========================================  =========  =========
hold at FF (ps)                             base       ECO
==========================================  =========  =========
stop flop D                                 none       49.8
stop flop SI                                none       24.3
hop_request SI (from the stop flop)         none       12.1
hop_request D pins                          51.6       52.6
paths through the offer                     114.6      126.7
==========================================  =========  =========

The worst stop-flop path starts at a bank's row register and runs through the
next-line multiplexer and ``set_index`` to the index D pin (arrival 1,173.6 ps
with the clock latency), then through the XOR, the AND5 and the NAND3 to the
stop flop. The extra XOR input costs the index D pins about 10 ps, and the OR
gate costs the request paths 36 ps. The new hold paths have at least three
gates or a QN-to-SI link on one leaf, and none needs a hold buffer at these
figures. The hold repair after routing may add buffers on the two scan links,
and these count among the 300 cells.

Cycle bounds
------------

No register is added to a loop. The stop flop sits beside the hop loop, and the
loop (hop index register, bank grant, SRAM, row register, next index) keeps
its three cycles, with one OR gate between the request flop and the arbiter.
The path from a call event to the first request does not pass through the
walker's request or the stop flag, so the bound of 7 cycles holds as in the
base revision, where the testbench's latency run measured a first request
after 6 cycles and hops every 3 cycles.
