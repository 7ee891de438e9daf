Matariki-CGP recursion-stop ECO
===============================

The recursion stop is made after netlist freeze, on the routed base database,
by a script that adds cells and reconnects pins (``eco/logic.tcl``). Macros,
pins, the power grid and the clock tree stay as they are. The behaviour of the
ECO revision is given in the specification (Matariki-CGP specification,
section "Recursion stop (ECO revision)"). Its RTL is the base RTL with
``eco/10-rtl.patch`` and ``eco/11-rtl.patch`` applied, and this document
describes the edit of release 1.1, which stops the first hop of a walk as well
as the later ones. It gives the logic in terms of the base netlist, how the
script finds it, where the cells go, how they join the clock tree and the scan
chains, how the edit is proven, and what timing is measured on the routed ECO
database. The last section lists what changed from release 1.0's edit.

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
register, or the walk starts and the next hop's index equals the lookup's
index)", and in the next cycle its QN holds the thread's hop request back.

.. code-block:: text

   same[i]   = D(index[i]) == Q(index[i])          i = 0..8
             = XOR(D(index[i]), QN(index[i]))
   first[i]  = D(index[i]) == Q(result_index[i])
             = XOR(D(index[i]), QN(result_index[i]))
   continue  = AND(hop_load, ~walk_start)
   stop_n    = AOI22(AND(same[0..4]),  AND(same[5..8], continue),
                     AND(first[0..4]), AND(first[5..8], walk_start))
   stop      = QN(stop flop), D = stop_n
   request_n = OR(QN(hop_request), stop)

The RTL register is ``stop_n`` in the walker, so that the flip-flop holds the
register's own value, as synthesis keeps every register, and its QN is the
stop. The index flops are loaded through the hop clock gate, so their D pins
carry the index of the next line in every cycle, and the QN pins the
complement of the current index. In a start cycle the next line is the start
line, and ``result_index`` (next section) holds the index of the lookup whose
row starts the walk, so ``first`` compares the first hop's index with the
lookup's. One copy of ``result_index`` serves both threads. ``hop_load`` (the
clock gate's enable) is ``walk_start | walk_continue``, and ``walk_continue``
already excludes a starting walk, so ``hop_load & ~walk_start`` is "the walk
continues". The two terms exclude each other.

The compares come from the index D nets, which arrive last in the cycle, while
``hop_load`` and ``walk_start`` settle earlier. ``continue`` is therefore made
first, and each compare passes an AND5 and the AOI22 to the flop.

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
scan path kept     ``hold10977/A``, to                 ``u_candidate_queue.``
                   ``u_table.u_bank0.``                ``lines[6][33]$_DFF_P_/SI``, which
                   ``last_data[102]$_DFF_P_/SI``       the stop flop's QN then takes
=================  ==================================  ==================================

The script finds these nets as follows:

- The clock gate and the index and request flops by name. Each index flop
  must be clocked from the clock gate's output through buffers alone.
- ``hop_load`` as the clock gate's enable.
- ``walk_start`` as the one input of the enable's driver whose fan-in reaches
  ``u_table.result_thread$_DFF_P_`` and no walker register, traced back through
  buffers and inverters with even parity to an AND gate. The first-hop term
  takes the AND gate's own output.
- ``~walk_start`` as a net of odd parity in the buffer tree of ``walk_start``,
  the nearest to its root and then the one of fewest loads. A repeater that
  leads to a scan input is passed over.
- The request flop's clock and scan enable, which must come from ``clk_core``
  and ``scan_en`` through buffers alone.
- The scan path as the loads of the request QN that are SI pins, or buffers and
  inverters that feed SI pins alone. There must be exactly one, and a repeater
  that feeds both a scan input and logic stops the script.

Lookup index
------------

The table carries the lookup's index two cycles, beside the lookup's thread and
region, to the walker's start compare. Both registers are new, loaded in every
clk_core cycle, without reset or clock gate:

.. code-block:: text

   read_index[i]   <= lookup_index[i]     D = NOT(QN(u_intake.lookup_index[i]))
   result_index[i] <= read_index[i]       D = NOT(QN(read_index[i]))

