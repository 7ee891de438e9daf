Integration notes
=================

The block is placed once per core, between the branch unit on its west side
and the L1I prefetch queue on its east side. Its ports, ring frame and register
map are in the interface document (Matariki-CGP interface).

Placement and pins
------------------

The block is a rectangle twice as wide as it is tall, with its long axis west
to east. The event ports lie on the west edge, the request and credit ports on
the east edge, and the ring, scan, test, clock and reset ports on the north
edge, with clk_core at the middle of that edge. Signals are routed on M1 to M7.
M8 and M9 carry only the power grid, and the block's supply pins are its M9
straps. The pin order is written by the flow into the hand-off LEF.

Speed grades
------------

Each revision ships in two speed grades, 800 MHz and 1 GHz, made from one
layout. The base layout is closed with clk_core at 1.0 ns and is also signed
off at 1.25 ns, and the ECO revision's edit of it is signed off at both. The
two grades of a revision therefore have the same GDS, outline, pins, pin
order, abstract, netlists and parasitics, and they differ only in the
constraints of the functional mode, whose clk_core period sets the grade.
Each grade has timing views of its own, written from its constraints. The scan
shift mode is the same for both.

=========================  ==================================  ==================================
                           800 MHz grade                       1 GHz grade
=========================  ==================================  ==================================
revisions                  base and ECO                        base and ECO
clk_core period            1.25 ns                             1.0 ns
clk_ring period            10 ns                               10 ns
functional constraints     cgp_func.sdc                        cgp_func_1g.sdc
functional timing views    cgp_SS.lib, cgp_TT.lib, cgp_FF.lib  cgp_1g_SS.lib, cgp_1g_TT.lib,
                                                               cgp_1g_FF.lib
scan shift constraints     cgp_shift.sdc                       cgp_shift.sdc
scan shift timing views    cgp_shift_SS.lib, cgp_shift_TT.lib  cgp_shift_SS.lib, cgp_shift_TT.lib
                           and cgp_shift_FF.lib                and cgp_shift_FF.lib
=========================  ==================================  ==================================

The port budgets are the same number of picoseconds in both grades, so the
chip's side of each functional path has the same time at 1 GHz as at 800 MHz,
and the block's side has 250 ps less. The reset pins and the crossings between
the two clocks are bounded to one clk_core period, which is 1.0 ns in the
1 GHz grade.

Clocks and resets
-----------------

clk_core (800 MHz or 1 GHz, by grade) and clk_ring (100 MHz) have no phase
relation, and each gets its own tree inside the block. Budgets at the ports
count from the mean clock arrival at the block's registers, so the chip's clock
tree must deliver clk_core to the pin with the latency that the hand-off timing
views assume. The tree is the same in both grades.

``make clock-report`` on release 3.0's base layout (commit a9ef3e7, which the
release builds unchanged) gave these mean insertion delays from the clock pin
to the registers, on extracted wires. The same figures hold in both grades.

======  ========================  ========================
corner  clk_core insertion (ps)   clk_ring insertion (ps)
======  ========================  ========================
SS      320.8                     95.1
TT      235.0                     69.2
FF      186.8                     54.4
======  ========================  ========================

The ECO revision keeps the base's clock tree and its sinks. ``make
eco-clock-report`` on its layout of commit 9ba7a90 gave the same means as the
base's to within 0.1 ps at each corner.

rst_core_n and rst_ring_n are asynchronous, active low, and each can be
asserted alone. A core reset must also reset this link of the L1I prefetch
queue: the queue drops the entries that came from this block and counts 8
credits as free, since the block starts again with 8 credits. After a core
reset the block runs its 256-cycle init sweep and makes no request during it.

Configuration ring
------------------

The block is one node of the ring. ring_out of one core's block connects to
ring_in of the next, and the ring controller addresses a node by the number of
nodes between the controller and it (the hop field). The controller must keep
at most one request outstanding on the whole ring and wait for its response
before the next. A request that reaches a busy node comes back with status
busy and can be sent again. During a core reset, core registers answer with
status error, and the identification register still answers. The
specification, section "Configuration ring", bounds the time to a response in
clk_core and clk_ring cycles, and a controller's time-out must allow for any
time for which clk_core is stopped.

