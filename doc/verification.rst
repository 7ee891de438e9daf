Matariki-CGP verification
=========================

The block is verified by one self-checking testbench, ``cgp_tb``, against a
reference model written from the specification (Matariki-CGP specification).
The testbench drives the event, credit and ring ports of one instance of
``cgp`` and, in every clk_core cycle, hands the same stimulus to the model.
The model holds the table (both banks, tag and data rows), the bank
arbitration, the walker, training with its pending-write bypass, the stacks
and checkpoint queue, the candidate, filter and output queues and the credits.
It predicts ``pf_valid`` and both address lanes cycle by cycle, and the value
of every register and counter.

Checking
--------

``pf_valid`` is compared in every cycle, and ``pf_addr0`` and ``pf_addr1`` in
every cycle after their lane was first loaded, since the lane registers start
unknown and a lane that is not loaded holds its last line. The model loads the
lanes at the first edge of a core reset as the block does (specification,
section "Resets"), so both lanes are compared through and after every core
reset as well. The offset bits of both lanes must be zero, and
``scan_out`` must stay low while ``test_mode`` is low. The first difference
stops the run, since the model and the block no longer share a state. The
registers are read over the ring at quiet points, when the model
holds no event, queue entry, walk or outstanding line, and each value and
status is compared with the model. A ring write changes the model at the same
quiet point, so the handshake's latency is taken from what the testbench sees
rather than predicted.

The testbench acts as the ring controller. It keeps one request outstanding
and sends a request again when it is answered busy, as the integration notes
allow. Like a controller with registered ring ports, it sends a request at the
earliest in the ring cycle after the last response came back. It also models
the L1I prefetch queue: each line sent holds a credit for a random time within
a set range, at most two credits return per cycle, and a core reset drops the
queue's entries for this link. clk_ring runs at 10 ns, and clk_core at
``+period_ns``, or at ``+core_period_ns`` where a run gives it, since the
sign-off appends ``+period_ns`` to every run. Inputs change in the middle of
the clk_core cycle and outputs are sampled there, and the resets are asserted
and released away from the clock edges, so that each reset synchronizer
releases after exactly two edges.

The SRAMs use the behavioural models in ``tb/models`` and the clock gates the
kit's ICGx1_ASAP7_75t_R model from the asap7 platform.

Stimulus sources
----------------

Each source of random stimulus has a generator of its own, a splitmix64 state
seeded from ``+seed`` (1 by default, and read by every run) and the source's
number. The testbench does not use ``$urandom``, which Verilator keeps as one
stream per thread.

======  ========  ===================================================================
number  source    draws
======  ========  ===================================================================
1       graph     the call graph of the workload, built at time 0
2       workload  the workload's events (thread, calls, returns, skipped calls,
                  wrong paths and redirects) and the ignored events of the random
                  runs, which stand in the traffic
3       picks     the functions, rows and settings that a run's own sequence chooses
4       credits   the time each line sent holds its credit
5       idle      the event fields of cycles with ``ev_valid`` low
6       ring      the data of ring frames whose content is not checked
======  ========  ===================================================================

A ring access takes a fixed time on clk_ring, so it spans more clk_core cycles
at 1.0 ns than at 1.25 ns. Of the sources, only the idle one draws in every
cycle without an event, the workload's in every cycle of the workload, and the
credits' for every line sent. The events, the call graph and the credit
latencies of a run therefore do not depend on the period, unless the run
keeps its workload going during ring accesses, and an event that waits for a
ring access is applied later rather than replaced.

Each run prints two digests before its verdict: ``event digest`` over every
event applied with ``ev_valid`` high (type, thread, tag, target and return
address) and ``credit digest`` over the credit latencies drawn, each with its
count.

``make bench-digest`` runs workload, training and working_sets at 1.25 and
1.0 ns, and fails when a digest of a run differs between the periods or a run
does not pass with both digests. At commit 84a85b9 it printed:

.. code-block:: text

   workload at 1.25 ns: event digest 0xa3236c1243349057 over 24000 events, credit digest 0x57f6ab2a669c07e0 over 3036 lines
   workload at 1.0 ns: event digest 0xa3236c1243349057 over 24000 events, credit digest 0x57f6ab2a669c07e0 over 3036 lines
   training at 1.25 ns: event digest 0x68f155ffa0690cd1 over 1952 events, credit digest 0x6fab17b46656274f over 48 lines
   training at 1.0 ns: event digest 0x68f155ffa0690cd1 over 1952 events, credit digest 0x6fab17b46656274f over 48 lines
   working_sets at 1.25 ns: event digest 0x4d063dd1357580eb over 292 events, credit digest 0xad8010a3bc65a899 over 6 lines
   working_sets at 1.0 ns: event digest 0x4d063dd1357580eb over 292 events, credit digest 0xad8010a3bc65a899 over 6 lines
   bench-digest: 3 runs the same at 1.25 1.0 ns

``make bench-four-state`` printed the training run's digests of the table in
the four-state simulator too. Each draw is a statement of its own, because
the two simulators evaluate the arguments of a call in different orders.

The working_sets digest was 0x6b41413f69e4815b at commit d5efafb, before
that run's callees were moved to bank 0 (section "Known misses"); the other
two are unchanged. At commit d5efafb the other runs of both revisions
printed the same digests at both periods too, except resets and ring. These two keep the workload
running while they access the ring (a ring reset in traffic, and register
reads in traffic), so they apply more events at 1.0 ns, and the check leaves
them out.

``make bench-digest-case`` runs the check on a copy of the testbench in which
the workload's source also draws once in every idle cycle, as the single
stream of release 3.0 did (tests/cases/bench_digest_idle_draw.patch), and
passes only if the check fails on a difference of digests. At commits
d5efafb and 84a85b9 the check failed on the workload run alone, with the same
lines:

.. code-block:: text

   workload at 1.25 ns: event digest 0x591be14c15b6db42 over 24000 events, credit digest 0x11d0082a74469e02 over 2746 lines
   workload at 1.0 ns: event digest 0xde0a7adc87470b27 over 24000 events, credit digest 0x9eb6e34cc546641e over 3095 lines
   workload: the digests differ between 1.25 and 1.0 ns
   bench-digest: failed
   digest case: refused for digests that differ

Runs
----

Each run is selected by ``+test`` (and ``+seed`` for the random runs) and ends
with ``BENCH PASS`` or ``BENCH FAIL``. Every run waits for the init sweep after
the first reset and ends by reading every register.

==============  ===========================================================================
run             checks
==============  ===========================================================================
workload        One event a cycle for 24,000 cycles, the thread chosen at random each
                cycle, from a call graph of 160 functions in five levels (recursion,
                skipped calls, 10% of the functions in another region, and wrong paths
                of up to six events undone by a redirect). Credits return through the
                modelled L1I queue. Prints the throughput and peak figures and the
                window of the workload for power.
latency         An uncontended call of a trained function (first request cycle) and the
                walk along a trained chain (hop interval). Walk depths 0 to 3.
training        R1: a leaf-call loop at one event a cycle from an empty table, with the
                callees' lookups on the caller's bank and the root's training
                operations on the other bank, keeps TRAINING_DROPS at 0, the table
                holds the four callees in order and all four are requested. With
                root, caller and callees all on one bank, the same loop drops three
                training operations while the table is first learned, because
                training gives way to lookups and walk hops on its bank and the
                training queue fills, as the specification allows. This second loop
                prints its drops (same_bank_training_drops) without a bound, and its
                table must still hold the four callees in order.
                R2: A calls B, C, D and E, and in the second pass the call to C requests
                D. Pending-write bypass: with A and B in ways 0 and 1 of one set, the
                operations A slot 0 = X, B slot 0 = Y, A slot 1 = Z leave X and Z in A
                (seen on the prefetch port with the threshold at 0), and not Y.
                Replacement, on a set of bank 1 and then on a set of bank 0: four
                functions raised to confidences 3, 4, 1 and 6 (the one in way 3 with
                bit 1 of its partial tag clear), then a fifth function
                of the set, which replaces way 2 at confidence 1 and leaves the others
                at 2, 3 and 5. At threshold 1 the three kept functions and the fifth
                hit, and only the replaced one misses. At threshold 4 the four
                resident functions are looked up one at a time and only way 3 hits,
                so a confidence of way 3 that is lost, or that shows in the lookups of
                ways 0 to 2, changes LOOKUP_HITS.
                Replacement from a pending write, on each bank and with the write in
                each of the four write buffer entries in turn: A0 to A3 fill a set's
                ways at confidences 0, 0, 0 and 1, then A3's and A4's operations are
                granted in neighbouring cycles, so that A4's miss meets A3's write
                still in the buffer and replaces way 0 from that row. A4 then hits
                at threshold 1 and A0 misses.
                Allocation from a pending write, on each bank and with the write in
                each of the four write buffer entries in turn: A0 fills way 0 of an
                empty set, then A1's and A2's misses are granted in neighbouring
                cycles, so that A2's miss meets A1's write of way 1 still in the
                buffer and takes way 2. A2 then hits at threshold 1, and A0 and A1,
                aged to confidence 0, miss.
                Training queue entries: a caller F in a region whose line bit 33 is
                clear (11'h2a1; every other run's lines have it set) is trained
                through each of the four queue entries in turn, and sends G.
working_sets    R3: four functions of one set trained to confidence 7, then two new
                functions of the same set trained in turn; both new functions must hit
                at the reset threshold of 2.
recursion       R10: 70 direct recursive calls and 70 returns leave the caller's frame.
                Recursion mixed with other calls, a stack overflow on one thread while
                the other runs, underflows, and returns with mismatching folds.
redirect        R4: a squashed return that decremented a frame below the restored top
                keeps that change. R8: a redirect whose tag left the queue, which the
                other thread filled, is a miss and leaves the stack. Repeated undone
                returns near empty and undone calls near full bring the occupancy back.
                Then workload traffic with a redirect on 12% of the events.