Every flip-flop of the base is an SDFHx1 with QN alone, and synthesis keeps
each register in its own polarity, so each register's D takes the true value
through an inverter. For ``read_index`` the script first looks for an inverted
copy of the lookup register's QN in its buffer tree, as for ``~walk_start``,
and adds an INVx1 only where there is none. ``result_index`` always takes a new
INVx2 beside its ``read_index`` flop, which drives the wire to the walker.

The lookup registers are found by name, and each must be clocked from a
clk_core leaf through buffers alone. The base places bits 0, 2, 3 and 7 south
of bank 0 at x 104 to 106 um and y 26 to 29 um, and bits 1, 4, 5, 6 and 8 in
the channel between bank 0's data SRAMs 2 and 3, at x 100 to 103 um and y 46
to 85 um. The walker's index flops lie south of bank 0 at x 131.8 to 146.0 um
and y 9.2 to 16.2 um.

==============  ===========  =============================  ===========  ==================================
bit             lookup leaf  D of read_index                result leaf  result_index between
==============  ===========  =============================  ===========  ==================================
0               67           ``_13833_`` (``_45013_``,      69           ``u_candidate_queue.lines[6][33]``
                             INVx1)                                      and ``lines[4][33]``
1               57           new INVx1                      69           ``u_table.read_region[1]`` and
                                                                         ``u_intake.lookup_line[37]``
2               67           new INVx1                      69           ``u_table.result_region[8]`` and
                                                                         ``result_region[0]``
3               67           new INVx1                      69           ``u_candidate_queue.lines[6][36]``
                                                                         and ``lines[6][34]``
4               56           new INVx1                      69           ``u_intake.lookup_line[32]`` and
                                                                         ``lookup_line[39]``
5               57           ``net996`` (``rebuffer996``,   69           ``u_intake.lookup_line[40]`` and
                             INVx1)                                      ``lookup_line[32]``
6               57           ``net998`` (``rebuffer998``,   32           ``u_table.u_bank0.read_hop[0]``
                             INVx1)                                      and ``u_walker.hop_count[2]``
7               67           new INVx1                      70           ``u_candidate_queue.lines[6][38]``
                                                                         and ``lines[6][41]``
8               56           new INVx1                      32           ``u_table.u_bank1.read_hop[1]``
                                                                         and ``u_bank0.read_hop[0]``
==============  ===========  =============================  ===========  ==================================

Leaves are ``clknet_leaf_N_clk_core``. Each ``read_index`` flop goes on the
clock leaf of its lookup register, so that the lookup-to-read path has the
least skew, into the scan link of that leaf nearest the lookup register. Each
``result_index`` flop goes into the scan link nearest the midpoint of the two
walker index flops of its bit, on any clk_core leaf. A link qualifies when its
two flip-flops share a clk_core leaf, it is still whole, and its leaf has fewer
sinks than the base's fullest clk_core leaf (36, ``clknet_leaf_72``), so that
no leaf buffer drives more than it does in the base. The nearest link is the one
with the least sum of Manhattan distances from the point to its two flops.
Leaf 69 reaches that limit after six ``result_index`` flops, and bits 6 to 8 go
to leaves 32 and 70.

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

The identification value changes from 0x43475001 to 0x43475003, so bit 1 sets
and bit 0 keeps its value. The ring node loads it into ``ring_out_data``
through one gate for each bit. Bit 0's gate (``_70311_``, AO221) has a third
term, ``_39130_`` (the identification read), which the gates of every set bit
of the base value share, and bit 1's gate (``_70313_``, AO32) has none. An OR2
gives bit 1 the same term ahead of its flop:

==============================  ======================  ==============================
pin                             base                    ECO
==============================  ======================  ==============================
``ring_out_data[1]$_DFF_P_/D``  ``_39133_``             ``OR(_39133_, _39130_)``, from
                                                        ``eco_ring_identification1``
==============================  ======================  ==============================

The script finds the two gates from the flops' D pins through buffers, tells
the data pins by their path to the ``ring_in_data`` port, the held pin by its
fan-in of exactly ``u_ring_node.held_data[k]``, and requires that every other
input is shared between the gates but for one pin of bit 0's gate. That pin
must be a term of its own (a pin name of one letter) of an AND-OR gate, so that
OR-ing its net into bit 1 adds the identification read and nothing else.

