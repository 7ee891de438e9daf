Matariki-CGP recursion-stop ECO
===============================

The recursion stop is made after netlist freeze, on the routed base database,
by a script that rewires the base's spare cells (``eco/logic.tcl`` and
``eco/spare_map.tcl``). Every cell, the fill included, stays where it is, so the
ECO revision differs from the base in metal and via masks alone. The behaviour
of the ECO revision is given in the specification (Matariki-CGP specification,
section "Recursion stop (ECO revision)"), and the spare pool in its section
"Spare cells". Its RTL is the base RTL with ``eco/10-rtl.patch`` and
``eco/11-rtl.patch`` applied. This document describes the edit of release 2.0,
whose function is release 1.1's: the walker stops the first hop of a walk as
well as the later ones. It gives the logic in terms of the base netlist, how the
script finds it, how each new cell is taken onto a spare, which masks change,
how the edit is proven, and what timing is measured on the routed ECO database.
The last sections list what changed from the edits of releases 1.0 and 1.1.

Instance and net names are those of the routed base database
(``build/cgp/final.odb``). Names that synthesis made (``_18301_``) are those of
the frozen synthesized netlist, which the routed database keeps. Names that the
placer and the repair made (``rebuffer*``, ``hold*``, ``net*``,
``clknet_leaf_*``) and the scan chain order belong to one routing of the base,
so the script never looks them up. It finds every object from a register, clock
gate or port name, or by its structure from one, and stops with an error that
names what it did not find. Tables below that name such objects were read from
release 1.1's routed base. The script finds the same objects in release 2.0's
base, and the ECO stage's report lists the spares that it took.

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
  buffers and inverters with even parity to an AND gate.
- The copies that the edit reads: in the buffer tree of ``walk_start``, the net
  of even parity (the AND gate's own output included) and the net of odd
  parity that arrive latest at SS in the base's timing (section "Choices by
  timing"). A repeater that leads to a scan input is passed over. The first
  stages of the tree select the next line of every index bit, so a load there
  delays all nine index D nets. On the candidate of the ring node repair the
  AND gate's own output and the inverted copy nearest the root cost those nets
  some 60 ps at SS, and the stop flags missed 1 GHz by 18.0 ps. Read at the
  last stage, the stop flags have +36.7 and +25.8 ps at 1 GHz.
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
equal, so the ECO adds the compare of bits 36:6. The base makes the intake's
compare for direct recursion (``event_target == current.entry``) in three
parts, the region (bits 47:37), the line within the region (bits 36:6) and the
offset (bits 5:0), and keeps the line part as one net,
``u_intake.line_differs``, high when the lines differ. Synthesis keeps the net
by its attribute, and the flow keeps it from the layout's repair
(``flow/eco_nets.tcl``), which could otherwise fold its gate into a larger one
and leave only the compare's halves. The edit clears that mark on the net as it
joins it. The base also keeps the offer, ``u_intake.train_valid``, as a net,
and the training queue takes it at the last gate of each next value: each
entry loads on the offer and a term of registers and the grant, and count and
tail select on ``enqueue``, itself a kept net.

The script does not rely on these names. It walks forward up to ten gates from
``u_intake.event_target[36:6]`` and keeps each net, not driven by a buffer or
inverter, that compares one set of bits of the target with the same bits of
the frames' entry addresses (bit k of the entry is bit k+25 of a stored frame)
and otherwise reads only the top pointers (binary and one-hot) and
``u_intake.event_thread``, so that no recursion count or occupancy is folded
in. Each candidate is also checked by value with the cells' functions, with
each thread's one-hot pointer on its first frame and every frame given the
same entry bits: a change of any one of its bits on either side must flip it.
The groups are the candidates that no larger candidate covers. The repair and
rebuffering of the base may copy a group's gate, so that two nets compare the
same bits. Such nets are one group when they are one function: buffers and
inverters lead them back to one net of the same parity, or to gates of one
function whose inputs are, pin by pin, one function in turn. The group is then
read on the copy that arrives first at SS. The script stops if nets of other
functions compare the same bits, or if the groups do not cover bits 36:6
exactly once. On the base of this release there is one group,
``u_intake.line_differs``, low on equal bits, at 810.7 ps at SS. A netlist
that splits the line compare into several groups is served as well: each group
is taken high on equal bits (through an inverter where it is low), and the
groups are combined by AND gates of up to five inputs, level by level, latest
first at SS, each gate taking its latest input on pin A, which the library
gives the least delay.

The script masks the offer's own term: the one net, found from the target's
region bits 47:37, whose fan-in reads the event type and no training register
and whose every load leads into the training queue, and which reads none of
bits 36:6. Where the term's one load is a buffer or an inverter (synthesis may
drive ``train_valid`` through one), the script follows it to the repeater's
output. The term's idle value is the one that holds every gate it enters. The
term is forced to that value on a same line by one gate that drives the term's
loads: an AND2x2 of the offer and the line for an offer idle at 0 and a line
high on different bits, which is this base's case, or an OR2x2 for an
active-low offer and a line high on equal bits. The two other cases take an
inverter on the offer and a NOR2 or NAND2. On this base the term is
``u_intake.train_valid``, idle at 0, and the edit makes one AND2x2.