credits         Credits withheld until the count is 0 and lines are dropped from the
                output queue, then returned. Credits returned in excess, two a cycle
                and one a cycle. Calls down the two spines of a trained binary tree of
                511 functions with the threshold at 0, which fill the candidate queue.
                A slow L1I queue. A full candidate queue takes a line of thread 0's
                hop row in its last entry, beside one lookup line: with training off
                and the threshold at 0, thread 1 calls P in every cycle while thread 0
                walks Q, R1, R2, R3 twice, and in the second walk thread 1 calls P',
                which lists one line, in the cycle whose lookup result meets R2's row.
resets          R7: a core reset in traffic with credits outstanding, events in the
                first cycle after it ends and a ring access right after. A ring reset
                in traffic with a ring access in the first cycle after the node leaves
                its reset. R6: a core reset during a ring write and during a ring read,
                the identification register and a core register read during the core
                reset, and four ring resets at different points of a write. Both
                resets in test mode, where they follow their pins. A second core
                reset during the init sweep. A ring request sampled at the second
                clk_ring edge after the ring reset's release, still in the reset, is
                ignored. In test mode, a core reset of one cycle with four lines in
                the output queue and no credits: nothing is sent after it. Sixteen
                functions, each in a set of its own, send the same 32 lines after two
                core resets, so that each line passes the empty filter although its
                entry still holds it. A core reset asserted in a cycle that sends two
                lines, each unlike its lane's last line: both lanes load them at the
                reset's first edge and hold them through the sweep. A core reset while
                the node holds a request, with clk_core at 8, 10 and 12 ns (section
                "Ring handshake after a reset").
ring            Identification read (answered in the next cycle) and write, requests
                and responses for other nodes forwarded in the next cycle, unlisted
                addresses and writes to read-only registers, CTRL and TUNE writes, a
                second request while the node is busy (busy in its own slot, and the
                identification answered meanwhile), a response held back by 24
                forwarded frames, and register reads during traffic. Back-to-back
                accesses, each sent in the ring cycle after the last response came
                back: four rounds of CTRL and TUNE writes and reads, writes to STATUS
                and EVENTS, reads of CALLS, STATUS, EVENTS, an unlisted address and
                the identification register, ordered so that neighbouring responses
                differ in status or data. Each response must carry its own status and
                data. The 44 accesses run with clk_core at the run's period, then at
                10, 15 and 20 ns, with clk_ring at 10 ns throughout. From 10 ns on,
                the core still holds the acknowledge of one access when the next
                request arrives, so the node must hold that request until it sees
                the acknowledge low. A ring reset after a read, with clk_core at 10,
                20 and 40 ns and with the core clock stopped (section "Ring handshake
                after a reset").
ring_slow_core  The ring run with clk_core at 20 ns (``+core_period_ns=20``) from the
                first reset, so every access of the run is made by a core slower than
                the ring. Its back-to-back accesses run at 20 and then 10 ns.
random1         Eight phases of traffic with random CTRL enables, threshold, walk
random2         depth, redirect rate, share of ignored events in the traffic and credit
                latencies, and a core reset in the middle (seeds 1 and 2).
==============  ===========================================================================

The last cases of the training, credits and resets runs were added for
survivors of the mutant check's review draws (see Mutants below), for the two
survivors of release 3.0's 1 GHz runs (``allocation_from_buffer``, see 1 GHz
grade) and for the lane load in a core reset (``reset_while_sending``, see
Lane addresses in a core reset). Each prints ``case NAME from cycle N`` when it
starts, so that a failure can be placed, and checks from the model that it
reached the state it aims at. For them the model notes the lanes of each
cycle's candidates, the writes granted on each bank and the training
operations queued since the last core reset, which name the write buffer
entry and the training queue entry that the next write and operation take,
and the lanes loaded at the first edge of a core reset. These notes change no
prediction.

Figures
-------

==========================  ========  ===============================================================
figure                      run       meaning
==========================  ========  ===============================================================
events_per_cycle            workload  the growth of the EVENTS counter over the workload's cycles
peak_lines_per_cycle        workload  the most lines seen on the prefetch port in one cycle
workload_start_ns           workload  start of the workload window, for the power activity
workload_end_ns             workload  end of the workload window
first_request_cycles        latency   the cycle of the first ``pf_valid`` minus the cycle of the call
hop_interval_cycles         latency   cycles between the lines of two successive walk hops
same_bank_training_drops    training  training operations dropped by the leaf-call loop on one bank
==========================  ========  ===============================================================

The runs on the RTL print events_per_cycle 1.000, peak_lines_per_cycle 2,
first_request_cycles 6, hop_interval_cycles 3 and same_bank_training_drops 3.

Running
-------

``make bench`` builds the testbench in Verilator under ``build/bench`` and runs
every run, with ``+period_ns=1.25`` last, as the function sign-off does.
``make bench-run-NAME`` repeats one run, ``make bench-digest`` compares the
digests of three runs at both periods (section "Stimulus sources"), and
``make bench-four-state`` runs the training run in the team's simulator.
``+trace`` prints each event and the candidate lines that the model expects in
each cycle.

In the function sign-offs of commit d5efafb (see 1 GHz grade) the twelve runs
took, by the walltimes that Verilator printed, 4.3 s together for ``cgp``,
4.5 s for ``cgp_1g``, 6.2 s for ``cgp_eco`` and 8.6 s for ``cgp_eco_1g``,
against the sign-off's 40 s. The check's bench item also builds the
testbench, which took most of its 86 to 926 s.

Mutants
-------

``make signoff-function`` runs the mutant check with the sign-off's own draw.
At commit e3530be, ``make signoff-function THREADS=6`` passed in 1 min 49 s:
design 14 of 14 items, bench 16 of 16, coverage 725 of 725 lines and 189 of
189 branches, mutants 30 of 30 and 20 of 20 in control logic.
Two more draws for review, ``signoff run signoff/cgp.toml --only mutants
--seed N -j 6 --out build/mutants-base-seedN``, gave these results over all
modules and in control logic (the bars are 26 of 30 and 14 of 20):

=====  ==========================  ==========================
seed   commit f6fe0a6              commit e3530be
=====  ==========================  ==========================
2      26 of 30, 19 of 20          29 of 30, 19 of 20
4      26 of 30, 20 of 20          28 of 30, 20 of 20
=====  ==========================  ==========================

The review draws of both revisions (see the ECO revision's Mutants below) had
left seven survivors in logic that both revisions share. The last cases of
three runs catch six of them. The check's runs on the mutated netlists of the
ECO revision's draws at commit e3530be failed in these cases as below (the
base's draws give the same first failures, except that the base's credits run
catches the candidate queue's mutant earlier, at cycle 9798, before its new
case):

=========================  ====  ====================================  ==========================================
survivor                   seed  case (run)                            first failure on the draw's mutant
=========================  ====  ====================================  ==========================================
cgp_candidate_queue.sv:54  2     ``full_queue_last_place`` (credits)   cycle 14784: ``pf_valid`` 11, model 01
cgp_pkg.sv:32              2     ``training_entries_low_region``       cycle 21793: ``pf_valid`` 00, model 01
                                 (training)
cgp_output.sv:192          2     ``one_cycle_reset`` (resets)          cycle 16964: ``pf_valid`` 11, model 00
cgp_output.sv:258          2     ``filter_after_reset`` (resets)       cycle 20798: ``pf_valid`` 01, model 11
cgp_reset_sync.sv:11       4     ``ring_reset_last_edge`` (resets)     cycle 16888: a frame sent for the request
                                                                       sampled at the reset's last edge
cgp_training.sv:147        4     ``replacement_from_buffer``           cycle 13162: ``pf_valid`` 00, model 01
                                 (training)
=========================  ====  ====================================  ==========================================

Each case was first run on a copy of the RTL with the same change made in
the source, and the checks that tell whether a case reached its state were
seen to fail on copies of the bench that miss it: P' left out of the second
walk (no line in the last entry), eight idle cycles between the calls of X3
and X4 (A4's miss no longer meets A3's write), A0 not trained (way 2 and not
way 0 replaced), a second operation beside F's (the next entry taken), a line
sent before the 32 (filter pointer not 0), no traffic before the one-cycle
reset (queue not full), and the threshold at 2 before the final lookups (X4
and G not sent).

The filter case first kept one line in filter entry 0 (commit 2bf4242). The
draw's mutant holds ``first_kept`` at 1 for filter entry 22 alone, so the
seed 2 draws of both revisions still left it at that commit (28 of 30 in the
base, 29 of 30 in the ECO revision); the case now fills all 32 entries.

