ECO revision on the ring node repair's base
===========================================

The base was laid out again from the sources of commit ff4da00, which hold the
ring node repair, with ``make gds``. Its netlist and layout are new, so the
ECO edit met nets that it had not seen. ``make eco-gds eco-synth`` stopped in
the edit, and once the edit built, the ECO revision missed setup at SS at
1.0 ns. Every slack below is from ``signoff run signoff/cgp_eco_1g.toml --only
slack -j 4`` or ``signoff run signoff/cgp_eco.toml --only slack -j 4`` on the
layout named. The layouts were built in a worktree of commit ff4da00 with the
changes to ``eco/`` described here, which were committed after them with no
further change.

Edit
----

The edit stopped at the training compare:

.. code-block:: text

   Error: stage.tcl, 48 eco: bits 8 9 10 11 12 17 18 19 20 21 26 27 28 29 30 36
   are compared by 2 nets (_025802_ net16329)

The two nets are the outputs of two AND2x2 cells on the same two input nets,
the group's gate and a copy that the repair made for one of its loads. The
edit now takes nets that are one function, proven from the cells' functions
pin by pin, as one group, and reads it on the copy that arrives first at SS in
the base's own timing (``_025802_``, 880.4 ps, against 881.1 ps). A third net
over the same bits that also read a top pointer, added to the base's database
for the check, stopped the edit with the three nets named.

The identification step then stopped, since bit 1's AO32 now takes the held
bit on two pins (``_072063_ has 1 pins of ring_in_data[1] and 2 of
held_data[1]``). The step counts the held net in place of its pins.

Timing
------

With both steps mended, the edit missed 1.0 ns on the training offer's paths
and at the stop flags:

.. code-block:: text

   -163.0 ps  u_intake.top[6]$_DFFE_PP_/QN to u_table.u_training.count[2]$_DFF_P_/D
    -25.4 ps  u_intake.top[6]$_DFFE_PP_/QN to u_registers.pending[27]$_DFF_P_/D
    -18.0 ps  u_table.u_bank0.row_lookup$_DFF_P_/QN to spare_hop_6/D (stop flag 0)
     -0.8 ps  u_table.u_bank0.row_lookup$_DFF_P_/QN to spare_hop_11/D (stop flag 1)

The stop flags missed by the edit's own loads. The first-hop term took
``walk_start`` at its AND gate's output and ``continue`` took the inverted
copy nearest the root, and both nets drive the stages that select the next
line of all nine index bits. Their new pins and wires to the hop island made
the AND4x1 at the root 21 ps slower and its inverter 23 ps slower, and every
index D net arrived about 60 ps later (1,066.8 ps in the base, 1,128.6 ps in
the edit, for bit 5 of thread 0). The edit now reads both polarities at the
copy that arrives latest at SS, the last stage of each tree.

The training offer misses because the line compare cannot reach the offer's
term in time. The latest group arrives at 880.4 ps and the others at 780.9 to
838.7 ps, while the term itself arrives at 900.9 ps with +82.8 ps on its own
path in the base. The groups lie at x 22 to 32 um and y 43 to 59 um, between
islands r1c0 and r1c1, and every point where the term can be masked lies far
from them or has little time left:

==================================  =====================  ========  ==========  ==========
mask point                          place (um)             required  after the   from the
                                                           (ps)      latest      latest
                                                                     group (ps)  group (um)
==================================  =====================  ========  ==========  ==========
the term's loads (the edit's)       ``_056888_``,          983.7     103.3       124.6
                                    x 124.2 y 23.2
inputs A, B and C of the term's     ``_056883_``,          939.9 to  59.5 to     55.8
driver                              x 55.1 y 22.9          946.7     66.3
ahead of the repeater of input C    ``rebuffer11524/A``,   914.6     34.2        27.7
                                    x 53.8 y 49.7
ahead of the repeater of input B    ``rebuffer3147/A``,    903.9     23.5        24.0
                                    x 52.2 y 51.8
