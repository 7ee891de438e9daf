ECO revision at 1 GHz: a base that reads its top frame one-hot
===============================================================

On the ring node repair's base (commit b13f9bb) the ECO revision missed setup
at SS at 1.0 ns by 79.9 ps into the training count, and the edit could not
close it (run record "ECO revision on the ring node repair's base"). The
offer's term and the line compare's groups both come from the top frame,
which the intake read through a decoder of the binary top pointer, and the
edit's mask added an inverter and a NOR2 of the spare pool ahead of the
training queue. This record follows the base changes that close it.

Every slack below is from ``signoff run signoff/cgp_eco_1g.toml --only slack
-j 4`` or ``signoff run signoff/cgp_1g.toml --only slack -j 4`` on the layout
named, built by ``make gds`` and ``make eco-gds eco-synth``. Overflow is the
route gate's count of gcell edges over the adjusted capacity at the end of
global routing. The trial layouts were built in the build folder of the main
checkout or of a worktree, from the sources described, before they were
committed; trials marked "gate at 2" were built with the route gate's limit
raised to two edges in that copy alone, so as to time the ECO on them.

Trials
------

.. list-table::
   :header-rows: 1

   * - layout
     - overflow
     - base, 1 GHz
     - ECO, 1 GHz
     - worst ECO path
   * - ring node repair's base (b13f9bb, edit 8e7d9fe)
     - 0
     - +34.9 ps
     - -79.9 ps
     - training count
   * - A: line compare kept as one net high on equal bits, train_valid and
       enqueue kept, queue selects on enqueue; inverter and NOR2 mask
     - 0
     - +29.0 ps
     - -53.1 ps
     - queue clock gate 0
   * - A2: A with the line net high on different bits
     - 1 (gate at 2)
     - not timed
     - not built
     - edit stopped
   * - B: A2 and the one-hot top pointers
     - 2 (gate at 2)
     - not timed
     - +3.3 ps
     - queue clock gate 0
   * - B and the line net kept from repair
     - 12
     - not routed
     - not built
     -
   * - the same, density limit north of bank 0 (35eadd4, edit fd6d7e2)
     - 0
     - +22.2 ps
     - +23.4 ps
     - queue clock gate 0

A. Keeping ``train_valid`` and ``enqueue`` as nets, with the queue's count
and tail selected on ``enqueue`` and each entry loaded on the offer at its last
gate, and keeping the line part of the entry compare as one net
(``same_region_line``), left the edit one group at 875.4 ps at SS and the term
``u_intake.train_valid``. The worst path then ran from ``u_intake.top[6]``
through the decoder (some 190 ps from the pointer's QN to the frame
multiplexer), the multiplexer and the compare to ``train_valid`` at 922.6 ps,
and through the mask's INVx2 (42.5 ps) and NOR2x1 (91.5 ps, driving 9.5 fF at a
128 ps slew) to the enable of queue entry 0's clock gate, -53.1 ps.

A2. With the line net high on different bits the mask is one AND2, but that
layout overflowed on one gcell edge at x 118 um, y 6 um, and the edit stopped
at the lookup index (``no scan link with room on clknet_leaf_70_clk_core``):
the lookup register's leaf had no whole scan link left with fewer sinks than
the base's fullest leaf. It was not followed further.

B. Holding each thread's top pointer one-hot beside the binary one takes the
decoder out of the top frame's read. The line compare's halves arrived at
792.5 and 802.9 ps. The layout's repair had folded the kept net's NAND2 into a
NAND3 with its load, so the edit found two groups, and the term it found was
the OR5 ahead of the inverter that drives ``train_valid`` (idle at 1). Even
with the extra gates the ECO met 1.0 ns by 3.3 ps, with +3.4 ps of hold at
FF.

The layout of commit 35eadd4 keeps the line net from repair
(``flow/eco_nets.tcl``), and the edit of commit fd6d7e2 follows a term through
a lone repeater and masks a single line net of either sense in one gate. Its
first global route overflowed on 2 gcell edges, and on 12 after the repair and
power recovery passes, each by one track, at x 52 to 102 um and y 117 to
138 um: the strip between bank 0's data SRAMs and the north edge, where the
intake's stack frames stand at 60 to 90% of the area in 5 um tiles. A density
limit of 60% over that strip for global placement, taken off after it as the
channels' limits are, left no overflowed edge, with +13.8 ps of setup at the
global route.