The base's draws leave three survivors that the ECO revision's
``recursion_stop`` cases catch, since that run has no place in the base's run
list: bit 29 of output queue entry 1 in the duplicate compare (seed 2,
``output_queue``), the write of thread 0's frame 14 with ``push`` stuck at 1
(seed 2, control logic, ``deep_stack``) and bit 4 of the ring node's held data
(seed 4, ``error_data``). The fourth, cgp_intake.sv:334, changes no output
(see the ECO revision's table).

1 GHz grade
-----------

The bench is the same for both grades. The 1 GHz grade's sign-off
(``signoff/cgp_1g.toml``) runs it from a design description with clk_core at
1.0 ns (``make grade-1g-design``), so every run gets ``+period_ns=1.0`` last,
and the model and the checks count in clk_core cycles as before. Release
3.0's whole sign-off with ``--record`` on its layout gave bench 16 of 16 items,
coverage 100% of lines and branches, and mutants 28 of 30 over all modules
and 20 of 20 in control logic, with the figures of the 800 MHz runs: 1 event a
cycle, 2 lines a cycle at peak, the first request at 6 cycles and hops 3
cycles apart. The same draw at 1.25 ns caught all 30. Two mutants survived at
1.0 ns:

===============================  ===================================================================
survivor                         change
===============================  ===================================================================
cgp_training.sv:128              ``ways[2] & ~(|ways[1:0])`` stuck at 0 in ``source_allocate``
cgp_training.sv:330              bit 52 of the taken source tags stuck at 1 in the row's ``tags``
===============================  ===================================================================

The block is the same at both periods, and release 3.0's runs missed them
because their stimulus differed. That bench drew every random number from one
stream, and every idle clk_core cycle of a ring access drew from it, so from
the first ring access on the 1.0 ns runs called other functions in another
order. At 1.25 ns ``working_sets`` met the tag mutant's condition in bank 1
row 0x24 (failure at cycle 354) and ``random`` seed 1 the allocation mutant's
in bank 0 row 0x89 (failure at 8773); at 1.0 ns no run of the list did.

Each source now draws from its own generator (section "Stimulus sources"),
so the runs at 1.0 ns apply the events of the runs at 1.25 ns. The events of a
seed are still drawn at random, so each survivor also has a case that meets
its condition with any seed:

- cgp_training.sv:330 holds bit 1 of way 3's partial tag at 1 in every row
  that training writes, which shows only when a write of another way carries
  a valid way 3 whose tag has the bit clear. ``replacement_case`` (training
  run) now draws the function of way 3 with that bit clear, so the raises of
  ways 0 to 2 that follow change way 3's tag, and A3 misses from then on.
- cgp_training.sv:128 stops way 2 being chosen from the tag row of write
  buffer entry 1, which shows only on a training miss in a set with ways 0
  and 1 valid and way 2 empty while the newest write to that set waits in
  entry 1. ``allocation_from_buffer`` (training run) makes that miss with the
  write in each of the four entries, on each bank.

Both mutants, run again from the check's mutant build of commit d5efafb
(``build/signoff-function/mutants/bench0/test=RUN.sh +test=RUN
+period_ns=P +signoff_mutant=N``), failed at these cycles, each with
``pf_valid`` 00 where the model gives 01:

===================  =======================================================  =======  ======
mutant               run, case                                                1.25 ns  1.0 ns
===================  =======================================================  =======  ======
cgp_training.sv:330  working_sets                                             354      362
cgp_training.sv:330  training, ``replacement_case`` on bank 1                 6486     7644
cgp_training.sv:128  training, ``allocation_from_buffer`` bank 0, entry 1     23029    28009
===================  =======================================================  =======  ======

``allocation_from_buffer`` checks from the model that A2's miss met A1's write
in the entry it aims at. That check was seen to fail, at commit d5efafb, on a
copy of the testbench with eight idle cycles between the calls of X1 and X2,
once for each entry and bank (``allocation from buffer entry 0 of bank 0: A2's
miss did not meet A1's write there`` at cycle 21811 first).

The function sign-off of each level at commit d5efafb, with the sign-off's
draw and four threads, passed lock, design, bench (16 of 16 items) and
mutants, and coverage where it ran:

==========  ==========  ============  ===========================  ===================  ========
level       all         control       coverage, lines, branches    caught :128, :330    mutants
==========  ==========  ============  ===========================  ===================  ========
cgp         30 of 30    20 of 20      725 of 725, 189 of 189       training,            201 s
                                                                   working_sets
cgp_1g      30 of 30    20 of 20      725 of 725, 189 of 189       training,            214 s
                                                                   working_sets
cgp_eco     30 of 30    20 of 20      not run                      training,            639 s
                                                                   working_sets
cgp_eco_1g  30 of 30    20 of 20      731 of 731, 189 of 189       training,            1026 s
                                                                   working_sets
==========  ==========  ============  ===========================  ===================  ========

Each draw set one mutant aside by the rule for RAM pins and drew another. The
fifth column names the run that the check reports as catching each survivor
of release 3.0. The commands were:

.. code-block:: sh

   make signoff-function THREADS=4
   make signoff-function-1g THREADS=4
   make eco-signoff-function THREADS=4
   make eco-grade-1g-design
   signoff run signoff/cgp_eco_1g.toml --only lock,design,bench,coverage,mutants -j 4 \
     --out build/signoff-eco-function-1g

The ECO revision's two levels took longer, because Verilator writes most of
its testbench into one C++ file of about 9 MB, whose compile took several
minutes on the shared machine (release 3.0's ECO testbench gave a file of
about 11 MB).

Draws of release 3.1
--------------------

The sign-off's draw and the draws of ``--seed 2`` and ``--seed 4`` were run
at all four levels on release 3.0's testbench (commit 9cdea9c) and on release
3.1's (commit 84a85b9), with ``signoff run signoff/LEVEL.toml --only mutants
[--seed N] -j 2``. The run record "Release 3.1" gives the twelve catch counts
of each bench, and each survivor of release 3.0's bench with the run that
catches it now. On release 3.1's bench every draw caught 30 of 30 and 20 of
20 except the seed 4 draws, which leave cgp_intake.sv:334 at every level
(29 of 30; it changes no output, see the ECO revision's Mutants below), and
in ``cgp_eco`` also cgp_bank.sv:251 (28 of 30).

cgp_bank.sv:251 holds ``write_head == entry`` at 0 in ``entry_stays`` of one
write buffer entry of bank 1, so the entry being written still compares its
old row for the next modify. That row matters only if a push lands in the
same entry in the same cycle, which would need the buffer full; training
issues an operation to a bank only while its buffered writes and reads in
flight are fewer than four (``issue_allowed``), so it never does. The base's
seed 4 draws report the mutant as equivalent from the check's own proof, and
release 3.0's ECO draw set it aside by the check's rule; in release 3.1's ECO
draw the check's proof ran to its 20 s limit with no verdict. No test can
catch either survivor, and neither is claimed as proven for the ECO
revision.

Lane addresses in a core reset
------------------------------

The lane address registers have no reset and load whenever the output sends,
at the first edge of a core reset too (specification, section "Resets"). The
model computes that load from the queues, filter and credits as they stood
before the reset, and the testbench compares both lanes in every cycle.
``reset_while_sending`` (resets run) asserts the core reset in a cycle in
which two lines are sent, each unlike its lane's last line, and checks from
the model's ``reset_loads`` note that the reset's first edge loaded both.

The bench was run once on a copy of the RTL in build/lane-mutant whose lanes
hold at that edge instead of loading: ``&& !reset`` was added to the two
conditions ``send != 2'd0`` and ``send == 2'd2`` that load ``lane_line`` in
cgp_output.sv. Its testbench was built from the files of commit d5efafb and
the copy's RTL, in Verilator as ``make bench-build`` does, and the copy was
not committed. Of the twelve runs at each period only resets failed, in
``reset_while_sending``, at 1.25 ns:

.. code-block:: text

   case reset_while_sending from cycle 22456
   BENCH FAIL cycle 22496 ring cycle 2812: pf_addr0 54a212a393c0, model 54a9eb61a180
   BENCH FAIL cycle 22496 ring cycle 2812: pf_addr1 54bd0c756b40, model 54b0d14fd840
   BENCH FAIL the model and the block diverged, run stopped

and at 1.0 ns with the same addresses at cycle 25602. With seeds 1 to 20 at
each period the resets run failed in all 40 runs, each in
``reset_while_sending``, the run's last case, so no earlier core reset of
these runs had loaded a lane with a new line. Release 3.0's bench met such a
reset by chance in R7 with some seeds (see Known misses).

The case's own check was seen to fail, at the same commit, on a copy of the
testbench that asserts the reset in a cycle that sends nothing (``reset while
sending: the reset's first edge did not load two new lines`` at cycle 22460).

Ring handshake after a reset
----------------------------

After a ring reset, or after the ring node gives up a request because it sees
the core in reset, the core can still acknowledge the request that the node
dropped. The node closes the core side of the handshake in both events and
starts no core access until the core has acknowledged and released the close,
and a request that arrives meanwhile is held (specification, section
"Configuration ring"). On the RTL of commit a5364e5, which had no close, the
next access could take the acknowledge and held response of the access before.

Two groups of cases check that the next access carries its own response, each
once with a read and once with a write of CTRL (0x0e) as that access. Ring
cycles count from the one in which the case's first response is on
``ring_out``. Each case first stops the core clock and starts it again at a
set time after a clk_ring edge (``align_core_clock``), so that it meets the
same clock edges in every run and at both run periods. A failing case prints
one line that names it, and the run goes on to the next case.

- ``ring_reset_core_*`` (ring run) write TUNE with 0x21 and read it.
  ``rst_ring_n`` falls 1 ps after the end of cycle 0 and rises 15 ns later,
  so the node's reset covers the clk_ring edges that end cycles 1 to 3, and
  CTRL is accessed in cycle 5. clk_core runs at 10, 20 or 40 ns, or at
  1.25 ns and stopped from four core cycles after the node took the read of
  TUNE until it has taken the access of CTRL. The response must have status
  OK and carry CTRL's value or the write's data, and after the write CTRL must
  read 0x0e.
- ``core_reset_held_request_*`` (resets run) read CTRL (A), then TUNE (B) in
  cycle 1, which the node holds while the core still holds A's acknowledge.
  ``rst_core_n`` falls 1 ps after the end of cycle 0 for 5 ns, and the access
  of CTRL (C) is sent in cycle 8. clk_core runs at 8, 10 or 12 ns. B must be
  answered with status error, or with status OK and TUNE's value from before
  or after the reset. C may be answered with status error, and otherwise must
  carry CTRL's value or the write's data. After a write answered OK, CTRL
  must read 0x0e.

The core reset pulse is not aligned to clk_core, and the model steps at each
falling edge for the rising edge after it, so the testbench applies a pin edge
that falls between the two to the model as the block's synchronizer will take
it (``core_reset_pulse``). Each case then restores CTRL and TUNE, the core
reset case after the init sweep, and each group restores the run's core
period.

The cases were run on the RTL of both commits (the newer column at commit
dd18e71). The older RTL's three changed
files (cgp.sv, cgp_registers.sv and cgp_ring_node.sv, from ``git show
a5364e5:rtl/FILE``) were placed in a copy of rtl/ under build/old, and its
testbench was built with ``BUILD`` and ``BENCH_RTL`` pointing there. The ring,
ring_slow_core and resets runs gave the same responses in the same cycles at
1.25 and 1.0 ns:

==================================  ===============================================  =============================
case                                commit a5364e5                                   commit dd18e71
==================================  ===============================================  =============================
ring_reset_core_10ns_read           OK 0x1f in cycle 12                              OK 0x1f in cycle 22
ring_reset_core_20ns_read           OK 0x1f in cycle 14                              OK 0x1f in cycle 28
ring_reset_core_40ns_read           OK 0x21 in cycle 8, fails                        OK 0x1f in cycle 36
ring_reset_core_stopped_read        OK 0x21 in cycle 8, fails                        OK 0x1f in cycle 18
ring_reset_core_10ns_write          OK 0x0e in cycle 12                              OK 0x0e in cycle 22
ring_reset_core_20ns_write          OK 0x0e in cycle 14                              OK 0x0e in cycle 28
ring_reset_core_40ns_write          OK 0x21 in cycle 8, CTRL 0x1f, fails             OK 0x0e in cycle 36
ring_reset_core_stopped_write       OK 0x21 in cycle 8, CTRL 0x1f, fails             OK 0x0e in cycle 18
core_reset_held_request_8ns_read    B error in 7, C OK 0x32 in 11, fails             B error in 5, C OK 0x1f in 18
core_reset_held_request_10ns_read   B error in 7, C OK 0x32 in 11, fails             B error in 5, C OK 0x1f in 20
core_reset_held_request_12ns_read   B error in 7, C OK 0x32 in 11, fails             B error in 5, C OK 0x1f in 22
core_reset_held_request_8ns_write   B error in 7, C OK 0x32 in 11, fails             B error in 5, C OK 0x0e in 18
core_reset_held_request_10ns_write  B error in 7, C OK 0x32 in 11, fails             B error in 5, C OK 0x0e in 20
core_reset_held_request_12ns_write  B error in 7, C OK 0x32 in 11, CTRL 0x1f, fails  B error in 5, C OK 0x0e in 22
==================================  ===============================================  =============================

The ring reset cases at 10 and 20 ns pass on the older RTL as well. There the
core lowers the acknowledge of the read of TUNE within three core edges of the
node's request falling, which is before the node's synchronizer samples it
again at the end of cycle 4, so no acknowledge is left to take. At 40 ns and
with the clock stopped it is still high then. A copy of the testbench that ran
each case at 40 start offsets from 0.1 to 9.85 ns gave the same verdict at
every offset in the ring reset cases. In the core reset cases the older RTL
failed at every offset at 10 ns, but at 8 ns only from 4.1 to 4.85 and from
6.1 to 7.85 ns, and at 12 ns only from 1.1 to 4.85 ns. The cases use 6.9, 2.9
and 2.9 ns, which also keep every core edge away from the clk_ring edges. The
newer RTL passed at every offset. Another copy compared the model's reset
synchronizer and init sweep with the block's at every core edge of the core
reset cases, at 21 offsets for each period, and found no difference. It found
62 with the model's reset at the pin's falling edge left out.

With the close handshake the first access after a ring reset takes 17, 23 and
31 ring cycles from its request to its response at 10, 20 and 40 ns, and 13
with the core clock stopped until cycle 6. The older RTL answered it in 7 and
9 ring cycles at 10 and 20 ns.

The unit test ``ring_stress_test`` (tests/unit, run by
``tests/unit/run_intake_output_ring.sh``) drives the node and the core
registers alone with random traffic: clk_core from 1 to 60 ns and stopped at
random points, clk_ring near 10 ns, ring and core resets alone and together in
mid-access, and the next access sent in the first ring cycle after each reset.
It checks every response against a reference of CTRL and TUNE that keeps both
values of a write whose outcome a reset leaves open, checks that each core
access carries the fields of the latest request or of one that a reset or an
abort dropped, and asserts the response times of the specification's section
"Configuration ring". Its default run is 40 seeds (80,080 requests). At commit
dd18e71 it passed 40 seeds in that run and 2,000 more (seeds 1000 to 2999, four
processes of 500), and with the RTL of commit a5364e5 it failed in each of
1,000 seeds. On the node of commit 0095603 it failed in 9,958 of 10,000 seeds:
a frame that arrived during a ring reset or a request held during the close
reloaded the held request while the core could still perform the dropped one,
and a close could be taken as acknowledged by an earlier close's acknowledge.

Known misses
------------

working_sets passes on the RTL of commit 1ca4a39, since a new way starts at
confidence 1, above the old functions that aging has brought to 0.

Apart from the cases of section "Ring handshake after a reset", the resets run
is made only with clk_core at 800 MHz and at 1 GHz, so its other core and ring
resets in the middle of an access are not seen with a core clock slower than
the ring clock. The ring reset cases at 10 and 20 ns pass on the RTL of commit
a5364e5 as well, so at those periods only the unit test ``ring_stress_test``
reaches the fault that they stand for.

Release 3.0's resets run failed with 13 of 40 other seeds (1 to 20 at each
period) on the unmutated RTL, from two limits of its bench.
``filter_after_reset`` drew its 16 functions at random, and where two of them
shared a set, training the second aged the first to confidence 0, so the
first's lines were never sent and the case's own check failed (seeds 4 and 20
at 1.0 ns, 5, 9, 13, 14, 17, 19 and 20 at 1.25 ns). And where a core reset was
asserted in a cycle in which the output sends, the block loaded the lane
registers and the model kept the old lines (seeds 7 and 13 at 1.0 ns, 12 and
15 at 1.25 ns, near cycle 2310). The case now draws its functions in sixteen
sets, with its check unchanged, and the model loads the lanes at the reset's
first edge (section "Lane addresses in a core reset"). At commit d862a45, with
the single stream still in place, the resets run passed with seeds 1 to 20 at
both periods (40 of 40).

``make bench-seeds`` (outside ``make ci``) runs every run of both revisions
with seeds 1 to 20 at both periods, 880 runs in all: for each revision, period
and seed, the eleven runs of the list with ``+seed=N`` (random with that seed
in place of seeds 1 and 2, and ``recursion_stop`` in place of recursion in the
ECO revision), each from the binaries of ``make bench-build`` and ``make
eco-bench-build`` with ``+test=NAME +seed=N +period_ns=P``, eight at a time
unless ``BENCH_SEEDS_JOBS`` gives another count. It fails on a failing run
that tests/bench_seed_misses.txt does not list, on a listed run that passes
and on a listed run that fails with another first line, so a miss stays in
the list with its cause until it is mended. ``make bench-seeds-cases`` shows
it failing on each of these and on a time-out.

==============================  ===============  ===================================================
bench                           passed, failed   failing runs
==============================  ===============  ===================================================
release 3.0 (commit 9cdea9c)    850, 30          base: resets 13, credits 2, latency 1, training 1;
                                                 ECO: resets 8, credits 3, latency 1, training 1
the fixes above (commit         864, 16          training seeds 16 and 17, working_sets seeds 15
ed1d705)                                         and 18, in both revisions at both periods
commit 45b5af6                  880, 0           none; the list is empty
==============================  ===============  ===================================================

The first two rows are from the list of misses that commit 5f93973 committed
and from the message of commit 45b5af6. The four runs of the second row
failed in the base at both periods on the bench of commit d5efafb as well
(built from that commit and run by hand with these seeds), with ``bypass
case: the model does not hold X and Z in A`` (training, cycle 5176 at
1.25 ns) and ``old function 2 not at confidence 7`` (working_sets, cycle
1632). The bypass case had drawn a row in which an earlier case had left a
function at confidence 7, so A took way 1; it now takes a row that the earlier
cases left empty. In working_sets the lookups of callees on bank 1 took that
bank in every other cycle, so training operations of the set were dropped and
an old function stopped short of confidence 7; the callees now lie on bank 0.
The same commit gave the latency chain's five functions a set each and lets
the credits run repeat its spine rounds, up to four batches, until the
candidate queue has dropped a candidate, which mends the release 3.0 misses of
those two runs. In the release run of commit 84a85b9 all 880 runs passed
with the list empty (run record "Release 3.1", section "Seed sweep").

``make bench-digest`` checks workload, training and working_sets only. The
resets and ring runs apply more events at 1.0 ns (section "Stimulus
sources"), and in every run the fields of the idle cycles, with ``ev_valid``
low, follow the number of idle core cycles, so they differ between the periods
from the first ring access on. The random runs' ignored events now stand in
the traffic, so no ignored event comes in an idle cycle.

ECO revision
------------

The ECO revision's testbench and model are the base's with the patches
eco/20-bench.patch (release 1.0) and eco/21-bench.patch (release 1.1), which
``make eco-sources`` applies to a copy in build/eco/src after the RTL patches.
The model's walker ends a walk where the next hop's index equals the index of
the row in use, from the first hop on, and a call whose callee line is the
caller's line offers no training operation. The model gives the
identification value 0x43475003 itself, so the testbench compares the block's
value with the release rather than with the RTL's package. ``+revision=base``
turns both rules off and gives 0x43475001. The sign-off allows twelve runs, so
``+test=recursion`` gives its place to ``+test=recursion_stop``, which runs the
directed cases below and then the recursion run's unchanged sequence.
``+case=NAME`` runs one case alone, on both threads where the case takes a
thread. The run list has no room for a run per case, so the sign-off runs the
cases only within the whole ``recursion_stop`` run.

Cases of release 1.0
~~~~~~~~~~~~~~~~~~~~

============  ==============================================================================
case          what it shows
============  ==============================================================================
second_hop    B is in A's set: one hop at depth 3 and at depth 2; A's candidates B and E
              are sent, C and D are not
own_way       a second function shares A's way, so the row lists A in slot 0: one hop, not 3
third_hop     C is in B's set: two hops; A, B, C and E are sent, D is not
new_walk_0    the thread's next walk starts in r, the cycle in which A's row stops hop 2: two
              hops
new_walk_1    ... in r+1, the stop cycle: two hops, B sent
new_walk_2    ... in r+2: two hops, B sent
direct        f calls itself, then g: one training write and no drop; a later call of f
              sends g and never f, with no hop
limit         63 recursions, a new frame, a recursion on it and g: one training write
same_line     a call to another entry in f's own line pushes a frame but trains nothing
way_2         A and B fill ways 0 and 1 of an empty bank 0 set, and C's miss, read one cycle
              after B's on the other thread, takes way 2, in four such sets. A, B and C hit
              and C's callee is sent with line bit 18 set. In the first set a fifth function
              then replaces C rather than D in way 3, with a callee whose bit 18 is clear
threads       thread 0 stops while thread 1's first hop waits on the same bank: 3 hops,
              C never read
============  ==============================================================================

Each case checks the block against the model and checks its own outcome from
the outputs and the counters read over the ring, so that it fails on the base
RTL. With the release 1.0 bench on the base RTL, every case but ``way_2`` and
the whole ``recursion_stop`` run failed, and nine of the other eleven runs
failed too, since each holds a direct recursion that the base trains as its
own callee. With ``+revision=base`` those nine passed.

None of these cases makes a first hop on the lookup's own set, so release 1.1
changes none of their expectations, and none was changed. The release 1.0
bench passed its ``recursion_stop`` run on the release 1.1 RTL. Its
``workload``, ``redirect``, ``credits`` and ``resets`` runs failed there,
because their traffic reaches first hops that release 1.1 stops.

``way_2`` holds no recursion and no stopped walk, so it passes on the base RTL
too. It was added because the ECO revision's traffic left two mutants alive
that the base runs catch: the choice of way 2 as the first empty way on a
training miss whose tag row comes from the write that has just entered the
buffer, and bit 18 of the row written to way 2 of bank 0. Four sets are taught
because the buffer entry that takes B's write depends on the writes before it.
With one set the case caught the first mutant when run alone but not after the
other cases, where B's write went to another entry. The case failed on a copy
of the ECO RTL with the term that chooses way 2 tied to 0, and on a copy of the
bench whose SRAM model of way 2 in bank 0 drops bit 18 of every write.

Cases of release 1.1
~~~~~~~~~~~~~~~~~~~~

The cases of release 1.1 run after those of release 1.0, so that the older
cases draw the same functions as before. Each trains its functions at
threshold 7, so that no line of the case is sent before its check, and then
sets the threshold to 1 and, where training would disturb the walks, turns
training off. While its events run, the testbench records the model's activity
in each cycle until the block is quiet: what each bank granted, whether each
thread's hop request asked for a bank, which walk stopped, the WALK_HOPS count
and the candidate lines. Every recorded cycle is compared with a plan written
from the specification's table, and a cycle that the plan does not name must
show no grant, request, stop or candidate. The count must rise with each
planned hop grant and with nothing else. The case then checks the cycle in
which the block sent each planned line, that the lines of a stopped hop's row
were not sent, and that the block's WALK_HOPS grew by the planned hops. As in
every run, the block is compared with the model on the prefetch port in every
cycle.

In every case, A's slot 0 holds B, a function of A's own set, and slot 1 holds
C. B lists D and E, so a hop that reads B sends them. A is called in cycle n,
and its walk starts in r = n+4, where A's row (hop 0) stops the first hop. The
stop cycle is r+1. The other functions have sets of their own.

=====================  ==========================================================  ==========================================================
case                   set-up                                                      plan
=====================  ==========================================================  ==========================================================
first_hop_N            walk depth N, one case each for 1, 2 and 3                  A's lookup granted in n+2, B and C made in r and sent in
                                                                                   n+6, no hop request from r+1 on, no hop counted, D and E
                                                                                   not sent
first_new_walk_0       X, called three cycles before A, lists P, so X's walk's     P granted in n+2 beside A's lookup and counted, P's row
                       first hop P is read in r-2                                  dropped in r, no request in r+1, one hop in all
first_new_walk_1       Y, called in n+1, lists P, and P lists R and S              Y's walk starts in r+1 and its first hop P asks in r+2,
                                                                                   not in r+1, then R in r+5; two hops
first_new_walk_2       Y called in n+2                                             P asks in r+3, R in r+6; two hops
first_other_thread     the other thread's walk Y, P, Q, started three cycles       Q granted in r+1, its callees V and U made in r+3 and
                       before A, asks for A's bank with Q in r+1                   sent in r+5; three hops, all of the other thread
first_both_stop        the other thread's P lists Q of P's own set, on the bank    both rows in use in r stop a hop, a training read granted
                       other than A's, and its Y, on A's bank, calls M and         on A's bank in r+1 and Y's slot 2 (V) sent in r+5;
                       returns before A and calls Z in n+3, at position 1          training reads in n and r+1, writes in n+3 and r+4, Z's
                                                                                   lookup in r+1; one hop (P)
first_carry_stop       calls of seven functions in seven cycles running, from      A's row stops the first hop in r, with the neighbours'
                       n-2 to n+4, the threads taking turns, each call of a set    indexes in the lookup stages; lookups granted in every
                       of its own                                                  cycle from n, B and C sent in n+6, no hop counted
first_carry_made       the same calls, with B in the set of the call in n-1,       B granted in r+1 beside a lookup on the other bank, D and
                       and in a second walk in that of the call in n+1             E made in r+3 and sent in r+5, D granted in r+4; two hops
first_new_walk_late    Y called in n+3, and in a second walk in n+4, so that       no request in r+1 or r+2, P asks from the cycle after Y's
                       its walk starts in r+3 or r+4                               start and R three cycles later; two hops
first_in_flight        X's walk has its first hop P granted in g, and Y's walk     P's row, in use in r = g+2, gives no candidate and stops
                       starts in g+1. P lists Q of P's own set and R, Y lists U    nothing, U is granted in r and K in r+3; three hops. With
                       and V, and U lists K. In a second walk U is in Y's set      U in Y's set, Y's row stops U in g+1; one hop (P)
first_after_sweep      A, in row 255 of its bank, learns B again after a core      no lookup for the calls in the sweep, none for Y and no
                       reset. In the sweep, whose last row is written in cycle     training operation of Z; B's lookup in L+2, A's training
                       L, thread t calls A and the other thread Z, then Y in       read in L+3 and write in L+6, A called again in L+5 and
                       L-1, and t calls B from A in L, the first accepted call     its hop stopped in L+9, B sent in L+11; Z's lookup misses
first_reset_stop       as first_hop_3, with the core reset asserted in r+1 for     B and C not sent, no hop counted, and A's lookup after
                       three cycles, and A called again after the sweep            the sweep misses, since every tag row was cleared
=====================  ==========================================================  ==========================================================

In ``first_other_thread`` and ``first_both_stop`` each thread takes each role
once. On release 1.0, the stopped hop B of thread 0 wins A's bank in r+1, so
the other thread's hop Q or the training read waits a cycle and its line is
sent a cycle late. With thread 1 stopping, B is read and D and E are sent.

The cases ``first_carry_stop`` and ``first_carry_made`` check that the lookup's
index is carried exactly two cycles: a carry one stage short or long would
compare the next hop with the index of the call after or before A. In
``first_after_sweep``, A's row 255 is the sweep's last, and A learned B before
the reset so that a lookup made during the sweep would hit the row that the
sweep has not yet cleared. Calls of Z and Y, in the other thread, show that
the call in L-1 offers no training operation, because Z's later lookup would
otherwise hit with Y. ``first_reset_stop`` has the recording span the core
reset, so the walk count planned after it starts from zero.

Four more cases of ``recursion_stop`` are aimed at mutants that the review
draws left alive in logic that the ECO did not change (see Mutants below).
They check their outcome as above and are compared with the model throughout.

===============  ===============================================================  ===========================================
case             set-up                                                           checked
===============  ===============================================================  ===========================================
training_region  F and G in a region whose line bit 33 is clear, where every      G sent on F's call at threshold 1
                 other case's lines have it set, F trained to call G
deep_stack       both threads push 40 frames, a full stack, with return           no return mismatch counted
                 addresses whose fold has bit 12 set, then return from each
output_queue     walks off and credits held back. G1 to G4 send eight lines,      the four lines of G5 and G6 sent when the
                 G5's L and M wait in output queue entries 0 and 1 with line      credits return, and nothing after the
                 bit 29 set, and G6 lists M and L with that bit clear. H1 to H5   reset
                 then fill the queue again and a core reset of three cycles
                 empties it
error_data       a read of an unlisted address, a write of STATUS, a read in      an error response carries the write's data,
                 flight when a core reset is asserted and a counter read during   and 0 for a read
                 the reset
===============  ===============================================================  ===========================================

``training_region`` runs on each thread, the other three once. They come after
the first hop cases, and ``output_queue`` and ``error_data`` after the cases
with a core reset, because a core reset clears the table.

The plans do not come from the model. A copy of the model without the first
hop stop, run on the release 1.0 RTL, agreed with the block on the prefetch
port, and every case of release 1.1 failed its plan, first on the walk that did
not stop in r and then, depending on the case, on D and E sent, on a line sent
a cycle late or on the block's WALK_HOPS count (run record "ECO release 1.1
testbench").

Release 1.0 check
~~~~~~~~~~~~~~~~~

``make eco-cases-1.0`` makes a second copy in build/eco-1.0 with every ECO
patch but eco/11-rtl.patch, by eco/eco.mk's rules with ``ECO_BUILD`` and
``ECO_PATCHES`` set for it, builds the testbench of each copy and runs each case
of ``ECO_NEW_CASES`` and ``ECO_KEPT_CASES`` alone on both. It fails unless
each case of the first list fails on release 1.0 and passes on release 1.1, and
each of the second, which release 1.0 is allowed to pass, passes on release
1.1. ``first_carry_made`` and ``first_reset_stop`` are kept cases, because the
first hop they make or the core reset in the stop cycle behaves alike in both
releases. On release 1.0 the closing register check of
every run fails on the identification value alone, so a case counts as failing
there only when its first failure is another one. A crash, a time-out or an
unknown case counts as neither result. The check failed on a case list that
includes ``way_2``, which passes on release 1.0 but for the identification,
and on a list that names an unknown case.

===================  ==============================================================  ============
case                 release 1.0, first failure                                      release 1.1
===================  ==============================================================  ============
first_hop_1          cycle 641: ``pf_valid`` 11, model 00                            pass
first_hop_2          cycle 641: ``pf_valid`` 11, model 00                            pass
first_hop_3          cycle 641: ``pf_valid`` 11, model 00                            pass
first_new_walk_0     cycle 692: ``pf_valid`` 11, model 00                            pass
first_new_walk_1     WALK_HOPS reads 3, model 2                                      pass
first_new_walk_2     WALK_HOPS reads 3, model 2                                      pass
first_other_thread   cycle 700: ``pf_addr0`` and ``pf_addr1`` differ                 pass
first_both_stop      cycle 644: ``pf_valid`` 11, model 01                            pass
first_carry_stop     cycle 643: ``pf_valid`` 11, model 00                            pass
first_new_walk_late  WALK_HOPS reads 3, model 2                                      pass
first_in_flight      cycle 1115: ``pf_valid`` 01, model 00                           pass
first_after_sweep    WALK_HOPS reads 1, model 0                                      pass
first_carry_made     passes but for the identification (kept case)                   pass
first_reset_stop     passes but for the identification (kept case)                   pass
===================  ==============================================================  ============

The table is from the run at commit 9751493, which took 9 min 17 s with the
two testbench builds and printed ``14 of 14 cases as required``. At commit
e3530be, whose bench patches carry the base's new cases, it printed the same
with the same first failures (15 min 53 s), and again at commit d0e8ae9, whose
bench draws from a generator for each source (5 min 28 s).

Planted faults
~~~~~~~~~~~~~~

``make eco-cases-faults`` checks that the bench finds faults in release 1.1's
own logic. For each patch in tests/cases/eco-faults it makes a copy in
build/eco-faults/NAME, which is the ECO copy with that patch applied last, builds
its testbench and runs the whole ``recursion_stop`` run. A fault counts as
caught when the run reports a failure other than an unknown case or the
watchdog. A copy that does not build or does not run, or a run that passes,
fails the target. ``ECO_FAULT_PATCHES`` gives other patches.

=====================  ==================================================  =============================================
fault                  change                                              first failure of ``recursion_stop``
=====================  ==================================================  =============================================
carry_long             the lookup's index passes a third register on its   cycle 12425: ``pf_valid`` 11, model 00
                       way to the walker
carry_short            the walker's copy of the index is loaded from the   cycle 6328: WALK_HOPS reads 0x1b, model 0x1c
                       lookup request register, one stage early
first_term_dropped     the first hop's term of the stop is left out, as    cycle 12425: ``pf_valid`` 11, model 00
                       in release 1.0
first_term_hop_index   the first hop is compared with the thread's hop     cycle 816: WALK_HOPS reads 1, model 2
                       index instead of the lookup's index
first_term_thread_0    the first hop's term acts on thread 0 only          cycle 19001: ``pf_valid`` 11, model 00
=====================  ==================================================  =============================================

All five were caught when the target ran on the sources of commit 9751493
(24 min 15 s, five builds of about 4.5 min), and again on those of commit
a6daf4d, release 1.1's (17 min 44 s), with the same first failures. Each patch applied without fuzz
or offset, and a comparison of each copy's rtl folder with the ECO copy's
showed only the change above. With
``ECO_FAULT_PATCHES=tests/cases/eco-fault-comment.patch``, which changes a
comment of the walker only, the run passed and the target failed as it should:

.. code-block:: text

   eco-fault-comment: survived, the run passed
   eco-cases-faults: 0 of 1 planted faults caught
   make: *** [eco/cases.mk:65: eco-cases-faults] Error 1

Mutants
~~~~~~~

The ECO revision's function sign-off (``make eco-signoff-function
THREADS=6``, which runs ``signoff run signoff/cgp_eco.toml --only
lock,design,bench,mutants -j 6``) passed at commit 75b1e04 in 1 min 24 s. Lock
was not applicable, since there is no lock file to compare with.

==============================  ========================================================
check                           result
==============================  ========================================================
design                          14 of 14 items
bench                           16 of 16 items, all twelve runs passed
mutants, draw over all modules  30 of 30 caught, 14 set aside by the check's rule for RAM
                                pins, unused reads and scan mode, and drawn again
mutants, control logic          20 of 20 caught
==============================  ========================================================

The same run on the sources of commit 9751493 gave the same figures. None of
the draw fell in the logic that the ECO changed. At commit e3530be it passed
again in 2 min 3 s, with design 14 of 14, bench 16 of 16 and the same mutant
figures.

Two more draws for review (``signoff run signoff/cgp_eco.toml --only mutants
--seed N -j 6``, after ``make eco-sources``) gave these results over all
modules, with 20 of 20 in control logic each. The bar is 85 %, so 26 of 30.
The last column is from ``--out build/mutants-eco-seedN`` on the sources of
commit e3530be, whose base bench cases (see Mutants of the base) reach six of
the seven survivors below.

=====  =====================  ====================  ====================  ====================
seed   commit 2e000a3         commit 9751493        commit 75b1e04        commit e3530be
=====  =====================  ====================  ====================  ====================
2      24 of 30               25 of 30 (failed)     26 of 30              30 of 30
4      26 of 30               27 of 30              27 of 30              29 of 30
=====  =====================  ====================  ====================  ====================

The draw of seed 4 holds the term of the walker's stop compare stuck at 0
(cgp_walker.sv line 67), which the credits run caught at commit 2e000a3 and
the redirect run catches first at 75b1e04. ``first_hop_1``,
``first_new_walk_1`` and ``first_both_stop``, each run alone on that mutant at
commit 2e000a3, failed as on release 1.0. ``deep_stack`` and ``error_data`` catch the survivors in the
intake's stored frame (bit 12) and in the ring node's held data (bit 4), and
``output_queue`` the one in the duplicate compare of output queue entry 1,
from commit 75b1e04 on. The survivors that commit 75b1e04 left are outside
the ECO's logic, and all but one are caught from commit e3530be on by cases of
the base bench, which both revisions run:

=========================  ====  ==========================================  ==========================================
place                      seed  mutant                                      status
=========================  ====  ==========================================  ==========================================
cgp_candidate_queue.sv:54  2     bit 1 of ``{1'b0, rank[j]} + remaining``    caught by ``full_queue_last_place``
                                 inverted (lane 3's place compared with      (credits run)
                                 entry 7)
cgp_pkg.sv:32              2     ``train_caller_line[33]`` stuck at 1 in     caught by ``training_entries_low_region``
                                 the set index of training queue entry 0     (training run), which trains a caller
                                                                             with the bit clear through each entry;
                                                                             ``training_region`` did not catch it
cgp_output.sv:192          2     the core reset of ``queue_count`` stuck at  caught by ``one_cycle_reset`` (resets
                                 0                                           run), a core reset of one cycle in test
                                                                             mode with the output queue full
cgp_output.sv:258          2     ``first_kept`` stuck at 1 in                caught by ``filter_after_reset`` (resets
                                 ``first_kept && at_pointer`` (filter entry  run)
                                 22)
cgp_intake.sv:334          4     ``sweep_busy`` stuck at 0 in                no case can reach it: it changes no
                                 ``!sweep_busy``                             output (below)
cgp_reset_sync.sv:11       4     the ring reset synchronizer's first stage   caught by ``ring_reset_last_edge``
                                 never reset                                 (resets run)
cgp_training.sv:147        4     ``|invalid`` stuck at 1 in the choice of    caught by ``replacement_from_buffer``
                                 the source way (write buffer entry 1's      (training run)
                                 tag row)
=========================  ====  ==========================================  ==========================================

cgp_intake.sv:334 drops the sweep term of ``lookup_load``, and only the call
in the event register in the sweep's last cycle L gains a lookup by it. Its
request is in L+1, when ``sweep_busy`` is low and the grant no longer held
back; a call in an earlier sweep cycle requests while the sweep still holds
the bank, which grants nothing else then. That lookup reads a table in which
every tag row has just been cleared and nothing has been written since: a
training operation comes only from a call in the event register from L+1 on
(``training_on`` keeps its sweep term), it asks for a bank at the earliest in
the cycle after it enters the queue (L+2), so the first write follows later,
and a walk starts only from a lookup hit. The extra lookup therefore misses:
it makes no candidate and no walk, LOOKUP_HITS counts hits only, and in L+1
no hop, training read or buffered write asks for either bank, so the grant
delays nothing. The row register it loads in L+3 is loaded again by the
bank's next read before any training operation's modify stage uses it. No
output differs in any cycle, so the specification's rule that no lookup
starts in the sweep cannot be seen at the ports for this call. The sign-off's
proof left it undecided: in the seed 4 draws of release 3.1 its proof ended
at the check's limit of 20 s of CPU time with no verdict (it must pass the
256 cycles of the sweep from a start of zeros); no proof of the project's own
was run. What was run: the
seed 4 draws of both revisions at commits 75b1e04 (ECO) and f6fe0a6 and
e3530be (both), where every run, ``first_after_sweep``'s calls at the end of
the sweep among them, passed on it.

Both cases also passed when run alone on their mutants, at commit 9751493, on
the mutated netlist of the seed 2 draw (``+signoff_mutant=N`` and
``+case=NAME``). A copy of ``output_queue`` with a core reset of one cycle
instead of three, outside test mode, still left the queue count's mutant alive
in the seed 2 draw, as the reset synchronizer predicts, and was not kept.
``one_cycle_reset`` makes that reset in test mode instead, where the core
reset follows its pin.

The base runs take no ``+case``, so each new case was shown on its mutant by
repeating the whole run that the check named, as its ``runs/N.log.cmd`` in the
draw's out folder gives it: ``build/mutants-eco-seedN/mutants/bench0/test=RUN.sh
+verilator+seed+1 +verilator+rand+reset+1 +test=RUN +period_ns=1.25
+signoff_mutant=N``, where the script runs the bench built on the draw's
mutated netlist; without ``+signoff_mutant`` it runs unchanged. The ``case`` line before the first failure places it in the case.

The project's own checks run on the ECO revision's layout and RTL too:
``make eco-scan-shift`` (16 chains, chain 9 now 829 flip-flops),
``make eco-xprop``, ``make eco-clock-report``, ``make eco-layout-report`` and
``make eco-check-floorplan``.

Known misses of the ECO revision's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two hops stopped in one cycle lie on different banks, as the specification
states, so ``first_both_stop`` stops one hop on each bank. Its call of Z, which
makes the training read of r+1 on A's bank, also makes Z's lookup on the other
bank in r+1, so a training access in r+1 is shown on A's bank only.

The walk's hop count, which holds k+1 after a stop, has no effect on the
outputs and is not checked. A recursion count of 63 cannot
offer training in either revision, because the position has reached 4 by then,
so ``limit`` differs from the base only at the next recursive call on the new
frame. The identification value is compared with the interface document by
``make eco-register-map``, and with the model's value by the testbench.

Up to release 3.0 the ECO revision's model predicted neither address lane
after a core reset until that lane was loaded again. From commit 747815e its
model loads the lanes at the reset's first edge as the base's does,
eco/21-bench.patch no longer carries that relaxation, and both lanes are
compared in every cycle.

Of the seven survivors listed under Mutants, six are caught from commit
e3530be on, and cgp_intake.sv:334 changes no output.

ECO revision at 1 GHz
~~~~~~~~~~~~~~~~~~~~~

The ECO revision's 1 GHz sign-off (``signoff/cgp_eco_1g.toml``) runs its
bench from the ECO's design description with clk_core at 1.0 ns (``make
eco-grade-1g-design``). Its whole sign-off with ``--record`` at commit 9ba7a90
gave bench 16 of 16 items, coverage 100% of lines and branches, and mutants 29 of 30 over
all modules and 20 of 20 in control logic. The survivor was cgp_training.sv:330,
bit 52 of the taken source tags stuck at 1, which the base's 1 GHz runs missed
as well. From commit d5efafb the ECO revision's bench catches it at both
grades, as the base's does (section "1 GHz grade", where the check's figures
of all four levels are given).

Scan shift check
----------------

``make scan-shift`` simulates the placed, stitched netlist
(``build/cgp/placed.v``) in Verilator in shift mode, with ``test_mode`` and
``scan_en`` high, both clocks at 100 MHz and both resets high. It goes through
``make place`` first. The chain lengths are read from the chain report that the
scan stitch writes among the flow's reports (``scan_chains.txt``), and the
report's chains must hold every scan flip-flop of the netlist. Each chain is
flushed to a constant level for the longest chain's length plus 64 shifts, with
neighbouring chains at opposite levels. It is then fed its own sequence for as
many shifts: the complement of the flush level, then a 16-bit LFSR sequence
seeded by the chain's number. Each flip-flop feeds its QN to the next one's SI,
so a chain of L flip-flops returns the bit shifted in L shifts earlier, inverted
when L is odd. Each ``scan_out`` bit must show that value in every shift, and its
first change after the flush must come after exactly the report's length. Then
``test_mode`` is lowered for 256 more shifts, in which ``scan_out`` must stay 0
although the chain ends hold a 1 in about 2,000 of the samples.

From release 2.0 on, the chains hold the base's 108 spare flip-flops as well:
the regular islands' flip-flops are stitched with the others, and the hop
island's are spliced into the nearest links after the main global placement,
where the flow writes the chain report again. The report's chains must hold
them too. At commit 9fc6d42 the check passed on the routed base with 12,641
scan flip-flops on 16 chains of 833 to 845 flip-flops (130 on chain 15), and
the ECO revision's chains are the same.

The combinational cells run on the asap7 platform's Verilog models. These model
the RVT flavor only, so a copy of the netlist in ``build/scan-shift`` takes RVT
names for the LVT and SLVT cells, which have the same functions. The SRAMs use
the models in ``tb/models``. The scan flip-flops, the reset synchronizers'
flip-flops and the clock gate run on behavioural models of their functions in
``tests/scan_shift``, because the platform's models of these cells are built on
UDP tables that Verilator evaluates without edge ordering. With the platform's
models, at commit b867ca3, the pattern came out after 391 to 435 shifts on the
chains of 826 and 827 flip-flops and after 66 on the chain of 130, since a bit
passed several flip-flops on one edge.

The check was seen to fail on each of these inputs, made from the placed
netlist and report of commit b867ca3 and given through ``SCAN_NETLIST``,
``SCAN_REPORT`` and, for a netlist, a build folder of its own in
``SCAN_SHIFT_DIR``:

================================================  ==============================================
input                                             result
================================================  ==============================================
``SCAN_REPORT`` or ``SCAN_NETLIST`` naming no     fails before the build, naming the missing file
file
report with chain 3 one flip-flop shorter         fails, 12,532 flip-flops on the chains against
                                                  12,533 in the netlist
report with chains 3 and 4 at 826 and 828         fails, both patterns out after 827 shifts and
instead of 827                                    the wrong level after the flush
netlist with the input buffer of ``scan_in[3]``   fails on chain 3 from the flush on
fed from ``scan_in[4]``
netlist with the input buffer of ``test_mode``    fails, ``scan_out`` high with ``test_mode``
tied high                                         low in 2,092 samples
================================================  ==============================================

For example, the third netlist was made and run with:

.. code-block:: sh

   mkdir -p build/bad
   sed 's/\.A(scan_in\[3\])/.A(scan_in[4])/' build/cgp/placed.v > build/bad/placed_crossed.v
   make scan-shift SCAN_NETLIST=build/bad/placed_crossed.v SCAN_SHIFT_DIR=build/scan-shift-crossed

X propagation check
-------------------

``make xprop`` runs the RTL in the team's simulator in four states, with every
register, latch and SRAM word starting unknown, which is the simulator's
default start. The testbench in ``tests/xprop`` drives and samples the ports
only. Both resets are low from the start. ``rst_core_n`` is released after four
ring cycles (32 core cycles) and ``rst_ring_n`` one ring cycle later, both away
from the clock edges. After the init sweep and 320 idle core cycles, a ring
write sets TUNE to 0x30 (threshold 0). Then 134 events in 12 rounds, on the two
threads in turn, call a caller and its three callees, make a direct recursive
call, return, undo one call by a redirect and send ignored events, while the
identification register and STATUS are read over the ring. 200 idle core
cycles follow. Each requested line's credit comes back within a few cycles, at
most two a cycle. ``test_mode`` and ``scan_en`` are low throughout.

``pf_valid`` and ``scan_out`` are sampled in the middle of every clk_core cycle
and ``ring_out_valid`` in the middle of every clk_ring cycle, from the third
edge of each clock, while the reset is still held, to the end. No sample may be
X or Z, and the three ring requests must be answered. The address and data
outputs are not checked.

The check was seen to fail on a copy of the output stage in which the reset
leaves the output queue's count as it is
(``sed "s/queue_count <= '0;/queue_count <= queue_count;/" rtl/cgp_output.sv``),
given with the other RTL files through ``XPROP_RTL`` and run in
``XPROP_DIR=build/xprop-bad``. ``pf_valid`` was X in 10 samples from 597.5 ns
on, during the events.

Scan shift and X propagation results
------------------------------------

Both checks passed on commit 8baab59, in a clean checkout.

===========  =========================================================================  ======================
check        result                                                                     time
===========  =========================================================================  ======================
scan-shift   16 chains with 12,533 scan flip-flops: 15 of 826 or 827 on clk_core and    build 97 s, run 0.4 s
             130 on clk_ring, each out after its reported length in 891 shifts, and
             ``scan_out`` 0 in 256 shifts with ``test_mode`` low
xprop        no X or Z in 33 core and 8 ring cycles of the reset and 747 core and 87    run 0.4 s
             ring cycles after it, with 134 events, 7 lines requested and 3 ring
             responses
===========  =========================================================================  ======================

From a clean checkout, ``make scan-shift`` took 191 s with synthesis and
placement (at commit b867ca3, whose RTL and flow are those of 8baab59).

Mask check
----------

In release 2.0 the ECO revision is a metal-only change of the base: the base
holds spare cells and the ECO rewires them. The two GDS files must therefore
differ in the metal and via layers only, M1 and V1 and up. ``make mask-check``
compares ``build/cgp/final.gds`` with ``build/cgp_eco/final.gds`` by
``scripts/mask_check.py``, run in KLayout's Python module, and writes its
report to ``build/masks/mask_check.txt``. It does not build the layouts and
fails when either file is missing. The report ends with the layers that
differ in each class and the verdict, and its list of metal and via layers is
the one the integration notes give as the masks the ECO changes.

Both files must have the single top cell ``cgp`` and the same database unit.
Every layer and datatype present in either file is flattened and XORed over
the whole die, in tiles of 30 µm on four threads, and the texts on it are
compared by string and position. For each layer the report gives its name,
its class, the polygon and text counts of both files, the XOR area and polygon
count and the number of texts that differ. The names are read at each run from
the asap7 platform's KLayout layer properties and from the layer map of the
LEF/DEF reader options in its technology file. The polygon counts are given
for reading only, since the verdict is taken on the XOR and the texts.

=============  ======================================================  =================
class          layers (GDS layer)                                      a difference
=============  ======================================================  =================
base           well (1), P_SUB (3), Gate (7), Dummy (8), GCut (10),    fails the check
               Active (11), Nselect (12), Pselect (13), LIG (16),
               LISD (17), V0 (18, label 29), SDT (88), SLVT (97),
               LVT (98), SRAMDRC (99), SRAMVT (110)
metal and via  M1 (19), M2 (20), M3 to M9 (30 to 90), V1 (21),         is listed
               V2 to V9 (25, 35 to 95)
other          BOUNDARY (100), TEXT (101), die area (235),             is listed, not
               PLACEMENT_BLK (31)                                      judged
=============  ======================================================  =================

The base layers are the ones made below the first metal: the wells, fins,
gates and gate cuts, active, the implant and threshold voltage layers, the
local interconnect and V0, which joins the local interconnect to M1. A
metal-only revision reuses these masks, so any difference in them fails.

Pin, label, net and blockage datatypes take the class of the layer they sit
on. The block's pins on M4, M5 and M9 (datatype 251) and the cells' M1 and M2
pin labels therefore count as metal. The platform's DRC deck reads only the
drawing datatypes, so these shapes make no mask of their own, but a rewiring
can move them with their metal. The pin labels on base layers (well at 1/251,
P_SUB at 3/251) sit in the standard cells, and one that differs means that a
cell was added, removed or moved, so they count as base.

The other layers make no mask and do not decide the verdict, but they are
listed with their differences. The flow's GDS step writes the DEF's placement
blockages on PLACEMENT_BLK, a layer that the DEF reader adds by name and the
platform's map does not number. It is 31/0 in the block's GDS, which holds the
13 blockages of the DEF there. ``flow/masks.mk`` names it to the check in
``MASK_READER_LAYERS``, and the check accepts it only if the name is a layer of
the reader's options and its shapes lie in the top cell only. Any layer that the map does not name, or names in two
classes, leaves the check unable to judge.

=====  ===========================  ===================================================
exit   verdict line                 meaning
=====  ===========================  ===================================================
0      ``MASK CHECK PASS``          no base layer differs and every layer is classified
1      ``MASK CHECK FAIL``          base layers differ, and the line names them
2      ``MASK CHECK CANNOT JUDGE``  a file missing or unreadable, another top cell or
                                    database unit, an unclassified layer, or an error
                                    in the check
=====  ===========================  ===================================================

``make mask-check-cases`` writes the check's own cases to
``build/masks/cases``. Each is a 12 µm square clipped from ``MASK_CASE_SOURCE``
(the base GDS by default), changed as listed, and compared with the unchanged
clip.

=========  ===========================================  =====================================
case       change                                       expected
=========  ===========================================  =====================================
same       none                                         exit 0, nothing differs
metal      a 20 by 90 nm box on M3                      exit 0, 30/0 listed
metal_pin  a text on the M1 pin layer                   exit 0, 19/251 listed
base       a 20 by 90 nm box on Active                  exit 1, 11/0 named
base_pin   a text on the well pin layer                 exit 1, 1/251 named
unmapped   a box on layer 63/0, which the map lacks     exit 2, 63/0 unclassified
renamed    top cell renamed                             exit 2, top cell named
missing    no file                                      exit 2, missing file named
=========  ===========================================  =====================================

``make mask-check-1.1`` shows that the check refuses release 1.1, whose ECO
added cells. It extracts commit a6daf4d with ``git archive`` into
``build/release-1.1/src``, builds both layouts there with that commit's
``make eco-gds`` held to four CPUs (``MASK_BUILD_CPUS``), and runs the check on
the two GDS files. The target passes only if the check exits with 1 and names
a base layer, so a crash or a missing file fails it.

Mask check results
~~~~~~~~~~~~~~~~~~

The runs below were made on four threads at commit dbc8848, except the last,
which ran at the next commit (a comment changed). The block's base and ECO
layouts were built at dbc8848 by ``make eco-gds``, whose flow and ECO edit are
those of release 1.1.

=============  =====================================================  =================
run            result                                                 time
=============  =====================================================  =================
release 1.1    target passes, the check exits with 1 and names 10     build 260 s,
               base layers                                            check 94 s
block          exit 1, the same layers and XOR areas as release 1.1   check 120 s
cases          8 of 8 cases as expected                               8 s
same file      exit 0, nothing differs                                check 87 s
metal change   exit 0, 30/0 listed with 0.0016 µm² in one polygon     check 85 s
no 31/0 name   exit 2, 31/0 unclassified                              check 86 s
=============  =====================================================  =================

The runs were made in this order. The metal change is a copy of the base GDS
with one 18 by 90 nm box added on M3.

On release 2.0's layouts (commit 67ef510, the base with its spares and the ECO
revision that rewires them), ``make mask-check`` exited with 0 in 92 s: no base
layer differs, and V1 to V6 and M2 to M7 do. M1, V7, M8, V8 and M9 are equal.