The entry-address compare (bits 47:0) would miss a call to another address in
the caller's line. An index compare would also drop callees of the caller's
set. The compare cannot be made at the training write, whose stages keep the
caller's index, tag and region but not its line.

Choices by timing
-----------------

The edit chooses among nets of one function by their latest arrival at SS on
the routed base, before the edit. ``eco/arrivals.tcl`` times the base's final
DEF with the extraction and derates of the ECO timing report and the 1 GHz
functional constraints, and writes the arrival of every driven net. ``make``
times it again whenever the base's database changes, and the edit for the
layout, the edit for the netlist proof and the probe all read the same file,
so that the three make the same choices. A net that the file does not time
stops the edit. The choices are the copies of ``walk_start`` (section
"Walker"), the copy of a group and the order of the groups in the line compare
(section "Training").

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
the data pins by their path to the ``ring_in_data`` port, the held net by its
fan-in of exactly ``u_ring_node.held_data[k]``, and requires that every other
input is shared between the gates but for one pin of bit 0's gate. That pin
must be a term of its own (a pin name of one letter) of an AND-OR gate, so that
OR-ing its net into bit 1 adds the identification read and nothing else.
Synthesis may tie two inputs of one term to the held net, as bit 1's AO32 does
on the candidate of the ring node repair, so the held net counts and not its
pins.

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
``u_table.u_walker.``              SDFHx1_ASAP7_75t_L      2      D stop_n, QN stop
``stop_n[t]$_DFF_P_``
``eco_walker_request{t}``          OR2x2_ASAP7_75t_R       2      request QN, stop
``eco_table_lookup_index{i}``      INVx1_ASAP7_75t_R       8      lookup QN, where no inverted copy exists
``u_table.read_index[i]$_DFF_P_``  SDFHx1_ASAP7_75t_L      9      D lookup_index[i]
``eco_table_read_index{i}``        INVx2_ASAP7_75t_R       9      read_index QN
``u_table.result_index[i]``        SDFHx1_ASAP7_75t_L      9      D read_index[i], QN to both threads' first
``$_DFF_P_``                                                      compares
``eco_training_offer``             AND2x2_ASAP7_75t_R      1      ``u_intake.train_valid``,
                                                                  ``u_intake.line_differs``
``eco_ring_identification1``       OR2x2_ASAP7_75t_R       1      ``_39133_``, ``_39130_``
=================================  ======================  =====  ============================================

