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
every cycle after their lane was first loaded, since a lane that is not loaded
holds its last line. The offset bits of both lanes must be zero, and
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
queue's entries for this link. Inputs change in the middle of the clk_core
cycle and outputs are sampled there, and the resets are asserted and released
away from the clock edges, so that each reset synchronizer releases after
exactly two edges.

The SRAMs use the behavioural models in ``tb/models`` and the clock gates the
kit's ICGx1_ASAP7_75t_R model from the asap7 platform.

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
                functions raised to confidences 3, 4, 1 and 6, then a fifth function
                of the set, which replaces way 2 at confidence 1 and leaves the others
                at 2, 3 and 5. At threshold 1 the three kept functions and the fifth
                hit, and only the replaced one misses. At threshold 4 the four
                resident functions are looked up one at a time and only way 3 hits,
                so a confidence of way 3 that is lost, or that shows in the lookups of
                ways 0 to 2, changes LOOKUP_HITS.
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
                A slow L1I queue.
resets          R7: a core reset in traffic with credits outstanding, events in the
                first cycle after it ends and a ring access right after. A ring reset
                in traffic with a ring access in the first cycle after the node leaves
                its reset. R6: a core reset during a ring write and during a ring read,
                the identification register and a core register read during the core
                reset, and four ring resets at different points of a write. Both
                resets in test mode, where they follow their pins. A second core
                reset during the init sweep.
ring            Identification read (answered in the next cycle) and write, requests
                and responses for other nodes forwarded in the next cycle, unlisted
                addresses and writes to read-only registers, CTRL and TUNE writes, a
                second request while the node is busy (busy in its own slot, and the
                identification answered meanwhile), a response held back by 24
                forwarded frames, and register reads during traffic. Twenty reads of
                CTRL, TUNE, CALLS, STATUS and EVENTS, set to different values, each
                sent in the ring cycle after the last response came back: each is
                answered with its own value and status OK, and none busy.
random1         Eight phases of traffic with random CTRL enables, threshold, walk
random2         depth, redirect and ignored-event rates and credit latencies, and a core
                reset in the middle (seeds 1 and 2).
==============  ===========================================================================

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
``make bench-run-NAME`` repeats one run, and ``make bench-poppy`` runs the
training run in the team's simulator. All eleven runs take about 6 s of
simulation together, after a build of about 35 s. ``+trace`` prints each
event and the candidate lines that the model expects in each cycle.

Known misses
------------

working_sets passes on the RTL of commit 1ca4a39, since a new way starts at
confidence 1, above the old functions that aging has brought to 0.

No run observes the ring node's hold of a request that arrives before the
acknowledge of the last access is seen low. With clk_core at 800 MHz and
clk_ring at 100 MHz the core lowers the acknowledge within 3.75 ns of the
request falling, so the node has seen it low by the time the controller's next
request can arrive, and the hold only delays that request's start by one ring
cycle. The testbench takes the handshake's latency as it comes, so a node
without the hold passes every run.