.. code-block:: sh

   make mask-check-1.1
   taskset -c 0-3 make eco-gds
   make mask-check
   make mask-check-cases MASK_CASE_SOURCE=build/release-1.1/src/build/cgp/final.gds
   make mask-check CGP_ECO_BUILD=build/cgp MASK_DIR=build/masks/same
   mkdir -p build/masks/metal-change
   $PYTHON_EXE -c "import klayout.db as db; layout = db.Layout(); layout.read('build/cgp/final.gds'); \
     layout.top_cell().shapes(layout.layer(30, 0)).insert(db.DBox(150, 70, 150.018, 70.09)); \
     layout.write('build/masks/metal-change/final.gds')"
   make mask-check CGP_ECO_BUILD=build/masks/metal-change MASK_DIR=build/masks/metal-change
   make mask-check CGP_ECO_BUILD=build/cgp MASK_DIR=build/masks/unnamed MASK_READER_LAYERS=

Of the 43 layers in release 1.1's two files, these differ:

===========  ======  ==============  ============  =============
layer        class   XOR area (µm²)  XOR polygons  texts differ
===========  ======  ==============  ============  =============
well pin     base    0               0             409
P_SUB pin    base    0               0             409
GCut         base    1.28            269           0
Active       base    8.03            673           0
LIG          base    1.10            753           0
LISD         base    4.89            2,623         0
V0           base    0.99            2,845         0
SDT          base    3.72            2,210         0
SLVT         base    0.44            1             0
LVT          base    12.47           27            0
M1           metal   6.10            678           0
M1 pin       metal   0               0             1,085
M2           metal   7.92            1,122         0
M2 pin       metal   0               0             60
V1 to V6     metal   0.18 to 0.48    179 to 1,484  0
M3 to M7     metal   14.09 to 21.92  79 to 1,064   0
===========  ======  ==============  ============  =============

