The ECO probe decides the same way on every machine
===================================================

The probe runs the netlist proof on an edit whose stop flags lack the
first-hop term, and must not pass. All runs below are on release 2.0's routed
base and the ECO synthesis of commit c825b8c; the probe's two netlists are byte
for byte those in release 2.0's build folder. The equivalence tool's own lines
for runs R0 to R10 and for the runs after the change are kept with the tool
notes (``tools/log-excerpts/``).

Cause. No relation between the registers is found because none exists: under
the registers' names the proof holds 52097 of its 52099 goals and fails only at
the next state of the two stop flags, the probe's change (R6). A difference at
a stop flag does not by itself refute the proof in its mode, where registers
are free, so the refusal came from a guided run from the reset that the tool
gives a share of the wall clock. Where it reached a case in which the designs
part, the proof was refused, at a frame that hung on the timing: frame 806 in
R1 and R2, frame 528 in R0, on the same inputs and settings. Given 60 s at two
threads it did not, and the proof ended undecided (R3) for want of a relation,
as on the slower machine (whose log was not seen here; its wording, "no proof
and no difference was found", is that of R5, a run that ended inside its
budget). The reader then took an undecided proof as "not accepted". The
untaken spare flip-flops (88) have no partner, but they are only left out of
the relation, and the same spares are in the correct edit's proof, which
passes; they are not the cause.

Fix. The ECO's proof jobs are bounded by the tool's step count (20e9) instead
of seconds, with a wall-clock guard of one hour that fails the job when it is
reached; the tool's exit status is kept beside the report. The probe's reader
now requires the verdict of non-equivalence with exit 1, in the report and in
the kept status, a difference named with its frame, and no budget run out; an
undecided proof, a refused setup, a crash, a missing report or an equivalent
proof fail ``make eco-netlist-equivalence-probe``. ``make
eco-netlist-equivalence-probe-case`` runs the probe with its change left out
and passes only if the probe fails while its edit equals the correct edit and
the proof accepts it. No setting for the spares was added: pairing registers
one to one is refused because the spares' outputs reach the scan inputs of 34
flip-flops (R7; the 34 counted in the probe's netlist), and declaring them
unread is refused without a reset-based claim, under which the correct edit
passes only from the reset, the declaration changes nothing, and the probe ran
out 30 minutes at two threads (R8 to R10).

The step budget does not give the probe a refusal. Under it the tool leaves
out the timed guided run (R5 shows none of its lines), so the probe's proof now
ends undecided at 6 and at 2 threads alike, and the probe target fails on every
machine. It decides the same way each time, but it fails: with this tool no
setting tried refutes the probe's edit without the timed run, so the probe no
longer shows that the proof sees the first-hop term.

=========================================  =======  ==========================  =========  ======  ========
run                                        threads  verdict                     frame      time    target
=========================================  =======  ==========================  =========  ======  ========
R0 release 2.0's folder, wall budget       6        not equivalent, exit 1      528        43 s    (passed)
R1 probe at c825b8c, wall budget           6        not equivalent, exit 1      806        33 s    passed
R2 R1's job, wall budget                   2        not equivalent, exit 1      806        163 s   (by hand)
R3 R1's job, 60 s wall budget              2        undecided, exit 2           none       52 s    (passed)
probe at 51006ad, step budget              6        undecided, exit 2           none       20 s    failed
probe at 51006ad, step budget              2        undecided, exit 2           none       183 s   failed
probe case at 51006ad                      6        equivalent, exit 0          none       8 s     passed
probe case at 51006ad                      2        equivalent, exit 0          none       11 s    passed
netlist proof at 51006ad                   6        equivalent, exit 0          none       9 s     passed
netlist proof at 51006ad                   2        equivalent, exit 0          none       10 s    passed
RTL proof at 51006ad                       6        equivalent, exit 0          none       11 s    passed
RTL proof at 51006ad                       2        equivalent, exit 0          none       10 s    passed
=========================================  =======  ==========================  =========  ======  ========

Times are the proof's own; a target in brackets is what the reader of
c825b8c made of that report. The two undecided probe runs after the change
gave the same reason and named no difference; the step counts differ with the
threads (0.43e9 at 6, 2.7e9 at 2), and by under 2 % from one run to the next
at the same threads.

Not checked: a machine slower than this one other than through fewer threads
and a short wall budget; any base but release 2.0's; hint lines naming the
spares, since the tool pages that describe them are not installed here;
whether a reset-based claim with a longer budget would refute the probe. The
table of proofs in the ECO plan still records the probe's refusal at frame 676
from the layouts of commit 67ef510.
