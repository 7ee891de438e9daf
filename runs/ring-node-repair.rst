Ring node repair: the next access after a ring reset or an abort
=================================================================

On the release 4.0 candidate (commit a5364e5) and on every earlier release,
the ring access after a ring reset, or after an access that the node aborted
for a core reset, could take the acknowledge and held response of the access
before. A read then answered status OK with another register's value, and a
write answered with another request's data.

Cause
-----

The handshake did not tie an acknowledge to its own request. A ring reset
cleared the node's acknowledge synchronizer and its ``releasing`` flag while
the core still held the acknowledge of the last access, so the next request
rose at once and ``take`` accepted the old acknowledge. After an abort the node
started the next access as soon as it saw the acknowledge low, which could be
before the acknowledge of the aborted access had passed its synchronizer. In
both events the node started a core access without knowing that the core could
no longer answer the one it had dropped.

Repair
------

After a ring reset or an abort the node now closes the core side of the
handshake (specification, section "Configuration ring"). It raises
``close_request``; while the core sees it, the core starts no access and holds
its acknowledge low, and it returns it as ``close_acknowledge``. The node starts
no core access until it has seen the close acknowledged and released, and holds
a request that arrives meanwhile.

The first repair (commit 0095603) had two faults, both found by the randomized
unit test ``ring_stress_test`` written for it:

- The held request was loaded whenever a request was accepted, also from a
  frame that arrived during a ring reset and for a request held during the
  close. The core could still perform the dropped request from the held one,
  and then performed it with the new fields.
- A ring reset during the release of a close raised a new close, which the
  earlier close's acknowledge, still high, acknowledged at once.

The final repair (commit dd18e71) loads the held request only as the request
line rises, keeps a request that waits in a queue register of its own, keeps
the write bit and address of the answered request with the held response, and
starts a close only once the acknowledge of an earlier one is seen low. The
synthesized node has 181 flip-flops (130 before), and the core registers have
two more for the close's synchronizer.

Results
-------

``ring_stress_test`` (tests/unit), 2,000 accesses a seed, clk_core 1 to 60 ns
and stopped at random points, resets of either side or both in mid-access:

==============================  ==============  ==============================================
RTL                             seeds           failing seeds
==============================  ==============  ==============================================
a5364e5 (before)                1,000           1,000 (stale responses: 42,493 failures)
0095603 (first repair)          10,000          9,958 (accesses performed with a later frame's
                                                fields, and 15 seeds with stale responses once
                                                the first fault was mended in a copy)
dd18e71 (final)                 2,040           0
==============================  ==============  ==============================================

The testbench's new cases (verification document, section "Ring handshake
after a reset") fail on commit a5364e5 in ten of fourteen and pass at both
periods on commit dd18e71. The ring reset cases at 10 and 20 ns pass on
a5364e5 as well, since a core at those periods has lowered the old acknowledge
before the node samples it.

The repair lengthens the first access after a ring reset, in the testbench's
case from 7 to 17 ring cycles at clk_core 10 ns, and leaves every other access
as it was.

Layout
------

The new RTL was synthesized and laid out again on the flow of the candidate.
Synthesis gave 43,855 cells (43,689 on the candidate). Two flow scripts
stopped on the new netlist and were mended: the scan restitch met a clock
inverter that rebuffering had put on a scan net, and the route gate read the
router's report of its fifteenth extra iteration as the end of global route,
which had in fact ended with no overflow. The sign-off's RTL check also
stopped on the output lanes' address registers, one array written on two
gated clocks, which its reader left as an unmapped memory; the lanes are now
two signals. Release 4.0's record, "Power recovery at 1 GHz", reports one to
five gcell edges over capacity on some candidate layouts from the same route
gate, and its figures were not read again.

Sign-off
--------

Whole runs with ``--record`` at ``-j 10``, one after another, on the base laid
out from commit b13f9bb and the ECO revision edited from it with the edit of
commit 8e7d9fe (``make eco-gds eco-synth``, 88 spares, no cell added):

.. code-block:: text

   SIGNOFF PASS cgp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgp_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  slack        41 of 42 items passed, 231 s
           fail setup/func/SS: -0.07987 ns (at least 0), u_intake.top[0]$_DFFE_PP_/QN to
           u_table.u_training.count[2]$_DFF_P_/D; 5 of 26703 endpoints miss, by 0.2103 ns in all
   SIGNOFF FAIL cgp_eco_1g (not signed off): 28 passed; failed: slack

===========================  ==========  ==========  ==========  ==========
figure                       cgp         cgp_1g      cgp_eco     cgp_eco_1g
===========================  ==========  ==========  ==========  ==========
setup at SS (ps)             +284.9      +34.9       +170.1      -79.9
hold at FF (ps)              +8.8        +8.8        +8.8        +8.8
power on the workload (mW)   40.29       49.79       38.88       48.03
synthesized cells            43,855      43,855      43,983      43,983
run time (s)                 1,017       1,073       1,390       1,468
===========================  ==========  ==========  ==========  ==========

Release 3.1's figures for the same levels were +294.8, +44.8, +265.1 and
+15.1 ps of setup and 51.80, 64.19, 51.42 and 63.71 mW. Each draw caught 29 of
30 mutants (control 20 of 20). The survivor, ``u_ring_node.queue_data[23]``
stuck at 1 in the error response of an aborted held write, is caught by a case
added in commit a33b308 (``core_reset_held_write_10ns_read``), which a copy of
the RTL with that fault failed (``B answered 018200800032``); ``make
signoff-function`` on a33b308 then caught 30 of 30 with 100% of lines and
branches covered. The ECO revision's own checks passed on its layout: both
netlist proofs, the probe's refusal and its case, the mask check, scan shift,
the four-state run and the release 1.1 cases (14 of 14).

Not run or not met
------------------

- The ECO revision misses setup at SS at 1.0 ns by 79.9 ps on the training
  offer's path (run record "ECO revision on the ring node repair's base"). A
  trial base that keeps the offer and ``enqueue`` as nets and selects the
  training queue's next values on ``enqueue`` reached -10.2 ps in the ECO with
  +24.8 ps in the base; it was stopped for time and is not committed.
- The hold repair's working case fails while the ECO misses 1 GHz; it was not
  run on the final layouts.
- The sign-off runs used the testbench of b13f9bb; the case of a33b308 was run
  only in ``make signoff-function`` and the bench at both periods.
- Not run on these layouts: the release run, the seed sweep, the mutant draws
  at other seeds, the hand-off views and the layout picture.
