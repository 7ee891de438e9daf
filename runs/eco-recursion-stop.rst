Recursion-stop ECO on the routed base database
==============================================

The ECO revision was made by ``make eco-gds`` from the base revision's routed
database (commit b4c85d0): the netlist edit (eco/logic.tcl), placement of the
new cells alone, incremental routing and fill (eco/stage.tcl), then the flow's
final report and GDS. Its whole sign-off (``signoff run signoff/cgp_eco.toml
-j 6 --record``, on the layout of commit a746213's ECO stage) gave:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS cgp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The edit
--------

=========================================  ==============================================
figure                                     value
=========================================  ==============================================
cells added                                32: 18 XOR2x2, 4 AND5x1, 2 NAND3x1, 2 OR2x2,
                                           2 AND4x1, 1 NAND2x1, 1 AND2x2 and 2 SDFHx1
cells removed, resized, moved              0, 0, 0 (sign-off's frozen check)
existing cells reconnected                 13: 6 loads of the request flops, the training
                                           offer's load, 2 scan successors, and 2 gates
                                           and 2 flops of the identification value
nets rerouted                              112 (sign-off); the stage took the wires off 94
placement                                  the new cells 0.3 to 1.7 um from the centres
                                           of their pins, 17.3 um in all
detailed routing                           26, 8 and 4 violations in the first three
                                           passes, then 0
=========================================  ==============================================

The two new flip-flops are scan flip-flops on existing leaves of the frozen
clock tree and in an existing chain:

================  ==============================  ==============================
                  ``stop_n[0]``                   ``stop_n[1]``
================  ==============================  ==============================
clock leaf        ``clknet_leaf_32_clk_core``     ``clknet_leaf_69_clk_core``
scan chain        9, 420th from ``scan_in[9]``    9, 709th from ``scan_in[9]``
between           ``hop_count[2]`` and            ``hop_request[1]`` and
                  ``hop_request[0]``              ``u_candidate_queue.lines[6][33]``
================  ==============================  ==============================

Chain 9 holds 829 flip-flops, and ``make eco-scan-shift`` flushed every chain
of the routed ECO netlist with the chain report that the stage wrote.

Before and after
----------------

=========================================  ===============  ===============
figure                                     base             ECO
=========================================  ===============  ===============
setup WNS, func SS (ps)                    +80.8            +79.9
setup WNS, shift SS (ps)                   +90.1            +90.1
hold WNS, FF / TT / SS (ps)                +8.8 / +16.8 /   +8.8 / +16.8 /
                                           +24.9            +24.9
static drop, worst rail                    2.23% (14.07 mV) 2.23% (14.05 mV)
power on the workload (mW)                 51.2             50.9
placed cells                               52,283           52,315
DRC, LVS, router violations                clean, 0         clean, 0
=========================================  ===============  ===============

Through the new cells alone (``make eco-timing-report``, extracted wires, 5%
derate), the worst setup slack at SS is +87.4 ps in the functional mode, on
the training offer's path into the training queue's count, and +158.3 ps on
the walker's compare into ``stop_n[1]``; in the shift mode it is +8,837 ps. The
worst hold slack at FF is +16.3 ps, from ``stop_n[0]`` to the scan input of
``hop_request[0]``, in both modes. No hold buffer was needed, so the ECO's own hold repair
added no cell. The workload's power fell by 0.3 mW, since the ECO revision
no longer makes the hops and training writes of a function as its own callee.

The first whole sign-off's mutant check caught 28 of the 30 mutants of its
draw and 20 of 20 in control logic. Two survived, both of which the base
bench catches: way 2 chosen as the first empty way on a training miss
(cgp_training.sv line 128, stuck at 0), and bit 18 of the data written to way
2 of bank 0 (stuck at 0). With no function trained as its own callee, the ECO
revision's runs no longer reached them. The ECO bench's case ``way_2`` of run
``test=recursion_stop`` now allocates way 2 with ways 0 and 1 valid in four
sets of bank 0 and sends a callee with bit 18 set from it; the mutant check
then caught 30 of 30 (``signoff run signoff/cgp_eco.toml --only mutants``).

Not checked: the first hop whose index equals the lookup's row has no bench
case, and the ECO cells' paths were not timed at TT by the own script (the
sign-off's slack check times every path at SS, TT and FF).