Test
----

With test_mode high, both internal resets follow their pins, and scan_out
drives the last flop of each of the 16 chains. With scan_en high, every clock
gate passes the clock, so every scan flop shifts. The clk_ring flops form a
chain of their own, so no lockup latch is needed, and both clocks run at
100 MHz in shift mode. scan_en and test_mode are constants within each mode,
and neither grade times a path through them. The chip changes scan_en between
shift and capture only while both clocks are stopped.

Each SRAM has a clock gate of its own, open whenever scan_en is high, so the
SRAMs are clocked in every shift cycle with chip enables and write enables
that follow the shifted state. Their contents are undefined after a scan test,
and a core reset, whose init sweep clears every tag row, must follow before
the block is used again. In function each SRAM is clocked only in the cycles
that read or write it (specification, section "SRAM clock gates").

Revisions
---------

The block ships in two revisions, and the chip takes one of them. The ECO
revision awaits the core architects' review, and both meet the targets of
the 800 MHz grade.
Release 2.0 lays the base out again, from the same frozen RTL, with a pool of
spare cells, and makes the ECO revision a metal-only change of it, so that the
base can go to tapeout first and the ECO revision follow by new metal and via
masks alone. The function of each revision is release 1.1's.

=====================  ===============================  ===============================
                       base revision                    ECO revision
=====================  ===============================  ===============================
function               as the specification's base      the recursion stop: a walk ends
                       sections state                   where its next hop would read
                                                        the set of the row in use, the
                                                        first hop included, and a call
                                                        whose callee line is the
                                                        caller's line offers no
                                                        training operation
identification         0x43475001                       0x43475003
made by                ``make gds``                     ``make eco-gds``: the edit
                                                        rewires the base's spares in a
                                                        stage on its routed database
database and netlist   build/cgp/final.odb, final.def,  build/cgp_eco/final.odb,
                       final.v; synthesis in synth.v    final.def, final.v; the patched
                                                        RTL's synthesis in synth.v
hand-off folder        build/handoff/base               build/handoff/eco
=====================  ===============================  ===============================

The spare pool holds 620 spares and 358 tie cells (978 cells) in 32 regular
islands on an 8 by 4 grid over the core and a hop island beside the walker's
hop registers, as the specification's section "Spare cells" gives them. Every
spare input is tied low and every spare output is open. The 108 spare
flip-flops are scan flip-flops on ungated clk_core leaves and in the core scan
chains, so the base's chains are longer than release 1.1's (833 to 845
flip-flops on the core chains, against 826 and 827) and its clk_core tree has
108 more sinks.

The ECO revision takes 92 spares and adds, moves, removes and resizes no
cell. Its fill, ports, pins, pin order, outline, macros, power grid, clock
tree and scan chains are those of the base, so the abstract views and the
chain report agree and a chip floorplan serves either revision. It changes
these masks, as ``make mask-check`` found them between the two GDS files:

=============  =============================================
class          layers
=============  =============================================
metal          M2, M3, M4, M5, M6, M7
via            V1, V2, V3, V4, V5, V6
=============  =============================================

M1, V7, M8, V8 and M9 and every base layer below M1 (wells, fins, gates,
active, selects, local interconnect and V0) are the base's. The timing views,
netlists and parasitics differ: the paths through the edited walker, the
carried lookup index and the training offer have their own delays. The patches
to the RTL and testbench are in eco/, and the specification's section
"Recursion stop (ECO revision)" gives each case.

Releases 1.0 and 1.1 of the ECO revision were made by adding cells to the base
layout of release 1.0, which has no spares, so they changed every mask:

=====================  ===================  ===================  ======================
                       release 1.0          release 1.1          release 2.0
=====================  ===================  ===================  ======================
first hop of a walk    always made          stopped when its     as release 1.1
                                            index equals the
                                            lookup's
identification         0x43475002           0x43475003           0x43475003
cells added            32, 2 of them scan   90, 20 of them scan  none; 92 spares taken,
                       flip-flops           flip-flops           20 of them flip-flops
masks changed          all                  all                  V1 to V6, M2 to M7
=====================  ===================  ===================  ======================

