ECO release 1.1 testbench
=========================

Release 1.1 of the ECO revision stops a walk's first hop when its index equals
that of the lookup's row. The bench patch eco/21-bench.patch (commits bc40499
and 68997a8) gives the model that rule and the identification value
0x43475003, and adds directed cases to run ``test=recursion_stop``, which
check the specification's table cycle by cycle: eight at first, six more at
commit 60b561d, and four at commit 9751493 for survivors of the review draws.
``make eco-cases-1.0`` (commit 2e000a3) runs each new case alone on a copy of
release 1.0 and on the ECO copy. The cases and the check are described in the
verification document (Matariki-CGP verification, "ECO revision").

Cause and fix
-------------

Release 1.0's bench had no case with a first hop on the lookup's own set, so it
could not tell the two releases apart. Its ``recursion_stop`` run passed on the
release 1.1 RTL, and its model lost step with the block in four other runs,
whose traffic reaches such first hops:

.. code-block:: text

   +test=workload: BENCH FAIL cycle 3127 ring cycle 391: pf_valid 01, model 00
   +test=redirect: BENCH FAIL cycle 11080 ring cycle 1385: register 19 reads 0000003b, model 0000003c
   +test=credits: BENCH FAIL cycle 5696 ring cycle 712: register 1b reads 00000212, model 00000216
   +test=resets: BENCH FAIL cycle 838 ring cycle 105: pf_valid 01, model 00

The model now ends a walk at its start when the first hop's line falls in the
lookup's set, and the new cases set up the table's rows for a first hop. No
case of release 1.0 needed a new expectation.

Runs
----

=====================================================  ====================================================
run                                                    result
=====================================================  ====================================================
release 1.0 bench on the release 1.1 RTL, 12 runs      8 passed, ``recursion_stop`` among them; workload,
                                                       redirect, credits and resets failed (above)
release 1.1 bench on the release 1.1 RTL, 12 runs      12 passed, 9.6 s of simulation in all
                                                       (``recursion_stop`` 1.4 s, 27,568 core cycles)
``make eco-cases-1.0``, commit 68997a8                 passed, 8 of 8 cases fail on release 1.0 and pass
                                                       on release 1.1
``make eco-cases-1.0``, commit 9751493                 passed in 9 min 17 s, 12 of 12 fail on release 1.0
                                                       and pass on release 1.1, and both kept cases pass
                                                       on release 1.1
``make eco-cases-faults``, sources of 9751493          passed in 24 min 15 s, 5 of 5 planted faults caught
the same, with the comment-only patch                  failed as it should in 4 min 22 s, the run passed
the same, ``ECO_NEW_CASES="first_hop_1 way_2"``        failed as it should, ``way_2`` passes on release 1.0
                                                       but for the identification
the same, ``ECO_NEW_CASES=first_hop``                  failed as it should, the case did not run on either
                                                       release (unknown case)
model without the first hop stop                       on the release 1.0 RTL, every new case failed its
                                                       plan (below)
function sign-off, commit 68997a8                      design 14 of 14, bench 16 of 16, mutants 30 of 30
                                                       and 20 of 20
mutants ``--seed 2``, ``3`` and ``4``, commit 2e000a3  24, 30 and 26 of 30; 20 of 20 each
function sign-off, commit 75b1e04                      passed in 1 min 24 s, with the same figures
mutants ``--seed 2`` and ``4``, commit 9751493         25 (failed, below 26) and 27 of 30; 20 of 20 each
mutants ``--seed 2`` and ``4``, commit 75b1e04         26 and 27 of 30; 20 of 20 each
=====================================================  ====================================================

``make eco-cases-1.0`` printed, at commit 68997a8:

.. code-block:: text

   first_hop_1: release 1.0 FAIL (cycle 641 ring cycle 80: pf_valid 11, model 00); release 1.1 PASS
   first_hop_2: release 1.0 FAIL (cycle 641 ring cycle 80: pf_valid 11, model 00); release 1.1 PASS
   first_hop_3: release 1.0 FAIL (cycle 641 ring cycle 80: pf_valid 11, model 00); release 1.1 PASS
   first_new_walk_0: release 1.0 FAIL (cycle 692 ring cycle 87: pf_valid 11, model 00); release 1.1 PASS
   first_new_walk_1: release 1.0 FAIL (cycle 752 ring cycle 94: register 1b: status 1 value 00000003, model 00000002); release 1.1 PASS
   first_new_walk_2: release 1.0 FAIL (cycle 744 ring cycle 93: register 1b: status 1 value 00000003, model 00000002); release 1.1 PASS
   first_other_thread: release 1.0 FAIL (cycle 700 ring cycle 88: pf_addr0 54b268abf0c0, model 54b7645cff40); release 1.1 PASS
   first_both_stop: release 1.0 FAIL (cycle 644 ring cycle 81: pf_valid 11, model 01); release 1.1 PASS
   eco-cases-1.0: 8 of 8 cases fail on release 1.0 and pass on release 1.1