The edit makes 66 gates and 20 flip-flops (86 cells) on this release's base:
52 in the walker, 32 for the lookup index, 1 in training and 1 for the
identification value. Where a lookup register has no inverted copy, the edit
makes one INVx1, so the count of those follows the base's routing (5 on this
base). Each flip-flop keeps the clock leaf and scan enable of its spare. It
reconnects pins of 8 existing cells: the request flops' loads, the offer's two
loads and the flop of identification bit 1 (``eco_changed.txt`` of the ECO
stage lists them). Every new cell is then taken onto a spare (section
"Spares").

Proof
-----

Two equivalence proofs settle that the edit does what the RTL patches say,
including that the line compare is a pure address equality, that
``hop_load & ~walk_start`` is "the walk continues", the identification term,
and the polarity of the request, stop and index QN pins:

==============================================  ======================================  ==========  =======
proof                                           run                                     time        result
==============================================  ======================================  ==========  =======
synthesized ECO revision against patched RTL    ``make eco-rtl-equivalence``            14 s        exit 0
edited base 2.0 against synthesized ECO         ``make eco-netlist-equivalence``        18 s        exit 0
edit without the first-hop term, on base 2.0    ``make eco-netlist-equivalence-probe``  53 s        exit 1
==============================================  ======================================  ==========  =======

Both are set up as the base's equivalence check: scan_en held at 0, scan_out
removed, the control rule off for the two clocks. The edited netlist is written,
without fill, decap and tap cells, from the base's routed database with the
edit and the spare mapping applied. The proof pairs registers by name, so in
that copy alone each taken spare flip-flop takes the name of the register it
stands for (``eco/edit_netlist.tcl``). The third run must not be accepted, and
was refused with a difference at bank 0's data SRAM 0 chip enable in frame 676.
The runs were made on the layouts of commit 67ef510. In release 1.1 the proof
of 1.0's edit against 1.1's synthesis failed at ``ring_out_data[0]`` with the
18 index registers unpartnered, which showed the check failing once on a wrong
edit.

The sign-off's equiv and rtl checks pair registers by their function, so they
take the spare names as they stand, and passed on both revisions.

Spares
------

The edit first makes its cells as release 1.1 did, unplaced, and leaves each
at the centre of the pins it joins (the driver of each input net and the loads
of its output net, clock and scan pins left out), in the order made, a pin of a
cell not yet placed left out. Each ``result_index`` flop leaves out its D pin as
well, so that it goes beside the compares that it feeds. ``eco/spare_map.tcl``
then takes the cells in the order made. An INVx2 stands in for an INVx1, and
an AND5 whose fifth input joins the net of its fourth for an AND4. Each cell
goes to the island nearest that centre, by Manhattan distance to the outline of
the island's cells, among those with a free spare of its type or of its
stand-in; within the island it takes its own type before the stand-in, and then
the nearest spare. A spare is free while every input but clock, scan enable
and scan input is on a tie net. For each taken spare:

- each input leaves its tie net and joins the new cell's net,
- a gate's open output joins the new cell's output net,
- a flip-flop's QN keeps its chain net, and the new cell's logic loads join it,
- a flip-flop keeps its clock leaf, scan enable and scan input.

The new cell is then deleted, so that no cell is added, moved, removed or
resized, and the fill stays as it was. The script stops if a type has no free
spare left. The tie cells stay, with fewer loads. The spares that the edit
takes are listed with their roles and places in the stage's summary
(``eco_summary.txt``), and ``make eco-picture`` draws them.

The inverter that drives the lookup's index towards the walker is left at its
load, the ``result_index`` flop, before the mapping, so that it comes from the
hop island. The regular islands nearest the lookup registers give the
``read_index`` flops and the lookup's inverted copies, the hop island gives the
walker's compares, the stop flags, the ``result_index`` flops and the
inverters towards the walker, and the islands nearest the training compare and
the ring node give the training offer and the identification OR2. Where the hop
island has run out of a type, the next nearest island gives it.