Between releases 1.1 and 2.0 the ports, pins, abstract outline, register
addresses and fields, identification values, constraints and supplies are
unchanged. The base's layout, chain lengths and clock insertion differ, so the
chip takes release 2.0's timing views of both revisions.

What the chip supplies
----------------------

- Supply: VDD and VSS bumps over the block's M9 straps, on a grid of 43.2 by
  48 um for each rail, with the VSS bumps half a pitch east of the VDD bumps.
  The block's static drop (within 3% per rail) assumes these bumps; the
  chip's own drop above them adds to it.
- Clocks: clk_core with a period of 1.25 ns in the 800 MHz grade or 1.0 ns
  in the 1 GHz grade, and clk_ring with a period of 10 ns, unrelated, each at
  the middle of the north edge with the latency that the timing views assume.
  In scan shift both clocks have a period of 10 ns, in either grade.
- Resets: rst_core_n and rst_ring_n, asynchronous and active low, each from
  its own domain's reset controller; a core reset also resets this block's
  link of the L1I prefetch queue (see above).
- Scan: scan_in[15:0] and scan_out[15:0] connected to the chip's scan
  controller, scan_en and test_mode held high in shift mode by the chip's case
  analysis, chain 15 on clk_ring and the others on clk_core, chain lengths as
  the chain report of the revision gives them.

Hand-off views
--------------

``make gds`` writes the base revision's routed database (build/cgp/final.odb),
its DEF (final.def), the GDS (final.gds) and the synthesized netlist
(synth.v), and ``make eco-gds`` the ECO revision's in build/cgp_eco.
``make handoff`` brings both up to date and writes the views that the chip
reads into build/handoff/base and build/handoff/eco (``make handoff-base`` and
``make handoff-eco`` write one each).

=========================================  =======================================
File                                       Contents
=========================================  =======================================
cgp.odb, cgp.def                           routed database and its DEF, copies of
                                           final.odb and final.def. The database
                                           is the router's own, and other tools
                                           read the DEF.
cgp.gds                                    the block's GDS, a copy of final.gds
cgp.lef                                    abstract view: outline, signal pins
                                           on the block's edges (M4 on the west
                                           and east edges, M5 on the north edge),
                                           VDD and VSS on the M9 straps, and
                                           obstructions over the layers in use
cgp.v, cgp_pg.v                            routed netlist without and with supply
                                           pins, without tap, fill and decap cells
cgp_SS.lib, cgp_TT.lib, cgp_FF.lib         timing views of the functional mode
                                           at 800 MHz
cgp_1g_SS.lib, cgp_1g_TT.lib,              timing views of the functional mode
cgp_1g_FF.lib                              at 1 GHz
cgp_shift_SS.lib, cgp_shift_TT.lib,        timing views of the scan shift mode
cgp_shift_FF.lib
cgp_SS.spef, cgp_TT.spef, cgp_FF.spef      parasitics extracted from the routed
                                           wires
cgp_func.sdc                               constraints of the functional mode
                                           at 800 MHz
cgp_func_1g.sdc                            constraints of the functional mode
                                           at 1 GHz
cgp_shift.sdc                              constraints of the scan shift mode
cgp_pins.txt                               pin order of the signal ports: port,
                                           edge, layer and position along the
                                           edge in um, from the south-west corner
cgp_registers.json, cgp_registers.h        ring register map: address, name,
                                           access, reset value and fields of each
                                           register, as JSON and as C macros
                                           (``_ADDR``, ``_RESET``, and ``_SHIFT``
                                           and ``_MASK`` of each field)
=========================================  =======================================

Each timing view is written in an OpenROAD session of its own that loads only
that corner's libraries, since with several corners loaded every view takes
the slow corner's clock-to-output. The first session of each corner, the
800 MHz functional one, extracts the SPEF, and the others read it back. The
views are written from the mode's constraints with the set_driving_cell line
removed, because the timing model would otherwise count the input driver into
every arc. The clock pins carry the block's clock insertion delay. The library
of a view is named after its file (cgp_SS, cgp_1g_SS, cgp_shift_SS), and the
cell is cgp in every view.