and on the bad input:

.. code-block:: text

   first_hop_1: release 1.0 FAIL (cycle 641 ring cycle 80: pf_valid 11, model 00); release 1.1 PASS
   way_2: release 1.0 PASS but for the identification; release 1.1 PASS
   eco-cases-1.0: 1 of 2 cases fail on release 1.0 and pass on release 1.1
   make: *** [eco/cases.mk:28: eco-cases-1.0] Error 1

The plans were checked apart from the model on a copy of the release 1.1 bench
whose model makes the first hop (``sed 's/if (eco_revision &&
set_index(first_line) == set_index(r.line)) begin/if (0) begin/'`` on
tb/cgp_model.sv), built with the release 1.0 RTL. That model and the block
agreed on the prefetch port, and each case failed on its plan, for example
(messages of the bench of commit bc40499, renamed since):

.. code-block:: text

   first hop at depth 3, thread 0, cycle 4: thread 0's walk did not stop;
   first hop at depth 3, thread 0: D sent
   first hop at depth 3, thread 0: the block counted 2 walk hops, 0 planned
   first hop beside the other thread's hop, thread 0: V sent in cycle 13, planned in 12
   first hop and second hop stopped together, thread 0 first: V sent in cycle 13, planned in 12

Mutants
-------

The function sign-off (``signoff run signoff/cgp_eco.toml --only
lock,design,bench,mutants -j 4 --out build/signoff-eco11-bench``, commit
68997a8) gave the lines below. Lock had no locked copy to compare with in
that checkout and was not applicable.

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 286 s

Its draw held no mutant of the walker's stop, and the same run at commit
2e000a3 gave the same items. The review draws (``--only mutants --seed N``) ran
at commit 2e000a3, whose bench differs from 68997a8's only in the cases'
messages. Seed 4 held
the term of the stop compare stuck at 0 (cgp_walker.sv line 67), which the
credits run caught, and ``first_hop_1``, ``first_new_walk_1`` and
``first_both_stop`` each failed on it when run alone, as on release 1.0. Seed 2
caught 24 of 30, below the bar of 26, and seeds 2 and 4 left ten survivors
outside the ECO's logic (paths and cell notes left out):

.. code-block:: text

   cgp_output.sv:54: bit 29 of 'queue_lines[i]' stuck at 0, in the logic of u_output.duplicate
   cgp_candidate_queue.sv:54: bit 1 of '{1'b0, rank[j]} + remaining' inverted, in the logic of u_candidate_queue.lines_next
   cgp_pkg.sv:32: u_table.u_training.train_caller_line[33] stuck at 1 in 'line[8:0] ^ line[17:9] ^ line[26:18] ^ line[35:27]', in the logic of u_table.u_training.g_queue[0].index
   cgp_output.sv:192: u_registers.u_request_sync.reset stuck at 0 as the condition of 'queue_count <= '0;', in the logic of u_output.queue_count
   cgp_output.sv:258: u_output.first_kept stuck at 1 in 'first_kept && at_pointer', in the logic of u_output.filter_valid
   cgp_intake.sv:240: u_intake.g_thread[1].g_frame[32].stored[12] stuck at 0
   cgp_intake.sv:334: u_table.sweep_busy stuck at 0 in '!sweep_busy', in the logic of u_intake.lookup_load
   cgp_ring_node.sv:148: bit 4 of 'request_write ? request_data : '0' stuck at 1, in the logic of u_ring_node.held_data
   cgp_reset_sync.sv:11: u_ring_reset_sync.stage1 is never reset
   cgp_training.sv:147: '|invalid' stuck at 1 as the condition of '(|invalid) ? first_way(invalid) : lowest', in the logic of u_table.u_training.source_allocate

Later cases and checks
----------------------

Commit 60b561d added six first hop cases (the verification document lists
them) and lets ``make eco-cases-1.0`` take a second list of cases that only
have to pass on release 1.1. Its run at commit 9751493 printed, for the cases
added since:

.. code-block:: text

   first_carry_stop: release 1.0 FAIL (cycle 643 ring cycle 80: pf_valid 11, model 00); release 1.1 PASS
   first_new_walk_late: release 1.0 FAIL (cycle 752 ring cycle 94: register 1b: status 1 value 00000003, model 00000002); release 1.1 PASS
   first_in_flight: release 1.0 FAIL (cycle 1115 ring cycle 139: pf_valid 01, model 00); release 1.1 PASS
   first_after_sweep: release 1.0 FAIL (cycle 800 ring cycle 100: register 1b: status 1 value 00000001, model 00000000); release 1.1 PASS
   first_carry_made: release 1.0 PASS but for the identification; release 1.1 PASS
   first_reset_stop: release 1.0 PASS but for the identification; release 1.1 PASS
   eco-cases-1.0: 14 of 14 cases as required: 12 to fail on release 1.0 and pass on release 1.1, 2 to pass on release 1.1

``make eco-cases-faults`` applies one planted fault of tests/cases/eco-faults
to a copy of the ECO sources and runs ``recursion_stop`` on it. Every fault
was caught:

.. code-block:: text

   carry_long: caught (cycle 12425 ring cycle 1553: pf_valid 11, model 00)
   carry_short: caught (cycle 6328 ring cycle 791: register 1b: status 1 value 0000001b, model 0000001c)
   first_term_dropped: caught (cycle 12425 ring cycle 1553: pf_valid 11, model 00)
   first_term_hop_index: caught (cycle 816 ring cycle 102: register 1b: status 1 value 00000001, model 00000002)
   first_term_thread_0: caught (cycle 19001 ring cycle 2375: pf_valid 11, model 00)
   eco-cases-faults: 5 of 5 planted faults caught

Commit 9751493 added ``training_region``, ``deep_stack``, ``output_queue`` and
``error_data`` for four of the ten survivors above, and the model no longer
predicts an address lane after a core reset until the lane is loaded again. The
review draws at 9751493 showed that ``deep_stack`` and ``error_data`` catch
their mutants, but seed 2 still left five:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 147 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Run alone on the seed 2 draw's mutated netlist (``+signoff_mutant=0``,
``+case=output_queue``), ``output_queue`` passed. The mutant sits in the compare
of output queue entry 1 with candidate lane 0, and the case held its line L in
entry 0 only. Commit 75b1e04 puts two lines with bit 29 set in entries 0 and 1
and offers them again crossed, so each entry is compared with the other lane.
Seed 2 then caught 26 of 30, with ``recursion_stop`` catching that mutant.

=====  ==================  ==================  ==================
seed   2e000a3             9751493             75b1e04
=====  ==================  ==================  ==================
2      24                  25                  26
4      26                  27                  27
=====  ==================  ==================  ==================

``training_region`` (mutant 8 of seed 2, bit 33 of the set index of training
queue entry 0) and ``output_queue`` (mutant 15, the core reset of the output
queue count) passed on their mutants when run alone at 9751493, and both
mutants survive the draw at 75b1e04. ``training_region`` makes two operations
for F in neighbouring queue entries, so at most one passes entry 0. The queue
count's reset cannot be seen outside test mode: the reset synchronizer holds
the core reset for at least three clk_core edges, and the credit count of 8
from the first edge sends the four queue entries while ``pf_valid`` is held
low. A copy of ``output_queue`` with a core reset of one cycle, run as the seed
2 and 4 draws and the function sign-off on an uncommitted tree, passed the
sign-off and gave 26 and 27 of 30 again with mutant 15 alive, so it was not
kept. These two and five more survivors without a case remain, listed in the
verification document.

Not checked
-----------

Whether the base revision's bench leaves the same seven survivors was not run.
The planted faults stand in for mutants of the lookup's index that release 1.1
carries to the walker, since no draw held one. ``make eco-cases-faults`` ran on
the bench of commit 9751493 and was not repeated after commit 75b1e04, which
changes only ``output_queue``. Two hops stopped in one cycle lie on different
banks, as the specification states, and the call that makes
``first_both_stop``'s training read in r+1 on A's bank also makes a lookup on
the other bank in r+1, so a training access in the stop cycle is shown on one
bank only. The walk's hop count after a stop has no output and is not checked.
The model predicts no address lane after a core reset until the lane is loaded
again, because the lanes have no reset and can be loaded in the cycle in which
the reset is asserted, which the model does not compute. The sign-off runs the
new cases only within the whole ``recursion_stop`` run, because the run list
holds twelve runs already.