input C of the AND5 ahead of the    ``remap15682``,        897.4     17.0        55.9
term                                x 55.0 y 22.7
==================================  =====================  ========  ==========  ==========

The required times are the base's arrival plus its setup slack at SS and
1.0 ns.

A spare gate on the way costs at least 27 ps (the AOI22x1 of island r1c1 with a
short load), and the six earlier groups need a gate of their own ahead of it
(47 to 71 ps for the AND4x1 and 62 to 123 ps for the AND5x1 measured in these
layouts). Trials of other shapes went through the edit stage and were timed by
an OpenROAD session with the sign-off's extraction settings and 1 GHz
constraints, which gave the sign-off's figures for the first edit to 0.1 ps:

=======================================================  ===============
edit                                                     count[2], SS
=======================================================  ===============
level by level, groups by bit, mask beside the loads     -163.0 ps
the same, groups latest first (kept)                     -158.7 ps
the latest group alone into the last gate                -171.4 ps
the same, gates made from the output back                -202.8 ps
mask ahead of input C's repeater, AOI22 and two AND4,    -117.9 ps
spares by the mapping
the same with its four cells placed on r1c1 by hand      -68.0 ps
=======================================================  ===============

No shape of the edit closes the path. Even with the six earlier groups taken
at no cost, the latest one would reach the best point late by estimate
(880.4 ps, 27 ps for the AOI22 and the delay of 28 um of wire, against
914.6 ps). Closing 1 GHz needs a base whose offer path has more slack there,
whose line compare is placed beside the offer's cone, or whose compare is made
in the base. The change was not made.

Results
-------

==============================  ========================  ========================
figure                          before (edit built)       after
==============================  ========================  ========================
setup at SS, 1.0 ns             -163.0 ps, count[2],      -158.7 ps, count[2],
                                12 endpoints, 1,024 ps    10 endpoints, 961.6 ps
stop flags at SS, 1.0 ns        -18.0 and -0.8 ps         +36.7 and +25.8 ps
setup at SS, 1.25 ns            not run                   +91.3 ps, count[2]
hold at FF, both periods        +9.0 ps (a ring port)     +9.0 ps (a ring port)
worst ECO hold at FF            +13.0 ps                  +13.0 ps
spares taken                    92                        92
==============================  ========================  ========================

The worst hold at FF is the base's path from ``ring_in_data[2]`` to
``u_ring_node.request_data[2]``, which the edit does not touch, and the hold
repair stage found no ECO path short.

The ECO's own checks on the final edit, with ``ECO_EQUIVALENCE_THREADS=4``:

============================================  ======================================================
check                                         result
============================================  ======================================================
``make eco-netlist-equivalence``              EQUIVALENT, exit 0
``make eco-netlist-equivalence-probe``        refused as it must be, NOT-EQUIVALENT at
                                              ``u_table.u_walker.stop_n[1]$_DFF_P_:data`` in
                                              frame 1
``make eco-netlist-equivalence-probe-case``   the probe failed on the correct edit, which the
                                              proof accepted
``make eco-rtl-equivalence``                  EQUIVALENT, exit 0
``make mask-check``                           PASS, V1 to V6 and M2 to M7 changed
``make eco-scan-shift``                       PASS, 16 chains, 904 shifts each
``make eco-hold-repair-case``                 FAIL (below)
``make eco-hold-repair-refusal-case``         PASS, refused at ``spare_r0c2_1/SI`` (+13.0 ps)
``make eco-cases-1.0``                        14 of 14 cases as required
``make eco-unchain-spares-case``              PASS, refused for the open SI
============================================  ======================================================

The hold repair's working case found 18 endpoints under its +30 ps target and
repaired them in round 1, but the stage took the round back, since the ECO's
paths at SS and 1.0 ns were short of setup after it (count[2] at -158.8 ps,
-158.7 ps before the round). The case can pass only once the 1 GHz grade
closes.

Not run or open
---------------

- The whole sign-off of either level, and the ECO revision's bench and mutant
  draws on the new RTL.
- The change of the base that 1 GHz needs, and with it the hold repair's
  working case.
