Power recovery at 1 GHz: SRAM clock gates and the logic's own recovery
=======================================================================

Release 3.1 draws 64.19 mW at 1 GHz and 51.80 mW at 800 MHz on the workload.
The goals of release 4.0 are 50.5 and 40.9 mW. This record measures each step
towards them on candidate layouts of the base revision. Every power figure is
the sign-off's ``power_mw`` from ``signoff run signoff/LEVEL.toml --only power``
on the layout named, split by ``make power-groups``; every slack is from
``signoff run signoff/cgp_1g.toml --only slack`` on the same layout (SS and FF,
extracted wires, 1.0 ns). The candidate layouts were built in a worktree whose
sources were the commits named, with the route gate's overflow limit raised to
one edge; each layout below had no overflowed edge unless stated.

Before
------

``make power-groups`` on release 3.1's layouts (release run's build of commit
aa9b3e4, power runs of this session):

==========================  ==========  ==========
group (mW)                  800 MHz     1 GHz
==========================  ==========  ==========
SRAMs, stated               18.400      23.000
SRAMs, clock pins           21.520      26.900
SRAMs, other pins           0.355       0.444
SRAMs, leakage              1.289       1.289
clock tree                  1.674       2.070
clock gates                 0.039       0.049
flip-flops                  3.096       3.851
combinational               5.431       6.589
total                       51.804      64.193
==========================  ==========  ==========

Every SRAM's clock pin toggles in every cycle (2.0 edges a ns at 1 GHz).
``make sram-duty`` on release 3.1's RTL gave ce_in high in 43.1 to 47.6% of
the workload's 24,000 cycles in bank 0 and 52.2 to 59.0% in bank 1, 49.9% on
average, the same at 1.25 and 1.0 ns.

Steps
-----

==============================  ============  ========  ========  ==========  ========
step                            sources       800 MHz   1 GHz     setup SS,   hold FF
                                              (mW)      (mW)      1.0 ns      (ps)
                                                                  (ps)
==============================  ============  ========  ========  ==========  ========
release 3.1                     84a85b9       51.804    64.193    +44.8       +8.4
SRAM clock gates                859a2e5       40.322    49.880    +53.1       +9.1
and the recovery pass           e462ec6       39.998    49.520    +26.1       +10.2
and gates moved to their        e462ec6 and   not run   49.499    +28.5       +9.1
flip-flops' centre              a flow edit
and register clock gates,       c23f2ef and   39.865    49.320    +21.6       +9.3
gates moved                     that edit
register clock gates, gates     c23f2ef       40.001    49.476    +28.2       +9.1
not moved (candidate)
==============================  ============  ========  ========  ==========  ========

The setup slack at 1.25 ns was not run on these layouts. By group at 1 GHz:

==============================  ==========  =======  =====  ==========  =============
step                            SRAM clock  clock    clock  flip-flops  combinational
                                pins        tree     gates
==============================  ==========  =======  =====  ==========  =============
release 3.1                     26.900      2.070    0.049  3.851       6.589
SRAM clock gates                13.421      1.686    0.111  3.854       6.373
and the recovery pass           13.421      1.688    0.111  3.853       6.011
and gates moved                 13.421      1.690    0.110  3.858       5.984
and register gates, moved       13.421      1.749    0.118  3.306       6.281
register gates, not moved       13.421      1.768    0.118  3.314       6.410
==============================  ==========  =======  =====  ==========  =============

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAMs' clock pins fall from 26.90 to 13.42 mW at 1 GHz, 49.9% of the
ungated figure, as the duty predicts. The clock tree falls by 0.38 mW, since
the SRAM group's leaf drivers now load ten 2.1 fF gate pins instead of ten
25 fF SRAM pins, and the SRAMs' other pins by 0.30 mW, most of it the clock
nets' switching now counted on the gated nets. On the layout of commit
859a2e5 the sign-off's timing gives:

- a rising transition of 63 to 67 ps at the ten SRAM clock pins at SS;
- +156.9 ps of setup on the worst gate enable at SS (bank 1, data way 3,
  from the write buffer's head pointer through the oldest write's way);
