Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan against the requirements gave cases 13 to 15, and cases 16 and 17 came
from the first full bench runs. Each row below gives the
failing case, its severity, the change made, and the bench run or flow run that
covers it. Bench runs are named as in the verification document
(Matariki-CGP verification).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A leaf-call loop at one event a cycle brings a training operation every 2 cycles, but same-set operations were interlocked to one every 4, so the queue filled.
     - high
     - The modify stage takes its rows from the pending writes of the set, so same-set operations issue back to back. Rows that do not change are not written. A full queue drops and counts.
     - bench run ``test=training``: leaf-call loop, TRAINING_DROPS stays 0 and the table holds the sequence. With the root, caller and callees all on one bank, 3 operations are dropped while the table is first learned (``FIGURE same_bank_training_drops``), since training yields on bank conflicts
   * - R2
     - A calls B, C, D and E, but a call to A requested only B and C, and slots 2 and 3 were never read.
     - high
     - A training read of a row at the threshold offers the caller's slot at position plus one as a candidate.
     - bench run ``test=training``: the call to C requests D's line
   * - R3
     - After a phase change, a set of four old functions at confidence 7 let two new functions evict each other forever.
     - medium
     - Every allocation lowers every other way's confidence by one.
     - bench run ``test=working_sets``: two working sets in turn
   * - R4
     - A squashed return that decremented a frame's recursion count below the restored top kept that change.
     - medium
     - Not fixed in hardware: restoring every squashed frame needs an 8-source write port on each frame (about 6,000 gates) for accuracy only. The specification states exactly what a redirect restores.
     - bench run ``test=redirect``
   * - R5
     - Request ports were 42 bits against 48-bit line requests.
     - medium
     - pf_addr0 and pf_addr1 are 48 bits, offset bits held at zero and listed as constant outputs.
     - interface document; the sign-off structure check, which lists the 12 constant outputs
   * - R6
     - A ring reset cleared held write data in mid-handshake, and a core reset returned zeros with status OK.
     - high
     - Only request, acknowledge and synchronizer flops reset. Held data has no reset, and a core reset aborts with an error.
     - bench run ``test=resets``
   * - R7
     - A core reset alone refilled 8 credits while the L1I queue still held 6 lines.
     - medium
     - The link resets as a whole: the core reset also empties the L1I prefetch queue's entries for this link.
     - bench run ``test=resets``
   * - R8
     - A redirect whose tag was no longer queued left younger entries that a reused tag could match later.
     - medium
     - An unmatched redirect removes every entry of its thread and is counted.
     - bench run ``test=redirect``
   * - R9
     - Full scan could not coexist with an asynchronous clear of every register, since ASAP7 has no scan flop with one.
     - medium
     - Only control state resets, synchronously. Data flops are plain scan flops. In test mode the resets follow the pins.
     - ``make scan-shift`` (16 chains, 12,533 scan flops); the sign-off equivalence and gate-level checks
   * - R10
     - Recursion 64 deep wrapped the 6-bit count, and later returns popped the callers' frames.
     - low
     - At a count of 63 a recursive call pushes a new frame.
     - bench run ``test=recursion``
   * - R11
     - The cell area was underestimated at about 5,000 um2, so the planned core gave 55% utilization.
     - medium
     - Area about 8,000 um2 and the outline fixed from the first synthesis. The filter checks two candidates a cycle.
     - run records "First placements of the RTL: outline and pin placement" and "Position-stack depth for 50,000 placed cells"
   * - R12
     - SRAM input registers in the channels made the hop loop 4 cycles and the first request n+7 or n+8.
     - high
     - No register between the bank arbiter and the SRAM address and enable pins. Only write data is staged.
     - sign-off slack of the routed block (run record "First whole sign-off of the routed block"); bench run ``test=latency``: hop interval 3 cycles, first request 6 cycles
   * - 13
     - A training write carries one way's data row and the set's tag row. With functions A and B in ways 0 and 1, three back-to-back operations (A slot 0, B slot 0, A slot 1) gave the third B's data row, so A was written with B's callees.
     - high
     - The tag row comes from the newest pending write of the set, the data row from the newest pending write of the same set and way, else from the SRAM.
     - bench run ``test=training``: A slot 0 = X, B slot 0 = Y, A slot 1 = Z, all read before any write: A holds X and Z
   * - 14
     - A redirect restored the stack pointer but not the number of valid frames. Three undone returns drove the count to zero, so the real return was ignored as an underflow.
     - high
     - Each checkpoint saves the occupancy count with the pointer and the top frame, and a redirect restores all three.
     - bench run ``test=redirect``: repeated undone returns near empty and undone calls near full
   * - 15
     - The ring has no backpressure and no rule for a busy node. A second write in the next ring cycle had nowhere to go, and a finished response could meet a passing frame.
     - medium
     - At most one request is outstanding on the whole ring. A busy node returns a further request in its own frame slot with status busy. A forwarded frame goes before the node's own response, which leaves in the next free cycle.
     - bench runs ``test=ring`` and ``test=ring +core_period_ns=20``
   * - 16
     - The fix of R1 still dropped operations while a caller's callees were being learned. Every operation then changes its row, so it needs a read and a write on one bank, and with the two-entry buffer's issue rule the queue overflowed in the bench's leaf-call loop (found by the first full bench run).
     - high
     - Training reads go before training writes, each bank's write buffer has four entries, and a write of the same set and way as the youngest buffered write replaces its rows. The issue rule allows fewer than 4 buffered plus in-flight operations.
     - bench run ``test=training``: leaf-call loop from an empty table

   * - 17
     - The fix of R3 did not stop two new functions of one set from replacing each other. A new way started at confidence 0 and filling its empty slots lowered it, so once aging had brought the old ways to 0 the lowest way, the new one, was always the victim.
     - medium
     - A new way starts at confidence 1, and filling an empty slot keeps the confidence. The threshold's reset value is 2, so a row still needs one confirmation before it is used.
     - bench run ``test=working_sets``


Checked and held in the same round: the first request at n+6 against the
bound of n+7, the 3-cycle hop loop, back-to-back stack updates, a single-event
checkpoint undo, the credit excess rule, the field widths, the 256-cycle init
sweep, a redirect followed at once by a call, reset recovery, the size of the
ECO, scan chain lengths and the stage timings at the slow corner.
