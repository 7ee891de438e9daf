Release 3.1: the testbench's known misses mended and a hold repair for ECO paths
================================================================================

Release 3.1 keeps the RTL, the synthesized netlist and both layouts of release
3.0. It changes the testbench, adds a seed sweep of every bench run, and adds
a hold repair stage to the ECO flow that wires free spares in on ECO paths
short of hold. Both revisions are signed off again at both grades.

Testbench
---------

Release 3.0's bench drew every random number from one stream, and every idle
clk_core cycle of a ring access drew from it, so the 1.0 ns runs called other
functions than the 1.25 ns runs. Each source of stimulus now has a generator
of its own (verification document, section "Stimulus sources"), and ``make
bench-digest`` compares digests of the events and credit latencies of
workload, training and working_sets between the periods. At commit 84a85b9 it
printed the same digests at both periods for each run:

.. code-block:: text

   workload at 1.25 ns: event digest 0xa3236c1243349057 over 24000 events, credit digest 0x57f6ab2a669c07e0 over 3036 lines
   workload at 1.0 ns: event digest 0xa3236c1243349057 over 24000 events, credit digest 0x57f6ab2a669c07e0 over 3036 lines
   training at 1.25 ns: event digest 0x68f155ffa0690cd1 over 1952 events, credit digest 0x6fab17b46656274f over 48 lines
   training at 1.0 ns: event digest 0x68f155ffa0690cd1 over 1952 events, credit digest 0x6fab17b46656274f over 48 lines
   working_sets at 1.25 ns: event digest 0x4d063dd1357580eb over 292 events, credit digest 0xad8010a3bc65a899 over 6 lines
   working_sets at 1.0 ns: event digest 0x4d063dd1357580eb over 292 events, credit digest 0xad8010a3bc65a899 over 6 lines
   bench-digest: 3 runs the same at 1.25 1.0 ns

and ``make bench-digest-case``, on a copy of the bench whose workload source
also draws in every idle cycle, failed on the workload run as it must. Both
targets now run in ``make ci``.

``filter_after_reset`` draws its sixteen functions in sixteen sets. The model
loads both lane address registers at the first edge of a core reset, as the
RTL does and as the specification's section "Resets" now states, in both
revisions, and the ECO revision's bench no longer relaxes its lane check after
a core reset. A copy of the RTL whose lanes hold at that edge failed the resets
run in ``reset_while_sending`` at both periods and with every seed from 1 to
20 (verification document, section "Lane addresses in a core reset"); the copy
was not committed.

New directed cases reach the survivors of the draws below: at release 3.0's
1 GHz draws ``allocation_from_buffer`` and the way 3 tag bit of
``replacement_case`` (training run), and at the other draws
``output_queue_lines`` (credits run), ``full_stacks`` (recursion run),
``full_stack_rotation`` (recursion run) and the check that a read with an
error status carries no data.

Seed sweep
----------

``make bench-seeds`` runs the eleven runs of each revision's list with seeds 1
to 20 at both periods, 880 runs, and ``make signoff`` runs it beside the
sign-off runs with four jobs.

====================================  ===============  ================================================
bench                                 passed, failed   failing runs
====================================  ===============  ================================================
release 3.0 (commit 9cdea9c)          850, 30          base: resets 13, credits 2, latency 1,
                                                       training 1; ECO: resets 8, credits 3,
                                                       latency 1, training 1
after the first mends (commit         864, 16          training seeds 16 and 17, working_sets seeds
ed1d705)                                               15 and 18, both revisions at both periods
release 3.1 (commit 84a85b9,          880, 0           none; the list of misses is empty
release run)
====================================  ===============  ================================================

The first two rows are from the list of misses of commit 5f93973 and the
message of commit 45b5af6; the last is the release run's ``bench-seeds`` step
(1,103 s beside the sign-off runs, four jobs), whose own cases
(``bench-seeds-cases``) failed all four bad inputs as they must. The causes
of each failure and its mend are in the verification document, section
"Known misses".

Mutant draws
------------

Each draw is ``signoff run signoff/LEVEL.toml --only mutants [--seed N] -j 2
--out build/...``, run on release 3.0's testbench (a checkout of commit
9cdea9c, whose RTL is release 3.0's) and on release 3.1's (commit 84a85b9).
The RTL is the same, so each draw takes the same mutants in both. Mutants
caught over all modules (of 30) and in control logic (of 20):

==========  ===========  ===========  ===========  ===========  ===========  ===========
level       own, 3.0     own, 3.1     seed 2, 3.0  seed 2, 3.1  seed 4, 3.0  seed 4, 3.1
==========  ===========  ===========  ===========  ===========  ===========  ===========
cgp         30, 20       30, 20       29, 19       30, 20       28, 20       29, 20
cgp_1g      28, 20       30, 20       28, 19       30, 20       28, 19       29, 20
cgp_eco     30, 20       30, 20       30, 20       30, 20       29, 20       28, 20
cgp_eco_1g  29, 20       30, 20       30, 20       30, 20       29, 20       29, 20
==========  ===========  ===========  ===========  ===========  ===========  ===========

Survivors of release 3.0's bench and the run of release 3.1's bench that the
check names as catching each, with the case aimed at it in brackets:

=============================  =====================  ===============================================
survivor                       draws (3.0)            caught in 3.1 by
=============================  =====================  ===============================================
cgp_training.sv:128            cgp_1g own             training (``allocation_from_buffer``)
cgp_training.sv:330            cgp_1g own,            working_sets (training's ``replacement_case``)
                               cgp_eco_1g own
cgp_output.sv:54, bit 29 of    cgp s2, cgp_1g s2      credits (``output_queue_lines``)
queue_lines
cgp_intake.sv:230, frame 14    cgp s2 (control)       recursion (``full_stack_rotation``)
write with push stuck at 1
cgp_intake.sv:230, the write   cgp_1g s2 and s4       recursion (``full_stack_rotation``)
selects of thread 1's frames   (control)
cgp_intake.sv:240, frame 32    cgp_1g s2              recursion (``full_stack_rotation``)
bit 12
cgp_ring_node.sv:148, bit 4    cgp s4, cgp_1g s4      resets (a read with an error status must
of held_data                                          carry no data)
cgp_intake.sv:334, the sweep   s4 of all four         survives: changes no output
term of lookup_load
=============================  =====================  ===============================================

The seed 4 draw of ``cgp_eco`` at release 3.1 also leaves cgp_bank.sv:251
(``write_head == entry`` stuck at 0 in ``entry_stays`` of bank 1), which the
same draw on release 3.0's bench set aside by the check's rule without proof,
and which the base's seed 4 draws at both benches report as equivalent from
the check's own proof. In the ECO draw the check's proof of it ended at its
limit of 20 s of CPU time with no verdict. The bank is the same RTL in both
revisions. The mutant changes only the row compared for the entry that is
being written, which matters only if a push lands in that entry in the same
cycle, and training issues an operation to a bank only while its buffered
writes and reads in flight are fewer than four, so the entry being written is
never the one a push takes.

Hold repair
-----------

The ECO flow's stage eco_1_hold (ECO plan, section "Hold repair") times the
ECO's paths at FF in the functional and shift modes after the edit and wires a
free spare BUFx2, or a pair of INVx2, into each endpoint short of the target.
With the target of 0 ps the release edit needs no repair: the stage timed 344
paths in each mode, found +13.5 ps of hold in both, and copied the edit's
database, so the ECO DEF stays release 3.0's.

The two cases ran beside the sign-off runs of the release run:

==========================================  ===============================================
figure                                      ``make eco-hold-repair-case`` (target +30 ps)
==========================================  ===============================================
ECO paths timed, each mode                  344
worst hold before, functional and shift     +13.5 ps, +13.5 ps
endpoints under the target before           18
repairs, rounds                             19, 2
spares taken                                22: 16 BUFx2 and 3 pairs of INVx2, 1.9 to
                                            84.8 um away
worst hold after, functional and shift      +31.2 ps, +31.2 ps
setup after, SS, 1.0 ns and shift           +15.2 ps, +5,161.0 ps
frozen check, goal ``eco_cells_changed``    pass, pass (0 cells changed)
mask check against the base                 PASS, V1 to V6 and M2 to M7 changed
run time                                    4,875 s beside the sign-off runs (2,051 s alone
                                            at commit ffa873f, with the same figures)
==========================================  ===============================================

``make eco-hold-repair-refusal-case`` gives the stage a search distance of
0.1 um with the same target. It stopped with:

.. code-block:: text

   hold repair: no free buffer or inverter pair within 0.1 um of spare_r1c2_1/SI, for the path
   from spare_r1c2_0/QN to spare_r1c2_1/SI with 13.5 ps of hold slack, under the target 30 ps

and wrote no database (538 s).

Before release 3.1 there was no repair: a hold miss on an ECO path would
have needed a spare wired in by hand.

Release run
-----------

A fresh clone of commit 84a85b9, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_THREADS=8`` from 11:28 to 15:50, 262 minutes, while the mutant draws
above ran beside it on four more threads. It passed 31 of 31 steps:

.. code-block:: text

   PASS layout (282 s)
   PASS eco-layout (505 s)
   PASS signoff (2442 s)
   PASS signoff-1g (2913 s)
   PASS signoff-eco (3384 s)
   PASS signoff-eco-1g (3433 s)
   ...
   PASS eco-hold-repair-case (4875 s, beside the sign-off)
   PASS eco-hold-repair-refusal-case (538 s, beside the sign-off)
   PASS eco-cases-1.0 (1563 s, beside the sign-off)
   PASS bench-seeds (1103 s, beside the sign-off)
   PASS bench-seeds-cases (21 s, beside the sign-off)
   signoff: 31 passed, 0 failed
   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgp_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cgp_eco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 22 of 22 items at each base level and 23 of 23 at
each ECO level, against runs/signoff.csv, whose power and bench rows were
renewed by whole-sign-off runs with ``--record`` on the new bench (commit
2161057). Both DEFs are byte for byte those of release 3.0's release run:
md5 c57a11cc5207ff85a0ff334ee82412d6 for the base and
63660c1bd8ba59ba25ed05e81b6a6502 for the ECO revision.

==========================  ==========  ==========  ==========  ==========
figure                      ``cgp``     ``cgp_1g``  ``cgp_eco`` ``cgp_eco_1g``
==========================  ==========  ==========  ==========  ==========
setup at SS (ps)            +294.8      +44.8       +265.1      +15.1
hold at FF (ps)             +8.4        +8.4        +8.4        +8.4
power, 3.0 bench (mW)       52.25       64.79       51.93       64.41
power, 3.1 bench (mW)       51.80       64.19       51.42       63.71
mutants, all and control    30, 20      30, 20      30, 20      30, 20
==========================  ==========  ==========  ==========  ==========

Power moves because the workload's events are drawn from the new generators;
the layout, and so the timing and drop, are release 3.0's. The twelve bench
runs' wall times, as Verilator printed them in the base's sign-off, add to
7.9 s, against the bench's budget of 40 s.

A CI rehearsal (``.ci/run`` on a clean clone of commit 9d91dcd, which adds
the digest steps to ``make ci``, with an empty HOME) passed 14 of 14 steps.
