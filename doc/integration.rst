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

Clocks and resets
-----------------

clk_core (800 MHz) and clk_ring (100 MHz) have no phase relation, and each
gets its own tree inside the block. Budgets at the ports count from the mean
clock arrival at the block's registers, so the chip's clock tree must deliver
clk_core to the pin with the latency that the hand-off timing views assume.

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
status error, and the identification register still answers.

Test
----

With test_mode high, both internal resets follow their pins, and scan_out
drives the last flop of each of the 16 chains. With scan_en high, every clock
gate passes the clock, so every scan flop shifts. The clk_ring flops form a
chain of their own, so no lockup latch is needed, and both clocks run at
100 MHz in shift mode.

Hand-off views
--------------

``make gds`` writes the routed database (build/cgp/final.odb), its DEF
(final.def), the GDS (final.gds) and the synthesized netlist (synth.v).
``make handoff`` brings these up to date and writes the views that the chip
reads into build/handoff:

=====================================  =======================================
File                                   Contents
=====================================  =======================================
cgp.gds                                the block's GDS, a copy of final.gds
cgp.lef                                abstract view: outline, signal pins
                                       on the block's edges (M4 on the west
                                       and east edges, M5 on the north edge),
                                       VDD and VSS on the M9 straps, and
                                       obstructions over the layers in use
cgp.v, cgp_pg.v                        routed netlist without and with supply
                                       pins, without tap, fill and decap cells
cgp_SS.lib, cgp_TT.lib, cgp_FF.lib     timing views of the functional mode
cgp_SS.spef, cgp_TT.spef, cgp_FF.spef  parasitics extracted from the routed
                                       wires
cgp_func.sdc, cgp_shift.sdc            constraints of each mode
cgp_pins.txt                           pin order of the signal ports: port,
                                       edge, layer and position along the
                                       edge in um, from the south-west corner
=====================================  =======================================

Each timing view and its SPEF are written in an OpenROAD session that loads
only that corner's libraries, since with several corners loaded every view
takes the slow corner's clock-to-output. The views are written from the
functional constraints with the set_driving_cell line removed, because the
timing model would otherwise count the input driver into every arc. The clock
pins carry the block's clock insertion delay. In the functional mode scan_en
and test_mode are constants, so the views have no arcs for them, for scan_out,
or for pf_addr0[5:0] and pf_addr1[5:0], which are tied low. The reset pins
have a setup arc only, as their hold is not checked.

The platform's extraction rules have a single process corner, so the three SPEF
files hold the same wires and values.
