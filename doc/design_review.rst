Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan against the requirements gave cases 13 to 15, and case 16 came from
the first full bench run. Each row below gives the
failing case, its severity, the change made, and the bench run or flow run that
covers it. Bench runs are named as in the verification document
(Matariki-CGP verification).

==== ============================================================ ======== ============================================================ ==========================================
id   failing case                                                 severity fix                                                          covered by
==== ============================================================ ======== ============================================================ ==========================================
R1   A leaf-call loop at one event a cycle brings a training      high     The modify stage takes its rows from the pending writes of   bench run ``test=training``: leaf-call
     operation every 2 cycles, but same-set operations were                the set, so same-set operations issue back to back. Rows     loop, TRAINING_DROPS stays 0 and the
     interlocked to one every 4, so the queue filled.                      that do not change are not written. A full queue drops and   table holds the sequence
                                                                           counts.
R2   A calls B, C, D and E, but a call to A requested only B and  high     A training read of a row at the threshold offers the         bench run ``test=training``: the call to
     C, and slots 2 and 3 were never read.                                 caller's slot at position plus one as a candidate.           C requests D's line
R3   After a phase change, a set of four old functions at         medium   Every allocation lowers every other way's confidence by      bench run ``test=training``: two working
     confidence 7 let two new functions evict each other forever.          one.                                                         sets in turn
R4   A squashed return that decremented a frame's recursion       medium   Not fixed in hardware: restoring every squashed frame needs  bench run ``test=redirect``
     count below the restored top kept that change.                        an 8-source write port on each frame (about 6,000 gates)
                                                                           for accuracy only. The specification states exactly what a
                                                                           redirect restores.
R5   Request ports were 42 bits against 48-bit line requests.     medium   pf_addr0 and pf_addr1 are 48 bits, offset bits held at zero  interface document; [[allow]] in the
                                                                           and listed as constant outputs.                              sign-off configuration
R6   A ring reset cleared held write data in mid-handshake, and   high     Only request, acknowledge and synchronizer flops reset.      bench run ``test=resets``
     a core reset returned zeros with status OK.                           Held data has no reset, and a core reset aborts with an
                                                                           error.
R7   A core reset alone refilled 8 credits while the L1I queue    medium   The link resets as a whole: the core reset also empties the  bench run ``test=resets``
     still held 6 lines.                                                   L1I prefetch queue's entries for this link.
R8   A redirect whose tag was no longer queued left younger       medium   An unmatched redirect removes every entry of its thread and  bench run ``test=redirect``
     entries that a reused tag could match later.                          is counted.
R9   Full scan could not coexist with an asynchronous clear of    medium   Only control state resets, synchronously. Data flops are     scan shift simulation; flop types of the
     every register, since ASAP7 has no scan flop with one.                plain scan flops. In test mode the resets follow the pins.   synthesized netlist
R10  Recursion 64 deep wrapped the 6-bit count, and later         low      At a count of 63 a recursive call pushes a new frame.        bench run ``test=recursion``
     returns popped the callers' frames.
R11  The cell area was underestimated at about 5,000 um2, so the  medium   Area about 8,000 um2 and the outline fixed from the first    first synthesis and floorplan reports
     planned core gave 55% utilization.                                    synthesis. The filter checks two candidates a cycle.         (runs table)
R12  SRAM input registers in the channels made the hop loop 4     high     No register between the bank arbiter and the SRAM address    placed timing of the arbiter to SRAM
     cycles and the first request n+7 or n+8.                              and enable pins. Only write data is staged.                  paths; ``test=latency`` hop interval and
                                                                                                                                        first request figure
13   A training write carries one way's data row and the set's    high     The tag row comes from the newest pending write of the set,  bench run ``test=training``: A slot 0 =
     tag row. With functions A and B in ways 0 and 1, three                the data row from the newest pending write of the same set   X, B slot 0 = Y, A slot 1 = Z, all read
     back-to-back operations (A slot 0, B slot 0, A slot 1) gave           and way, else from the SRAM.                                 before any write: A holds X and Z
     the third B's data row, so A was written with B's callees.
14   A redirect restored the stack pointer but not the number of  high     Each checkpoint saves the occupancy count with the pointer   bench run ``test=redirect``: repeated
     valid frames. Three undone returns drove the count to zero,           and the top frame, and a redirect restores all three.        undone returns near empty and undone
     so the real return was ignored as an underflow.                                                                                    calls near full
15   The ring has no backpressure and no rule for a busy node. A  medium   At most one request is outstanding on the whole ring. A      bench run ``test=ring``
     second write in the next ring cycle had nowhere to go, and a          busy node returns a further request in its own frame slot
     finished response could meet a passing frame.                         with status busy. A forwarded frame goes before the node's
                                                                           own response, which leaves in the next free cycle.
16   The fix of R1 still dropped operations while a caller's      high     Training reads go before training writes, each bank's write  bench run ``test=training``: leaf-call
     callees were being learned. Every operation then changes its          buffer has four entries, and a write of the same set and     loop from an empty table
     row, so it needs a read and a write on one bank, and with             way as the youngest buffered write replaces its rows. The
     the two-entry buffer's issue rule the queue overflowed in the         issue rule allows fewer than 4 buffered plus in-flight
     bench's leaf-call loop (found by the first full bench run).           operations.
==== ============================================================ ======== ============================================================ ==========================================

Checked and held in the same round: the first request at n+6 against the
bound of n+7, the 3-cycle hop loop, back-to-back stack updates, a single-event
checkpoint undo, the credit excess rule, the field widths, the 256-cycle init
sweep, a redirect followed at once by a call, reset recovery, the size of the
ECO, scan chain lengths and the stage timings at the slow corner.