Cells
-----

=================================  ======================  =====  ============================================
cell                               type                    count  connection
=================================  ======================  =====  ============================================
``eco_walker_same{t}_{i}``         XOR2x2_ASAP7_75t_R      18     index D net, index QN net
``eco_walker_first_same{t}_{i}``   XOR2x2_ASAP7_75t_R      18     index D net, ``result_index[i]`` QN
``eco_walker_continue{t}``         AND2x2_ASAP7_75t_R      2      hop_load, ~walk_start
``eco_walker_low{t}``              AND5x1_ASAP7_75t_R      2      same[0..4]
``eco_walker_high{t}``             AND5x1_ASAP7_75t_R      2      same[5..8], continue
``eco_walker_first_low{t}``        AND5x1_ASAP7_75t_R      2      first[0..4]
``eco_walker_first_high{t}``       AND5x1_ASAP7_75t_R      2      first[5..8], walk_start
``eco_walker_stop_n{t}``           AOI22x1_ASAP7_75t_R     2      low, high, first_low, first_high
``u_table.u_walker.``              SDFHx1_ASAP7_75t_L      2      D stop_n, QN stop, CLK and SE as the request
``stop_n[t]$_DFF_P_``                                             flop
``eco_walker_request{t}``          OR2x2_ASAP7_75t_R       2      request QN, stop
``eco_table_lookup_index{i}``      INVx1_ASAP7_75t_R       6      lookup QN, for bits 1, 2, 3, 4, 7 and 8
``u_table.read_index[i]$_DFF_P_``  SDFHx1_ASAP7_75t_L      9      D lookup_index[i], CLK the lookup's leaf
``eco_table_read_index{i}``        INVx2_ASAP7_75t_R       9      read_index QN
``u_table.result_index[i]``        SDFHx1_ASAP7_75t_L      9      D read_index[i], QN to both threads' first
``$_DFF_P_``                                                      compares
``eco_training_line_low``          AND4x1_ASAP7_75t_R      1      ``_19935_ _20730_ _21047_ _20252_``
``eco_training_line_high``         AND4x1_ASAP7_75t_R      1      ``_20014_ _20093_ _20053_ _19614_``
``eco_training_other_line``        NAND2x1_ASAP7_75t_R     1      line_low, line_high
``eco_training_offer``             AND2x2_ASAP7_75t_R      1      ``_19252_``, other_line
``eco_ring_identification1``       OR2x2_ASAP7_75t_R       1      ``_39133_``, ``_39130_``
=================================  ======================  =====  ============================================

The change adds 70 gates and 20 flip-flops (90 cells): 52 in the walker, 33
for the lookup index, 4 in training and 1 for the identification value. It
reconnects pins of 28 existing cells: the six request loads, the offer's load,
the flop of identification bit 1, and the 20 scan successors of the new
flip-flops. Counting the new nets, it touches 191 nets. No gate is of a size
that the flow's don't-use list excludes.

Proof
-----

Two equivalence proofs settle that the edit does what the RTL patches say,
including that the eight groups are pure address equalities, that
``hop_load & ~walk_start`` is "the walk continues", the identification term,
and the polarity of the request, stop and index QN pins:

==============================================  ================================  ==========  =======
proof                                           run                               time        result
==============================================  ================================  ==========  =======
synthesized ECO revision against patched RTL    ``make eco-rtl-equivalence``      17 s        exit 0
edited routed base against synthesized ECO      ``make eco-netlist-equivalence``  38 s        exit 0
release 1.0's edit against synthesized 1.1      the same job, 1.0's edited        52 s        exit 1
                                                netlist
==============================================  ================================  ==========  =======

Both are set up as the base's equivalence check: scan_en held at 0, scan_out
removed, the control rule off for the two clocks. The third run shows the check
failing on the edit of release 1.0: the first difference is at
``ring_out_data[0]``, and the 18 registers ``u_table.read_index`` and
``u_table.result_index`` of the synthesized netlist have no partner. The edited
netlist was written, without fill, decap and tap cells, from the base's routed
database as it stood for these runs.

Placement
---------

