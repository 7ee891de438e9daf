The ECO probe decides the same way on every machine
===================================================

The ECO revision is a metal-only edit of the base layout's spare cells. Its
netlist proof compares the routed base with the edit applied against the ECO
synthesis. The probe runs the same proof on an edit whose stop flags lack the
first-hop term, and must be refused with a counterexample, so that it shows
that the proof sees the term. ``make eco-netlist-equivalence-probe-case`` runs
the probe on the correct edit, where the probe has to fail.

The runs after the fix are at commit fcd5266, with the ECO synthesis of that
commit, on release 3.0's routed base and on release 2.0's, each given as
``ECO_BASE_DB`` on make's command line. The equivalence tool's own lines are
kept with the tool notes (``tools/log-excerpts/``), runs R0 to R10 and B1 for
the former job and P1 to P4 for the new one.

Cause
-----

The proof ran with free registers. A difference at a register's input does
not refute a proof in that mode, and the probe's only difference is the next
state of the two stop flags. The refusal came from a guided run from the reset
that the tool times by the wall clock. It found a case at frame 806 or 528
depending on the machine's load (R0 to R2), and none on a short budget (R3).
Once the job was bounded in steps the tool left that run out, and the probe
ended undecided at 6 and at 2 threads, on release 2.0's base as on release
3.0's (B1), so the probe target failed everywhere.

Pairing the registers by name refutes the probe at frame 1 within seconds,
but that proof ended undecided with ``unmatched-registers`` (R7). The base's
88 untaken spare flip-flops (``spare_*``, SDFHx1 with tied data) have no
partner in the synthesized netlist, and their QN outputs reach, through the
scan chains, the SI pins of 34 flip-flops and three scan_out gates (counted in
release 2.0's probe netlist).

Fix
---

The two netlist proofs and the probe now pair the registers one to one, on
the same job settings, so the probe's refusal shows that the positive proof
sees the term. Each proof works on its own copy of the edited netlist, from
which ``eco/unchain_spare_flops.py`` takes the untaken spare flip-flops out of
their chains. The pins that a spare's QN fed (SI pins, chain repeaters and the
scan_out gate of a chain's end) are joined to the net on the spare's SI, and
the spare is deleted. This holds for the claim because the proofs keep
scan_en at 0, and no SI pin is read then. Both designs then hold 12700
storage cells. The untaken spare gates stay in the copy. The RTL proof keeps
free registers.

The script fails when it finds no spare flip-flop, when a spare keeps an input
off its tie net, when a spare's SI is open or undriven, when its QN reaches
anything but scan inputs and scan_out gates, or when the count removed differs
from the count found. ``make eco-unchain-spares-case`` runs it on
``tests/cases/spare_flop_scan_open.v``, a spare with an open SI, and passes
only if the script refuses it::

    spare flip-flops: tests/cases/spare_flop_scan_open.v: spare_r0c0_0: SI is open
    spare case: refused for the open SI

The edit is now redone when the base database's checksum changes. It used to
hang on the file's date, so that release 2.0's older base given after release
3.0's would have kept the newer base's edit.

The probe on release 3.0's base, the same at 6 and at 2 threads (P1)::

    spare flip-flops: 88 untaken, taken out of their chains; 41 pins joined to their chain's source
    equivalence steps: 4079404 of 20000000000
    equivalence verdict: NOT-EQUIVALENT (exit 1, status 1): the designs differ at u_table.u_walker.stop_n[1]$_DFF_P_:data
    in frame 1; suspect cell u_table.u_walker.stop_n[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
    equivalence refusal: the designs differ at u_table.u_walker.stop_n[1]$_DFF_P_:data in frame 1

The tool names the stop flags' AOI22 spares (``spare_hop_58`` and
``spare_hop_59``) as suspects. The correct edit passes as "mode strict,
register by register" (P2).

Results
-------

The seconds are the proof's own. Frame and difference are those of the first
difference in the report; the second is ``stop_n[0]`` at the same frame in
every refused run.

=======================================  =======  =======  ========================  =====  =======  ==============
run                                      base     threads  verdict                   frame  seconds  target
=======================================  =======  =======  ========================  =====  =======  ==============
R0 probe, release 2.0's folder, wall     2.0      6        not equivalent, exit 1    528    43       (passed)
R1 probe at c825b8c, wall budget         2.0      6        not equivalent, exit 1    806    33       passed
R3 R1's job, 60 s wall budget            2.0      2        undecided, exit 2                52       (passed)
probe at 51006ad, step budget            2.0      6        undecided, exit 2                20       failed
probe at 51006ad, step budget            2.0      2        undecided, exit 2                183      failed
B1 job of cac47bb by hand                3.0      6        undecided, exit 2                103      none
B1 job of cac47bb by hand                3.0      2        undecided, exit 2                282      none
netlist proof at fcd5266                 3.0      6        equivalent, exit 0               3.6      passed
netlist proof at fcd5266                 3.0      2        equivalent, exit 0               4.0      passed
probe at fcd5266                         3.0      6        not equivalent, exit 1    1      4.4      passed
probe at fcd5266                         3.0      2        not equivalent, exit 1    1      4.5      passed
probe case at fcd5266                    3.0      6        equivalent, exit 0               3.9      passed
probe case at fcd5266                    3.0      2        equivalent, exit 0               4.6      passed
RTL proof at fcd5266                     3.0      6        equivalent, exit 0               10.4     passed
RTL proof at fcd5266                     3.0      2        equivalent, exit 0               12.4     passed
netlist proof at fcd5266                 2.0      6        equivalent, exit 0               3.7      passed
netlist proof at fcd5266                 2.0      2        equivalent, exit 0               3.6      passed
probe at fcd5266                         2.0      6        not equivalent, exit 1    1      4.5      passed
probe at fcd5266                         2.0      2        not equivalent, exit 1    1      4.4      passed
probe case at fcd5266                    2.0      6        equivalent, exit 0               3.4      passed
probe case at fcd5266                    2.0      2        equivalent, exit 0               4.0      passed
RTL proof at fcd5266                     2.0      6        equivalent, exit 0               8.9      passed
RTL proof at fcd5266                     2.0      2        equivalent, exit 0               9.2      passed
=======================================  =======  =======  ========================  =====  =======  ==============

A target in brackets is what the reader of c825b8c made of that report. In
the probe case rows the probe target failed inside the case target, which
passed. The difference in every refused run at fcd5266 is
``u_table.u_walker.stop_n[1]$_DFF_P_:data``. The probe took 4079404 steps on
release 3.0's base and 4090017 on release 2.0's, at both thread counts. The
netlist proof took 0.217e9 to 0.220e9 steps and the RTL proof 0.300e9 to
0.310e9. A first set at commit 280624f gave the same verdicts, frames,
differences and step counts.

Not checked
-----------

The refusal is register by register. Its witness is a state and inputs at one
frame under which the stop flags' next state differs (the report marks it
incomplete), and the proof does not show that this state is reached from the
reset. Both base databases were used as found and not rebuilt, and the commit
that made release 3.0's base was not checked from this branch. On that base
the edit took 93 cells onto spares against 92 on release 2.0's, which was not
looked into beyond the probe case's check that the correct edit is the same
file in both places. Of the script's refusals only the open SI was seen on a
case. No machine slower than this one was tried other than through 2
threads, and the sign-off was not rerun. The table of proofs in the ECO plan
still records the probe's refusal at frame 676 from the layouts of commit
67ef510.