- +29.7 ps of hold on the SRAM inputs at FF (bank 1's tag SRAM write data).

``make clock-report`` put the SRAM group's arrival at the SRAM clock pins at
250.2 to 255.5 ps at SS and 137.4 to 141.5 ps at FF, against the registers'
mean of 291.3 and 170.4 ps. On release 3.1's layout it gave 252.3 to 269.8 ps
at SS and 144.5 to 154.8 ps at FF, so the group stays as early as before and
its spread falls from 17.5 to 5.3 ps at SS.

Recovery pass
~~~~~~~~~~~~~

The pass resized 5,394 cells (1,428 down, 3,190 to a higher threshold
voltage, 776 up where a downsized neighbour needed it) and kept 9,161 cells
of the ECO's paths. The combinational cells' leakage fell from 0.645 to
0.464 mW and their internal power from 2.486 to 2.326 mW at 1 GHz. The worst
setup slack at SS fell from +53.1 to +26.1 ps, on a path from the credit
return input, outside the kept cells.

Gates moved to their flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` gave the gates' clocks 68.5 to 141.1 ps (mean 111.1)
ahead of their registers at SS before the move and 68.8 to 141.7 ps (mean
111.4) after it. The time is the branch below the gate, whose length the
spread of its flip-flops sets, not the gate's place. The 0.02 mW between the
two layouts is within the difference that placement alone makes, and the
move is not kept.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The flip-flops fall from 3.86 to 3.31 mW at 1 GHz, as the groups' estimate of
0.57 mW gave. The combinational cells rise by 0.30 to 0.40 mW and the clock
tree by 0.06 to 0.08 mW, so the block saves only 0.04 to 0.18 mW. Synthesis
put the worst path at -338 ps at 1.25 ns against -109 ps before, from the
output queue's count through the send decision into the queue lines and the
lane gates' enables, whose clock is about 110 ps early. A layout without the
output's gates (lanes and filter valid bits) was made to test whether that
path explains the rise: synthesis came back to -109 ps, but its global route
left 5 gcell edges over the router's adjusted capacity, with free tracks,
near (74, 123) um, and routed anyway for the measurement it drew 49.82 mW at
1 GHz, with 6.55 mW of combinational cells and 1.92 mW of clock tree (1,283
cells against 1,153). The rise is therefore not the lane gates' path alone,
and layouts of nearly the same netlist differ by up to 0.35 mW through their
placement, tree and repair.

Result
------

The candidate of commit c23f2ef draws 40.00 mW at 800 MHz and 49.48 mW at
1 GHz, within the goals of 40.9 and 50.5 mW. The logic's own recovery gives
0.40 mW at 1 GHz on it (49.88 to 49.48 mW) and 0.56 mW on the layout with the
gates moved, against the 0.6 mW that the plan asks for. Layouts of nearly
the same netlist differ by up to 0.35 mW, more than the gate move's or the
register gates' net figure, so those two steps are not resolved by one layout
each.

Not run or open
---------------

- The whole sign-off of any level.
- The ECO revision at 1.0 ns. ``make eco-gds`` and ``make
  eco-timing-report-1g`` on the layout of the SRAM clock gates alone (commit
  859a2e5's sources with the edit found by function) gave +3.7 ps at SS on the
  training offer's path. On the candidate of commit c23f2ef (edit of commit
  72fc104) they gave -107.6 ps at SS, into the training count: synthesis now
  feeds the offer's term into the count's next value, where the term alone had
  +31.1 ps, and the line compare arrives about 210 ps after the term. The
  walker's stop path gave -14.8 ps into a spare flip-flop on the same layout.
  Hold at FF was +13.0 ps, the netlist proof passed, the probe was refused
  and the mask check passed.
- Setup slack at 1.25 ns on each candidate.
- The layouts' spread in power: several layouts of one netlist, or a flow
  that repeats its tree and repair more closely, would resolve steps under
  0.35 mW.
- Clock gates at the ends of their branches: a gate cloned for each local
  cluster of its flip-flops would make the branch below it short; not tried.