The floorplan keeps an empty room for ECO cells between the banks' tag SRAMs,
16 by 12 um from (147.46, 68.40) to (163.46, 80.40) um. It is beside none of the
logic that the edit joins, so every ECO cell goes on free and fill sites beside
the nets it joins, and the room stays free.

The script leaves each new cell at the centre of the pins it joins (the driver
of each input net and the loads of its output net, clock and scan enable pins
left out), with status PLACED and not legalized. Cells are placed in the order
made, and a pin of a cell not yet placed is left out. Each ``result_index``
flop leaves out its D pin as well, so that it sits among its scan neighbours
and the compares it feeds, and not towards the ``read_index`` flop at the far
end of its D wire. The ECO stage (eco/stage.tcl) takes out the fill and decap
cells, locks every other cell, and lets the detailed placer move the new cells
alone to the nearest free sites. It then places the fill again as the flow's
fill step does, so that the remainders are filled and the fill keeps its names
wherever a gap is unchanged; the frozen check of the ECO revision counts no
fill cell as added, removed or moved.

Around the hop loop (x 128 to 147 um, y 5 to 32.4 um) the rows of the base's
routed database hold 395 runs of free, fill and decap sites at least 0.594 um
long (an XOR2x2, the widest new gate) and 153 at least 1.35 um long (an
SDFHx1), counted within the box. The channel between bank 0's data SRAMs 2 and
3 (x 94.8 to 105.8 um, y 32.4 to 90 um) holds 898 and 341, and the training
compare's box (x 100 to 112 um, y 116.4 to 125 um) 77 and 24. The scan links of
``read_index[4]`` and ``read_index[8]`` run from the channel to flops east of
data SRAM 3, so the centre of their pins falls on the SRAM. The detailed placer
moved them and their INVx2 back into the channel by 8.5 to 9.2 um, and
``result_index[0]``, ``[3]`` and ``[7]`` by 2.0 to 3.7 um. Every other new cell
moved less than 2 um, and the new cells 91.0 um in all.

.. figure:: cgp_eco_cells.png

   Release 1.1's 90 added cells (red, each drawn 0.8 um larger so that a
   single cell shows) among the base's cells (dark grey) and the walker's
   (ochre), with the SRAMs (light grey) and the empty ECO room between the tag
   SRAMs (cyan frame). Made by ``make eco-picture`` from the routed base and
   ECO layouts of commit a6daf4d.

Clock tree and scan
-------------------

Each stop flop joins the clock leaf and the scan enable net of its thread's
request flop. Each index flop joins the leaf and the scan enable net of the
scan link it goes into, as given in the section "Lookup index". The tree is not
changed otherwise. A stop flop goes into the request flop's scan chain between
two neighbours on that leaf: ahead of the request flop when its scan
predecessor shares the leaf, else behind it when its successor does, else into
the nearest link of the leaf. In every case the new flop's SI takes the net
that fed the successor's SI, and its QN feeds the successor's SI. Nothing else
of the chain changes.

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
================  ==============================  ==============================

The leaves and chains that take the new flip-flops:

===================  =============  ===========  ====================================
leaf                 sinks before   new sinks    flip-flops
===================  =============  ===========  ====================================
67                   22             4            ``read_index[0, 2, 3, 7]``
57                   9              3            ``read_index[1, 5, 6]``
56                   12             2            ``read_index[4, 8]``
69                   29             7            ``stop_n[1]``, ``result_index[0..5]``
32                   27             3            ``stop_n[0]``, ``result_index[6, 8]``
70                   35             1            ``result_index[7]``
===================  =============  ===========  ====================================

======  ============  ===========  ============================================
chain   base length   ECO length   new flip-flops, from ``scan_in``
======  ============  ===========  ============================================
7       826           830          ``read_index[6, 5, 1, 2]``
8       827           836          ``read_index[4, 8, 3, 0, 7]``,
                                   ``result_index[2, 1, 5, 4]``
9       827           834          ``result_index[8, 6]``, ``stop_n[0, 1]``,
                                   ``result_index[0, 3, 7]``
======  ============  ===========  ============================================

Every other chain keeps its length, and the core chains stay within the
floorplan check's bound of 5% and one flop. Each QN-to-SI link inverts, so a
new link keeps the chain's polarity end to end, but the flops between two new
flip-flops of a chain shift in and out with one more inversion than in the
base. The chain description that the scan stitch writes for the base does not
hold for the ECO revision: the ECO stage writes it again, with the new lengths
and order, for the scan shift check and the test patterns.