Choosing the island first and the own type before the stand-in keeps the
walker's cells on the hop island: taken by distance to the spare alone, a
first-hop AND5 placed from its XORs' centres before they were mapped can find
the hop island's AND5s near that point taken and go to another island that is
nearer by a fraction of a micron.

Clock tree and scan
-------------------

Each spare flip-flop is a sink of the clk_core tree and a member of a core scan
chain in the base, so the edit changes neither. A taken flip-flop keeps its
leaf and its place in the chain, and its QN feeds the chain as before, so the
chain report of the base holds for the ECO revision, and the scan shift check
runs through the same chains. The ECO stage walks the chains again and writes
the report for the scan shift check and the test patterns.

Release 1.1 put its 20 flip-flops on the leaves of the registers they join
(read_index on the lookup register's leaf, the stop flags on the request flop's)
and into the chains there. In release 2.0 the flip-flops hang on the leaves of
their islands, which are clk_core leaves like those, so each new path starts and
ends on leaves of the same tree, and its skew is read in the timing report.

Masks
-----

The edit rewires in metal: the wires of every net whose pins changed are taken
out and routed again by the router's incremental mode, on the signal layers M2
to M7 with their vias, and the pin access vias to M1. The router may also move
a neighbour's wire. Diffusion, gates, local interconnect and the contacts to
the first metal (the base layers) are those of the base, since every cell and
fill cell stands where it stood. M8 and M9, which carry only the supply grid,
and their vias V7 and V8 are frozen. The sign-off's frozen check of the ECO
revision holds base_layers, M8, M9, V7, V8, the ports, pins, pin order, outline
and clock tree to the base's routed database, and a goal holds cells added,
moved, removed and resized to 0. ``make mask-check`` compares the two GDS files
layer by layer and fails if a layer below the first metal differs. On release
2.0's layouts it found V1 to V6 and M2 to M7 changed, and M1, V7, M8, V8, M9
and every base layer equal, so the ECO revision needs 12 new masks. The
integration notes list them.

The stage's summary counts the nets twice. ``nets_pins_changed`` counts the
nets whose pins changed, whose wires the stage takes out and routes again, and
``nets_wires_changed`` the signal nets whose wires differ from the base's after
routing, compared net by net in the stage. The second is the sign-off's
``nets_rerouted``. On release 3.0's edit they are 211 (138 nets of the base and
73 new) and 217. The 6 more are nets of the base whose pins stayed but whose
wires the router moved while it routed the changed ones (``_07333_``,
``_13539_``, ``_27847_``, ``_28392_``, ``_28431_`` and ``_28433_``), which the
summary lists as ``wires_moved``.

Timing
------

Timing is measured on the ECO stage's routed database, after extraction, with
the platform's NLDM Liberty, the sign-off's derate and propagated clocks.
Setup is checked at SS and hold at FF, each in two modes: functional (clk_core
at 1.25 ns, scan_en low) and scan shift (both clocks at 10 ns, scan_en high).
``make eco-timing-report`` reports, for every spare that the stage took, the
worst path through its outputs, which covers the spare's fan-out, and for each
taken flip-flop also the worst path into its D and SI pins, so that the
lookup-to-read and read-to-result paths are covered. It also gives the longest
new wire. The paths that the edit changes are these:

==========================================  ==============================================
endpoints                                   through
==========================================  ==============================================
hop index D pins, both threads              index D nets, now also at two XOR inputs each
hop clock gates' enable pins                ``_18301_``, ``_18306_``, now also at the
                                            AND2 inputs (enable checks usually have
                                            less slack than flop D pins)
both banks' ``read_hop`` and ``row_hop``    the last stage of each ``walk_start`` tree,
logic and the next-line multiplexers        whose loads grew
stop flops' D pins                          the walker's two compares
``read_index`` D pins                       the lookup registers' QN nets or their
                                            inverted copies, from the same leaf
``result_index`` D pins                     the ``read_index`` flops and their INVx2,
                                            48 to 98 um away and on other leaves