In the project, the 1 GHz constraints set core_period to 1000 and source the
800 MHz file. The hand-off copy cgp_func_1g.sdc has the 800 MHz file written in
at that line, so it is read without the project's files. Its constraints are
those of cgp_func.sdc with clk_core at 1.0 ns.

A timing view holds delays and setup and hold margins but not the clock
period, so the 1 GHz and 800 MHz views of a corner have the same arcs and
values. The period and the bounds that follow from it are in the constraints
alone, and the chip's timing of each grade reads the views with that grade's
constraints.

In the functional mode scan_en and test_mode are constants, so the functional
views of both grades have no arcs for them, for scan_out, or for pf_addr0[5:0]
and pf_addr1[5:0], which are tied low. The reset pins have a setup arc only,
as their hold is not checked.

The shift views are written with the shift mode's case analysis removed as
well. With scan_en held high, the timer passes no clock through the block's
clock gates, so the scan ports of chains that begin or end on gated flops
would have no arcs. Every scan_in therefore has setup and hold arcs, and
every scan_out a clock-to-output arc, against the clock of its chain (clk_ring
for chain 15, clk_core for the others). scan_en and test_mode have setup and
hold arcs against both clocks, and test_mode has a combinational arc to every
scan_out. Because scan_en is free in these views, they also hold the arcs of
the functional ports, timed under the shift mode's clocks. The chip's shift
mode holds scan_en and test_mode high by its own case analysis.

The platform's extraction rules have a single process corner, so the three SPEF
files hold the same wires and values.

The base revision's register map files are generated by scripts/register_map.py
from the register table of the interface document and are kept in doc/ with the
project. The ECO revision's map differs only in the identification value,
which the document gives below the table; ``make eco-register-map`` writes it
into build/cgp_eco/registers and checks it against the ECO revision's RTL. ``make check-register-map`` holds the table, the RTL's register decode
(addresses, access, reset values and field positions) and the two files equal,
and ``make handoff`` runs it before it copies them. ``make register-map``
writes the files again after the table changes, and ``make
check-register-map-cases`` shows the check failing on the wrong copies of the
table in tests/cases/.

The constraints and the register map are copied from the working tree, so a
revision's hand-off takes the ones of the commit that is checked out.

``make handoff`` wrote 20 files for each revision in 30 minutes on 4 threads
at release 1.0 (commit d14ce33). For release 1.1, ``make handoff-eco`` wrote
the ECO revision's 20 files again in 12 minutes on 4 threads, from the layout
of the edit of commit ce201e8. In that run its abstract LEF and pin order file
were byte for byte the base's, its routed netlist held 12,553 scan flip-flops against
the base's 12,533, and its register map differed from the base's in the
identification value alone (0x43475003, checked against the interface
document and the patched RTL by ``make eco-register-map``). At commit a6daf4d,
release 1.1's, ``make handoff-eco`` wrote the 20 files again in 9 minutes on
4 threads, and its register map check passed with 21 registers and
``CGP_ID_RESET`` 0x43475003.

For release 2.0, ``make handoff-base`` and ``make handoff-eco`` wrote the 20
files of each revision in 12 and 13 minutes on 4 threads, from the layouts of
commits 9fc6d42 and 67ef510, which release 2.0 (commit dc601c3) builds again
unchanged. The two revisions' abstract LEF, pin order file and constraints are
byte for byte equal, both routed netlists hold 12,641 scan flip-flops, and
the register maps differ in the identification value alone (0x43475001 and
0x43475003). The base's map passed ``make check-register-map`` and the ECO
revision's ``make eco-register-map``, each with 21 registers.

For release 3.0, ``make handoff`` wrote the 24 files of each revision in
25 minutes on 4 threads, from the layouts of commit 9ba7a90, which the release
builds unchanged. The view logs held no error. Each 1 GHz view has the pins
and arcs of the 800 MHz view of its corner and equals it apart from the
library name and, at SS, one value of clk_core's clock tree that differs by
0.00007 ps, since the 800 MHz session at SS extracts the wires and the others
read them back. cgp_func_1g.sdc differs from cgp_func.sdc in its comment and
core_period lines alone, and is the same file in both revisions. The two
revisions' abstract LEF and pin order file are byte for byte equal, and both
routed netlists hold 12,641 scan flip-flops.