Timing
------

Timing is measured on the ECO stage's routed database, after extraction, with
the platform's NLDM Liberty, the sign-off's derate and propagated clocks.
Setup is checked at SS and hold at FF, each in two modes: functional (clk_core
at 1.25 ns, scan_en low) and scan shift (both clocks at 10 ns, scan_en high).
``make eco-timing-report`` reports, for every cell the stage added, the worst
path through its outputs, and for each new flip-flop also the worst path into
its D and SI pins, so that the lookup-to-read and read-to-result paths and the
new scan links are covered. The paths that the edit changes are these:

==========================================  ==============================================
endpoints                                   through
==========================================  ==============================================
hop index D pins, both threads              index D nets, now also at two XOR inputs each
hop clock gates' enable pins                ``_18301_``, ``_18306_``, now also at the
                                            AND2 inputs (enable checks usually have
                                            less slack than flop D pins)
both banks' ``read_hop`` and ``row_hop``    ``net2969``, ``net2970`` and the rest of
logic and the next-line multiplexers        each ``walk_start`` tree, whose loads grew
stop flops' D pins                          the walker's two compares
``read_index`` D pins                       the lookup registers' QN nets or their
                                            inverted copies, from the same leaf
``result_index`` D pins                     the ``read_index`` flops and their INVx2,
                                            48 to 98 um away and on other leaves
stop flops' and index flops' SI pins, and   the new scan links, each on one leaf
their scan successors' SI pins
bank requests, arbiter, grants, SRAM        ``request_n`` nets from the OR2 gates, paths
address and enable pins, hop_request D      from both the request and the stop flops
stack update (frames' recursion counts,     the eight group nets, now also at the AND4
positions, top and count)                   inputs
training queue and drop count               ``_19252_`` and the new offer net
``ring_out_data[1]`` D pin (clk_ring)       the OR2 of the identification term
==========================================  ==============================================

A hold miss at FF on one of these paths is mended in the script by a delay cell,
which counts as an added cell. The routed layout of release 1.1 needed none.

Cycle bounds
------------

No register is added to a loop. ``read_index`` and ``result_index`` follow the
lookup as ``read_region`` and ``result_region`` do, so the lookup's index is in
``result_index`` in the start cycle of the walk that the lookup's row begins.
The stop flag is loaded in the cycle in which the row in use is used, as the
request register is, so the hop loop (hop index register, bank grant, SRAM, row
register, next index) keeps its three cycles, with one OR gate between the
request flop and the arbiter. The path from a call event to the first request
does not pass through the walker's request or the stop flag, so the bound of 7
cycles holds as in the base revision, where the testbench's latency run
measured a first request after 6 cycles and hops every 3 cycles.

Changes from release 1.0's edit
-------------------------------

Release 1.1 starts again from the base's routed database and keeps 1.0's
approach, names and checks. It differs as follows:

- The 18 flip-flops ``u_table.read_index`` and ``u_table.result_index`` are
  new, with 6 INVx1 and 9 INVx2, on the leaves and in the chains given above.
- Each thread has a second compare (9 XOR2 and 2 AND5) of the index D nets
  against ``result_index``.
- 1.0's NAND3 of ``low``, ``high`` and ``~walk_start`` is gone. ``continue``
  (AND2) takes ``hop_load`` and ``~walk_start`` ahead of ``high``, and an
  AOI22 joins both compares. An AND3 and an AOI21 in place of the NAND3 put
  two gates after the AND5 and left the hop compare into ``stop_n[1]`` with
  +79.3 ps at SS, the worst path of the layout. The AOI22 takes one.
- The identification gates no longer trade inputs. Bit 0 keeps the base's
  wiring, and bit 1 takes the identification term through an OR2.
- ``~walk_start`` is found by the same search as the lookup registers' inverted
  copies, which passes over repeaters on a scan path. It finds the nets that
  1.0 found.

The edit adds 90 cells, against 32, and reconnects 28 cells, against 13. The
training cells, and the stop flags' leaves, scan enables and scan links, are
those of 1.0.