bank requests, arbiter, grants, SRAM        ``request_n`` nets from the OR2 gates, paths
address and enable pins, hop_request D      from both the request and the stop flops
stack update (frames' recursion counts,     ``u_intake.line_differs``, now also at the
positions, top and count)                   AND2's input
training queue and drop count               ``u_intake.train_valid`` and the new offer net
``ring_out_data[1]`` D pin (clk_ring)       the OR2 of the identification term
==========================================  ==============================================

A hold miss at FF on one of these paths is mended by the hold repair stage
(next section) with spare buffers or inverter pairs, never by an added cell.
Release 1.1's routed layout needed no hold fix, and neither does release 3.0's
edit, whose worst ECO hold path has +13.5 ps at FF.

Hold repair
-----------

The ECO layout passes a hold repair stage (``eco/hold_repair.tcl``, flow stage
eco_1_hold) between the edit and the final report. The edit stage saves its
database as ``5_eco_edit.odb``, and the repair stage writes the
``6_1_fill.odb`` that the report step reads.

The stage times the ECO's paths as ``make eco-timing-report`` defines them, by
the report's own script on a DEF of the layout as it stands, with the same
extraction and derates, one session for each mode and corner. Hold is timed at
FF in the functional mode and in scan shift. The functional mode is read from
``constraints/cgp_func_1g.sdc``, whose hold constraints are those of the
800 MHz mode, so that the setup check after a repair is made at 1.0 ns, the
faster grade. The router's own extraction and timer give other figures, so the
sessions run outside the router, as the tools document (Tools) explains.

Every endpoint whose worst ECO path has less hold slack than the target takes a
spare between its pin and its driver net, the worst path first. The spare is
the nearest free BUFx2 within the search distance of the endpoint's cell
(Manhattan, centre to centre), or, where no buffer is within it, the two
nearest free INVx2 in series, the nearer one driving the endpoint. A spare is
free when its inputs are on the pool's tie nets, its output is open and the
edit did not take it. Its input leaves the tie for the driver net, and its
output drives a new net (``eco_hold_<spare>_net``) to the endpoint. Only the
nets that the repair touched, the driver net, the new net and the tie net, lose
their wires, and the router routes them again incrementally. The round's spares
and nets join the ECO's paths, and the layout is timed again, at FF for hold
and at SS for setup, until no ECO path is under the target.

=========================  =======  ==============================================
setting                    default  meaning
=========================  =======  ==============================================
``ECO_HOLD_TARGET_PS``     0        least hold slack of every ECO path at FF
``ECO_HOLD_DISTANCE_UM``   90       search distance for a spare from the endpoint
``ECO_HOLD_ROUNDS``        6        most rounds of repair and timing
=========================  =======  ==============================================

The pool holds one BUFx2 in each regular island and four on the hop island, so
a few short endpoints in one place draw on the islands around them. The
distance, 90 um, is 2.5 island pitches of 35.8 um, which reaches the
islands around the endpoint's own. A first run of the working case below at 54 um, the 1.5
pitches within which the pool's plan finds the buffers and inverters of a
change of release 1.1's size, found no spare left in reach for the hop
island's scan input ``spare_hop_0/SI``. At 90 um the case took spares up to
84.8 um away.