The wells, fins, gates, select layers and cell boundaries are the same in both
files, because the added cells took filler sites whose shapes on these layers
cover the same area. M8, M9, V7 and V8, the block's pins and PLACEMENT_BLK are
unchanged too.

The check compares geometry only. It does not check that the spare cells are
in the base, nor the connectivity of the rewiring. No release 2.0 pair has been
built yet, so the check has not been seen to pass on a real metal-only ECO.
A whole run on the block took 85 to 120 s, of which the tiled XOR took 63 to
92 s, so cells that are the same in both files are not compared
hierarchically. If the flow's GDS writer numbered PLACEMENT_BLK otherwise, the
check would stop as unable to judge until ``MASK_READER_LAYERS`` is changed.

SRAM clock gates and register clock gates
-----------------------------------------

The SRAM wrappers check in simulation that each gate's enable equals its
SRAM's ``ce_in`` and that the gate passes no clock edge while ``ce_in`` is
low in function (specification, section "SRAM clock gates"). The register
clock gates of release 4.0 replace feedback multiplexers cycle for cycle, so
they need no check of their own beyond the bench's outputs.

At commit 46b5086 the locked testbench passed all twelve runs at 1.25 ns and
at 1.0 ns (``make bench`` and ``make bench BENCH_PERIOD=1.0``), with both
checks armed, and the four-state training run passed (``make
bench-four-state``). ``make sram-gate-enable-case`` stopped the training run
on both copies of the RTL it makes: the one whose data gates open for every
buffered write stopped at 389 ns in bank 1's data way 1, and the one whose
gates are always open at the first edge in bank 0's tag SRAM.

The sign-off's own mutant draw on the candidate RTL (``make ci`` at commit
c1b7adb, and ``make signoff-function`` at commit 46b5086) caught 28 of 30 in
both revisions and 20 of 20 in control logic. It simulates a netlist
elaborated from the RTL, without the wrappers' checks, and two mutants
survive in each revision:

=======================================  ==========================================================
survivor                                 reason
=======================================  ==========================================================
cgp_sram_clock_gate.sv:11, the test      The gate of bank 0's data way 2 is always open, so the
enable inverted at the gate of bank 0's  SRAM is clocked in every cycle. ``ce_in`` still decides
data way 2                               every read and write, so no output changes. The wrappers'
                                         clock edge check stops such a run on the RTL
                                         (``make sram-gate-enable-case``), but the mutant runs do
                                         not contain it.
cgp_sram_tag.sv:41, address bit 0        Every read and write of bank 0's tag SRAM goes to the
inverted at bank 0's tag SRAM            row with bit 0 flipped, a fixed exchange of row pairs.
                                         The init sweep clears every row, so the SRAM holds the
                                         same words under other row numbers, and no output
                                         changes.
=======================================  ==========================================================

The draws at seeds 2 and 4, the whole sign-off and the seed sweep have not
been run on the candidate.