The edit on that layout then stopped twice. Joining the kept net raised
``ODB-0373`` (a pin may not join a net kept from repair), so the edit frees
the net as it joins it. The stage's chain report then did not find chain 4:
the repair at global route had rebuilt ``scan_out_gate_4`` as ``remap21256``
(an AND2 with an inverter on one input), and the stage looked the gate up by
name. It now takes the gate from the ``scan_out`` port through the output
buffer.

Result
------

The edit found one group, ``u_intake.line_differs``, low on equal bits, at
810.7 ps, and the term ``u_intake.train_valid``, idle at 0, and took 86 spares
(66 gates, 20 flip-flops), the offer's AND2x2 from island r1c3 at (129.8,
51.8) um.

==================================  ==========================
figure                              base 35eadd4, edit fd6d7e2
==================================  ==========================
synthesized cells                   43,999 (43,855 on b13f9bb)
global route, setup and hold        +13.8 ps, +10.0 ps
base at 1.0 ns, setup at SS         +22.2 ps
base at 1.0 ns, hold at FF          +7.7 ps
ECO at 1.0 ns, setup at SS          +23.4 ps, queue clock gates
ECO at 1.0 ns, hold at FF           +7.0 ps
==================================  ==========================

The ECO's proofs on this layout (``make eco-netlist-equivalence
eco-netlist-equivalence-probe eco-rtl-equivalence``,
``ECO_EQUIVALENCE_THREADS=4``): the edited netlist is EQUIVALENT to the ECO's
synthesis, the probe is refused as it must be (NOT-EQUIVALENT at
``u_table.u_walker.stop_n[1]$_DFF_P_:data`` in frame 1), and the ECO's
synthesis is EQUIVALENT to its RTL.

Sign-off
--------

Whole runs, ``signoff run signoff/LEVEL.toml --record -j 10`` (``-j 12`` for
``cgp_eco_1g``), one at a time, on these layouts and the testbench of commit
a33b308:

==============  ============  =========  ==========  ========  ==========  ========  ========
level           verdict       setup, SS  hold, FF    power     drop        mutants   run time
==============  ============  =========  ==========  ========  ==========  ========  ========
``cgp``         SIGNOFF PASS  +272.2 ps  +7.7 ps     40.15 mW  1.68%       30 of 30  1,084 s
``cgp_1g``      SIGNOFF PASS  +22.2 ps   +7.7 ps     49.69 mW  2.07%       30 of 30  1,188 s
``cgp_eco``     SIGNOFF PASS  +273.4 ps  +7.0 ps     38.72 mW  1.63%       30 of 30  1,976 s
``cgp_eco_1g``  SIGNOFF PASS  +23.4 ps   +7.0 ps     47.91 mW  2.02%       30 of 30  1,423 s
==============  ============  =========  ==========  ========  ==========  ========  ========

Each draw also caught 20 of 20 control mutants; coverage was 100% of lines
and branches. The ECO revision changed no cell and rerouted 199 nets. The
ECO's own checks on the same layouts: ``make mask-check`` PASS (V1 to V6 and
M2 to M7 changed), ``make eco-scan-shift`` and ``make eco-xprop`` pass,
``make eco-cases-1.0`` 14 of 14 (980 s), ``make
eco-hold-repair-refusal-case`` PASS (441 s), and ``make eco-hold-repair-case``
PASS (2,097 s beside the sign-off runs): 20 endpoints under +30 ps before, the
worst at +13.4 ps in both modes, 22 spares in 2 rounds, +31.3 ps after in both
modes, and +28.6 ps of setup at SS at 1.0 ns.

Left
----

- ``eco/unchain_spare_flops.py`` still knows a chain's end by the name
  ``scan_out_gate_``. A spare flip-flop at the end of a chain whose output gate
  repair rebuilt would be refused. On this layout no spare ends a chain.
- The ECO edit's lookup-index step can run out of scan links with room on the
  lookup register's leaf (trial A2). It has no fallback to another leaf.