The stage stops with an error, and writes no database, when no free buffer or
inverter pair is within the distance of a short endpoint (the message names the
path's startpoint, endpoint and hold slack), when a round leaves an ECO path
with negative setup slack at SS in either mode (the round is taken back and the
message names the setup path), when a path is still short after the last
round, when the router leaves a violation, and when a cell was added, moved or
resized. When no ECO path is under the target, the edit's database is copied
unchanged, so the release's ECO layout is the one of release 3.0.

The stage writes ``eco_hold_summary.txt``: the target and distance, the paths
timed, the worst hold before and after in each mode, the setup after, and for
each repair its path, its spares and their place, and the nets. It adds the
spares that it took (role ``hold_repair``) and the nets that it touched to the
edit's summary ``eco_summary.txt``, so that ``make eco-timing-report`` and
``make eco-picture`` cover them.

On release 3.0's edit, with the default target, ``make eco-gds`` at commit
f7b2c8f timed 344 paths in each mode, found the worst hold at +13.5 ps in both,
as the timing report does, and copied the edit's database. The stage took
241 s, nearly all of it in the two timing sessions, and both final DEFs kept
their release 3.0 checksums (``c57a11cc5207ff85a0ff334ee82412d6`` for the base
and ``63660c1bd8ba59ba25ed05e81b6a6502`` for the ECO revision).

``make eco-hold-repair-case`` takes the edit stage's database through the stage
with a target of +30 ps, in ``build/eco-hold-case``, then through the report
and GDS steps. It fails unless the timing report
(``make eco-timing-report``, at 1.0 ns) gives at least +30 ps of hold at FF in
both modes on the case's DEF, the sign-off's frozen check and the goal
``eco_cells_changed`` pass (``tests/cases/cgp_eco_hold.toml``, with
``--only frozen,goals``), and the mask check against the base's GDS finds only
V1 to V6 and M2 to M7 changed. The sign-off's verdict of that run is FAIL,
since the limits' other goals need figures that ``--only`` leaves unmeasured,
so the case reads the two results from its report. At commit ffa873f it gave:

=======================================  ==============================================
figure                                   ``make eco-hold-repair-case``
=======================================  ==============================================
endpoints under +30 ps before            18: 17 scan inputs, 11 of them on the hop
                                         island, and ``result_index[0]``'s D pin
worst hold before, functional and shift  +13.5 ps, +13.5 ps
repairs                                  19 in 2 rounds, ``spare_r1c2_1/SI`` twice
spares taken                             22: 16 BUFx2 and 3 pairs of INVx2, from
                                         1.9 to 84.8 um (``spare_r0c6_5``) away
worst hold after, stage and report       +31.2 ps in both modes
setup after at SS, 1.0 ns and shift      +15.2 ps, +5,161.0 ps
frozen check, ``eco_cells_changed``      pass (10 of 10 items), 0
``nets_rerouted`` of the frozen check    263
mask check                               PASS, V1 to V6 and M2 to M7 changed
run time                                 2,051 s, of which the stage 1,248 s
=======================================  ==============================================

``make eco-hold-repair-refusal-case`` runs the stage on the same database with
the +30 ps target and a distance of 0.1 um, in ``build/eco-hold-refusal``. It
passes only when the stage fails with the message that names a path, and fails
when the stage passes or fails otherwise. At commit f13e261 the stage stopped
at the worst path:

.. code-block:: text

   hold repair: no free buffer or inverter pair within 0.1 um of spare_r1c2_1/SI,
   for the path from spare_r1c2_0/QN to spare_r1c2_1/SI with 13.5 ps of hold
   slack, under the target 30 ps

The case was seen to fail with a target of 0 ps, where the stage passes, and
with a timing command that exits 1, where the stage fails for another reason.
Both cases are steps of ``make signoff``.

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

Changes from release 1.1's edit
-------------------------------

Release 2.0 keeps 1.1's logic, names and searches, and takes the edit onto the
spares of a new base layout, whose RTL and synthesized netlist are those of
1.0 and 1.1. It differs as follows:

- No cell is added. Each new cell of 1.1's edit becomes the nearest free spare
  of its type, an INVx2 for an INVx1, and its output net, or its QN loads, join
  the spare.
- The flip-flops are spares on their own clk_core leaves and in their own
  chains, so no leaf gains a sink and no chain gains a link. 1.1's leaf and
  link choices for new flip-flops are not used.
- The detailed placer and the fill step do not run, and the fill keeps its
  places.
- Only the signal wires change. The frozen check holds the base layers, and the
  mask check compares the GDS files.
