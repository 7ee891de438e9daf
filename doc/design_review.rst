Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan against the requirements gave cases 13 to 15, and cases 16 and 17 came
from the first full bench runs. Findings F1 to F13 came from a reading of the
ECO revision's specification section and plan against the requirements, and
G1 to G10 from a reading of release 1.1's changed section and plan by a reader
who had only those and the requirements, who stopped after three serious
faults and listed seven low ones. H1 to H10 came from a reading of release
2.0's changed floorplan section and ECO plan by a reader who had only those and
the requirements, who stopped after five serious faults and listed five low
ones. J1 to J9 came from a reading of release 3.0's specification section "1
GHz grade" against the requirements and the locked limits of both grades, by a
reader who had only those, started from the commonest cases and stopped after
five serious faults. P1 to P3 came from a reading of the power recovery plan
of release 4.0, and K1 to K10 from a reading of the changed specification
(sections "SRAM clock gates", "Clocks" and "RTL freeze") by a reader who had
only the requirements and the specification, who stopped after four serious
faults and listed six low ones. Each
row below gives the failing case, its severity, the change made, and the bench
run or flow run that covers it. Bench runs are named as in the verification
document (Matariki-CGP verification), and bench cases of the ECO revision as in
the specification (Matariki-CGP specification, section "Recursion stop (ECO
revision)").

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
   * - F1
     - The revision table of the recursion stop said that the base revision uses a hop's row three cycles after the grant, where the Walker section says two.
     - medium
     - The table says two cycles after the grant.
     - ECO bench run ``test=recursion_stop``, cases ``second_hop`` and ``third_hop``; bench run ``test=latency``: hop interval 3 cycles
   * - F2
     - A first hop whose index equals that of the lookup's row is never stopped, against the requirement's wording, while the summary claimed a stop for every next hop that reads the row just read and said that the stop ends every aliased chain at the next hop.
     - medium
     - Release 1.0 kept the rule and stated the departure. Release 1.1 closes it: the table carries the lookup's index two cycles to the walker (18 flip-flops), and a first hop whose index equals the lookup's is stopped as a later hop is. The specification gives the rule, its cases and the identification value 0x43475003.
     - ECO bench cases ``first_hop_1``, ``first_hop_2`` and ``first_hop_3`` (depths 1 to 3), each failing on release 1.0's RTL (``make eco-cases-1.0``)
   * - F3
     - The plan's timing table left out endpoints of the touched nets: the hop clock gates' enables, the loads of ~walk_start in both banks, the stack update behind the eight group nets, hold from the stop flops and the scan shift mode.
     - medium
     - The estimated slacks are withdrawn. The plan lists every endpoint group reached through the 94 touched nets, to be reported for setup at SS and hold at FF, in functional and scan shift modes, on the routed and extracted ECO database beside the base's figures.
     - the ECO revision's whole sign-off (slack in both modes at SS, TT and FF, on its extracted wires)
   * - F4
     - Nothing showed that the eight group nets are pure address equalities, that hop_load with ~walk_start is "the walk continues", or which polarity the request QN has.
     - medium
     - The RTL patch states the revision, and the edited routed base is proven equal to its synthesis, which is proven equal to the patched RTL. The netlist edit also checks each group's fan-in bit by bit. Directed cases for a recursion count of 63, another entry address in the caller's line and a new walk between a hop's grant and its row's use are in the specification.
     - ``make eco-rtl-equivalence`` (19 s, exit 0) and ``make eco-netlist-equivalence`` (32 s, exit 0), with the unedited base refused (exit 1); ECO bench cases ``limit``, ``same_line``, ``new_walk_1`` and ``new_walk_2``
   * - F5
     - The base column's "hop k+1 granted (counted) before the new walk" holds only when the bank is uncontended.
     - low
     - The base column says that hop k+1 is counted if granted by the new walk's start cycle, in r+1 when uncontended.
     - ECO bench case ``new_walk_2``
   * - F6
     - "The request register is cleared at the end of cycle r+1" missed a new walk of the thread that starts in r+1 and loads it.
     - low
     - The exception is stated.
     - ECO bench case ``new_walk_1``
   * - F7
     - ``set_index`` and "the region of the walk" were not defined in the section.
     - low
     - The next index is the Table section's ``index[8:0]`` of the next line, and the region is bits 41:31 of the line of the function whose call started the walk.
     - ECO bench cases ``second_hop`` and ``third_hop``
   * - F8
     - "The filter then drops as duplicates" is too strong, because a candidate dropped on a full output queue never enters the filter.
     - low
     - The text says that the filter usually drops the repeats and names the exception.
     - specification text only, no bench case
   * - F9
     - The two revisions could not be told apart over the ring.
     - low
     - The ECO revision's identification register reads 0x43475002, the low byte being the revision, in the specification, the interface document and the RTL patch. The netlist edit trades two gates' inputs and adds no cell.
     - ``make eco-netlist-equivalence`` (the unedited base differs first at ``ring_out_data[0]``); ``make eco-register-map``, which holds the ECO RTL's value to the interface document's
   * - F10
     - Chain polarity is kept only end to end: the flops between the two stop flops shift with one more inversion, and the chain description no longer holds.
     - low
     - The plan gives the stop flops' positions (420th and 709th of chain 9, now 829 flops long) and the 288 flops between them, and leaves the chain description to be written again by the ECO stage.
     - the ECO stage's chain report (chain 9: 829 flip-flops) and ``make eco-scan-shift`` on the ECO revision's routed netlist: every chain flushed
   * - F11
     - XOR2xp5 is 0.486 um wide, wider than the AND5x1 whose 0.432 um the free runs were counted for.
     - low
     - The edit uses no size that the flow's don't-use list excludes. Runs are counted for the widest new gates, 0.594 um (XOR2x2, NAND3x1): 424 around the hop loop and 77 around the training compare in the base's ``final.def``.
     - ECO plan, section Placement
   * - F12
     - The refill of the part of a removed decap or fill cell that a new cell does not cover was neither stated nor counted.
     - low
     - The ECO stage takes out the fill, places the new cells with every other cell locked, and places the fill again as the flow's fill step does, so that each remainder is filled and the fill keeps its names wherever a gap is unchanged.
     - the ECO revision's frozen check: 32 cells added, none removed or moved (fill is placed again by the flow's fill step and keeps its names where a gap is unchanged)
   * - F13
     - The floorplan text promised ECO room beside the hop loop between the banks, but the placer put the hop loop south of bank 0, 68 to 89 um from the room's centre.
     - low
     - The floorplan text says where the room is and that it is not beside the hop loop. The ECO cells go on free and fill sites beside the nets they join, and the room stays free.
     - specification, section Floorplan; ECO plan, section Placement

   * - G1
     - The carrying of the lookup's index was not given in cycles. The lookup request register is loaded in every cycle, so a copy one stage short or long would compare the first hop with a neighbouring call's index, and no listed case had neighbouring calls with different indexes.
     - high
     - The specification gives the cycles: the lookup request register holds the call's index in n+2, when the lookup is granted, and the copies hold it in n+3 and n+4, the start cycle. A directed case makes a call in every cycle, threads alternating and indexes different, once where the first hop must stop and once where it must be made.
     - ECO bench cases ``first_carry_stop`` and ``first_carry_made`` (a call in every cycle from n-2 to n+4, indexes different; they fail on release 1.0)
   * - G2
     - The table's row for two threads stopping in one cycle on one bank cannot occur: each bank grants one access in a cycle and has one row register, so two rows used in one cycle come from different banks, and a stopped hop reads its own row's set. Its base column was also wrong.
     - medium
     - The row now has the two threads' rows on the two banks, with both hops granted in r+1 in the base revision. The specification states why two stops on one bank cannot occur. The directed case stops both threads in one cycle, one on each bank.
     - ECO bench case ``first_both_stop`` (one stop on each bank in one cycle, a training read granted in r+1)
   * - G3
     - The row "new walk in r" said "no stop", while the new walk's first hop is itself stopped when its index equals the lookup's.
     - medium
     - The row says that hop k's row is ignored and the new walk's first hop is stopped or made as in "first hop stop" and "next differs". "New walk in flight" is worded the same way.
     - ECO bench case ``first_new_walk_0`` (an older walk's row dropped, the new walk's first hop stopped)
   * - G4
     - "The line of the function whose call started it" can be read as the calling function, whose region differs for a call across regions.
     - low
     - The region is that of the called function's line, whose row the lookup reads.
     - ECO bench cases for the first hop (the region of the walk is the callee's)
   * - G5
     - The base column of "other thread in r+1" contradicted the row's own condition and left out a lookup on the bank.
     - low
     - The column gives the order: a lookup, then thread 0's hop, then thread 1's.
     - ECO bench case ``first_other_thread`` (the other thread's hop on the bank granted in r+1)
   * - G6
     - The text called the first hop k = 0 while the table calls it hop 1.
     - low
     - Hops are numbered from the row in use: hop 0 is the lookup's row, and the first hop is hop 1.
     - specification text only
   * - G7
     - 20 flip-flops and about 60 gates stand against the estimate of about 40 gates and 2 flip-flops, with no reason written.
     - low
     - The specification gives the reason (no register holds the lookup's index in the start cycle), and the ECO plan counts every cell by type.
     - ECO plan, section Cells; the ECO revision's frozen check and goal
   * - G8
     - The plan's netlist edit for 1.1 lacked detail: how the lookup index nets are found, how a value passes flip-flops that have only QN, the load added to frozen clock leaves, placement between the intake and the walker, hold on the direct links between the copies, and the chains' polarity.
     - low
     - The ECO plan gives each for release 1.1.
     - ECO plan; the ECO stage's chain report and ``make eco-scan-shift``; hold at FF in the ECO revision's sign-off
   * - G9
     - A negative proof against the unedited base fails first on the identification bits and does not show that the check sees the first-hop term.
     - low
     - The proof is shown on an edit that differs from release 1.1's only in the first-hop term: the stop flags' AOI22 takes the later-hop pair twice. The proof did not accept it: undecided (exit 2) in its first run, with a difference seen at ``u_table.u_walker.stop_n[1]`` under a guessed register pairing, and refused (exit 1) in release 1.1's run, with a trace to bank 1's data SRAM address in frame 530. An undecided proof stops the positive check as a refusal does.
     - ``make eco-netlist-equivalence-probe`` (the check of the verdict fails on the correct edit, whose proof is accepted)
   * - G10
     - "The stop cycle" was not defined, and no case put a core reset in the stop cycle.
     - low
     - The stop cycle is r+1, the cycle in which the stopped hop would first have asked.
     - ECO bench case ``first_reset_stop`` (the core reset asserted in r+1 for three cycles, nothing of the stopped walk sent, the walk count cleared)
   * - H1
     - The base holds 108 spare flip-flops with no RTL partner, and each taken spare keeps its own name, while the proofs pair registers by name and the ECO plan's results were release 1.1's.
     - high
     - Spare flip-flops have D tied low and QN on the scan path alone, so with scan_en at 0 they reach no output. The sign-off's equiv and rtl checks pair registers by function and passed on both revisions with them. The project's netlist proof renames each taken spare flip-flop to its register's name in the proof's copy of the netlist only; the database keeps the spare names, since a new name would count as a changed cell. The proofs were run again on the 2.0 layouts, and the plan names the runs.
     - ``make equivalence`` (placed base 2.0 against the RTL), ``make eco-netlist-equivalence``, ``make eco-netlist-equivalence-probe``; sign-off equiv and rtl of ``cgp`` and ``cgp_eco``
   * - H2
     - The floorplan put the inverters that drive the lookup's index to the walker in the hop island, but the mapping placed each beside its ``read_index`` flop at the intake, whose islands hold two inverters each.
     - high
     - The edit leaves each of those inverters at its load, the ``result_index`` flop, before the mapping, so the hop island gives them. Only the lookup's inverted copies come from the islands at the intake.
     - the ECO stage's summary (the ``eco_table_read_index`` roles on hop island inverters); ``make eco-timing-report``
   * - H3
     - Hold on the new paths between leaves was not planned, and a spare-buffer repair had no script.
     - high
     - Sign-off times hold in both modes at SS, TT and FF on both revisions, and the ECO's timing report gives hold at FF through every net whose pins changed. No path missed hold, so no spare buffer was taken. A repair with spare buffers is not scripted, and it is listed as open.
     - sign-off slack of ``cgp_eco``; ``make eco-timing-report``
   * - H4
     - The extra loads on the hop loop's index nets and the lookup registers' nets were neither listed nor reported, and a setup miss there would have no metal-only remedy.
     - high
     - The timing report now takes the worst path through every net whose pins changed, so the other loads of a net that gained one are covered, in both modes. A miss would be met by moving the new load to a nearer spare or by a spare buffer that isolates it. The first run showed the training offer at +21 ps at SS, through an AND4 taken 27 um away. An AND5 with its fifth input on its fourth's net now stands in for an AND4, so the offer's gates come from one island.
     - ``make eco-timing-report``; sign-off slack of ``cgp_eco``
   * - H5
     - Nothing required spare flip-flops to sit on ungated leaves, while the edit's flip-flops must load in every cycle.
     - high
     - Spare clock pins join clk_core itself before the tree is built, so the tree builder hangs them on ungated leaves. The floorplan check requires buffers alone between each spare's clock pin and the clk_core port, and the mapping checks each flip-flop that it takes in the same way.
     - ``make check-floorplan`` and ``make eco-check-floorplan``; the ECO stage
   * - H6
     - The reserve for a second change held by count, not by type: a change like 1.1's needs 36 XOR2, and a regular island holds two.
     - low
     - The specification states the reserve by type for the seven nearest islands, and that a change that needs more of one type takes it from further islands or builds the function from the types at hand.
     - specification, section Spare cells
   * - H7
     - A grid point in the tag channel cannot hold a 5.4 um island.
     - low
     - The placement tries moves in x and in y, and the island of that point stands below bank 0's tag SRAM. Every one of the 32 regular islands found a place.
     - ``make check-floorplan`` (32 regular islands and the hop island, each within its reach); ``make layout-report``
   * - H8
     - Antenna repair in a metal-only ECO was not addressed, since diodes would be added cells.
     - low
     - The edit adds no diode. The router's own layer changes are the only repair it has, and the kit has no antenna rules that the sign-off's antenna check applies.
     - sign-off antenna of ``cgp_eco`` (not applicable: the kit has no antenna rules)
   * - H9
     - Placing the hop island after the timing-driven placement displaces hop loop cells, and the plan said nothing of a hop island that does not fit.
     - low
     - The flow stops if no free box lies within 15 um of the hop registers. The base's setup and hold are signed off with the island in place.
     - sign-off slack of ``cgp``; the place stage
   * - H10
     - Figures of release 1.1 stood as release 2.0's: the cell count, the inverted copies and the stop flop's leaf.
     - low
     - The plan gives 92 cells with 8 inverted copies, says that flip-flops keep their spare's leaf, and marks the tables of names as release 1.1's.
     - ECO plan, sections Cells and Spares

   * - J1
     - The section called the 1 GHz grade "the base revision's layout" and "the same layout" while it listed a new grid pitch, a new blockage, a new tree and 2,071 more cells, so it was not clear which database the ECO revision edits or which grid and tree it freezes.
     - high
     - The section now says that release 3.0 is a new base layout from the same RTL and synthesized netlist, that both grades sign off this one layout, and that the ECO revision edits it with its frozen check holding this layout's grid, tree, pins and base layers. Release 2.0 stays rebuildable from its own commit.
     - sign-off frozen and goals of ``cgp_eco`` (0 cells changed); ``make mask-check``
   * - J2
     - With only the base signed off at 1 GHz, a chip built at 1 GHz has no signed-off part with the recursion stop, and the ECO's timing at 1.0 ns through the hop loop was not stated.
     - high
     - The spare mapping takes the nearest island first and a cell's own type before its stand-in, which keeps the walker's cells on the hop island and gives the training offer's late line the AND4. The ECO revision has a 1 GHz sign-off level of its own, ``cgp_eco_1g``, and the integration notes give it both grades.
     - whole sign-off of ``cgp_eco_1g``; ``make eco-timing-report-1g``; run record "Release 3.0"
   * - J3
     - Hold buffers fell from 2,321 to 1,215 while SLVT cells were added beside 0 ps input paths, against the section's claim that hold depends on the same short paths.
     - medium
     - The section now gives the hold endpoints that missed before repair (145 against 424, of which scan inputs 20 against 306), which account for most of the difference, and says that the cause of the fewer scan misses was not traced. Hold is judged by the sign-off at every corner, mode and port.
     - sign-off slack of ``cgp`` and ``cgp_1g`` (hold at FF, TT and SS in both modes)
   * - J4
     - Slacks of paths through the SRAMs and the static drop at the tag SRAM rest on the abstract SRAM models but were given as plain results.
     - medium
     - The section marks paths that start or end at an SRAM, and the drop figures, as estimates.
     - specification, section 1 GHz grade
   * - J5
     - The crossing path's +75.5 ps against the 1.0 ns bound leaves out clk_core's 38 ps setup uncertainty.
     - medium
     - The bounds are maximum delays between unrelated clocks and carry no clock uncertainty, as the section now says. It also gives the margin with the uncertainty taken off (+37.5 ps).
     - sign-off constrained and slack of ``cgp_1g``
   * - J6
     - The clock-gate enable's slack did not follow from the figures given (1000 - 163 - 38 - 683 less setup and clock to output gives about +71 ps, not +82.0 ps).
     - low
     - The 683 ps include the clock to output, and the path gains 15.1 ps of common clock path. The section now gives the path's arithmetic from the class report.
     - ``make class-report``
   * - J7
     - "The same cycle for cycle" does not hold for a ring access, whose handshake takes ten clk_core cycles at 1 GHz against eight at 800 MHz.
     - low
     - The claim is limited to clk_core's cycles, and the section says that the ring's latency follows the clock ratio, as section "Configuration ring" allows.
     - bench runs ring and ring with a 20 ns core clock, at both periods (function sign-off of ``cgp`` and ``cgp_1g``)
   * - J8
     - No settling time was stated for scan_en, whose setup into the clk_ring flip-flops the flow drops.
     - low
     - The integration notes say that the chip changes scan_en only with both clocks stopped, and the section says so where the flow drops the check.
     - integration notes, section Test
   * - J9
     - The SLVT count by unit had no rule for a repair buffer that drives two units or a cell that drives only ports.
     - low
     - The section states the rule: the first named load found, through unnamed cells, and a group of its own for cells that reach only ports.
     - ``make layout-report``

   * - P1
     - An ICGx1 at an SRAM's clock pin gives about 184 ps of delay and a 357 ps transition at SS on the 25 fF pin, above the library's 320 ps and outside the SRAM model's tables (227 ps). Enabled by the grant, it would need the grant 255 ps before the SRAM's edge in the hop loop's cycle, where the block had +44.8 ps at 1.0 ns.
     - high
     - An ICGx5 for each SRAM, enabled from the bank's requests ahead of arbitration, which equal ce_in in every cycle. The SRAM group of the tree is built through the gates and keeps its arrival at the SRAM pins.
     - timing sign-off of ``cgp_1g`` on the candidate layout: 63 to 67 ps of transition at the SRAM clock pins and +156.9 ps of setup on the worst gate enable at SS, +29.7 ps of hold on the SRAM inputs at FF; ``make clock-report``
   * - P2
     - The saving was overstated: each SRAM's clock pin takes 2.69 mW at 1 GHz, 26.9 mW for ten, not 28.6 mW, which held their leakage and other pins. At 50% duty gating alone gives about 50.7 and 41.0 mW.
     - medium
     - Figures restated. The logic's own recovery must add at least 0.6 mW at 1 GHz, and the goals are 50.5 and 40.9 mW.
     - ``make power-groups`` on the sign-off's power runs before and after each step; goal ``power_mw`` at each level
   * - P3
     - A power recovery pass could leave the metal-only ECO no slack: the ECO adds about 30 ps on its worst path in the hop loop, and a metal-only edit cannot resize a base cell.
     - high
     - The recovery leaves the fan-in of the walker's, the training unit's and the identification bit's registers and the fan-out of the walker's registers as they are (9,161 cells on the candidate layout). The ECO revision is timed at 1.0 ns on the candidate base.
     - ``make eco-timing-report-1g`` on the candidate base; setup slack of ``cgp_eco_1g``
   * - K1
     - In the ECO revision a stopped hop's request register is still loaded. If the stop flag acted only on the arbiter, the gate enables would open while ce_in stayed low, and the wrapper's check would stop every run that stops a hop.
     - high
     - No change to the design: the stop flag masks the request in the walker (``hop_ask``), ahead of the bank's request input, and both the enables and ce_in are formed in the bank from that input. The section now says that the identity holds for every value of the bank's inputs, in the ECO revision too, and no longer says that every request comes straight from a register.
     - the ECO revision's bench runs at both periods, which execute the check
   * - K2
     - The section "RTL freeze" said that the base's RTL stays as it is, while release 4.0 changes it.
     - medium
     - The section states the change after the freeze, its reason from the power report, and that synthesis still maps for 1.25 ns. A table of releases with their commits and runs stays in the README.
     - README, section "Release 4.0"
   * - K3
     - The static drop was said to rest on the SRAMs' stated power, while an ungated SRAM's clock pin alone takes 2.69 mW at 1 GHz, above the stated 2.5 and 1.5 mW.
     - medium
     - The sign-off's drop uses each instance's power on the workload, the Liberty power and the stated power together, and the section "Power" says so.
     - sign-off check ``ir`` at each level
   * - K4
     - A check that stops a run where the enable and ce_in differ would stop a four-state run on an unknown request before the first reset.
     - medium
     - The check fires only where both are known and differ, and the section says so; unknowns after reset are the four-state run's to find.
     - ``make bench-four-state`` and ``make xprop``
   * - K5
     - The gates' behaviour in a core reset, where the sweep writes tag row 0, was not stated.
     - low
     - The section states that the sweep request is the init sweep's busy flag, set in every cycle of a reset, so the tag gates are open and the data gates shut.
     - bench run resets
   * - K6
     - The gate's delay and transition were quoted from the library at 23 fF and a 10 ps input transition, not at the routed load.
     - low
     - The section gives the transition at the SRAM pins from the sign-off's timing of the routed layout.
     - timing sign-off of ``cgp_1g``
   * - K7
     - A fault that holds a gate's enable low is not seen by scan, and the SRAMs' contents are undefined after a scan test.
     - low
     - The section and the integration notes (section Test) say both, and that a core reset must follow a scan test.
     - integration notes, section Test
   * - K8
     - The power figures rest on the kit's models and were not marked as estimates.
     - low
     - Marked as estimates in the section.
     - none needed
   * - K9
     - The block's power after gating was not given.
     - low
     - The README gives it for each release by group and by unit.
     - ``make power-groups``
   * - K10
     - The subsection "Power" of the new section had the name of a top-level section, and the saving at 1 GHz computes to 13.48 mW, not 13.4 mW.
     - low
     - Renamed "Saving", and the figure is 13.5 mW.
     - none needed

Checked and held in the same round: the first request at n+6 against the
bound of n+7, the 3-cycle hop loop, back-to-back stack updates, a single-event
checkpoint undo, the credit excess rule, the field widths, the 256-cycle init
sweep, a redirect followed at once by a call, reset recovery, the size of the
ECO, scan chain lengths and the stage timings at the slow corner.

Checked and held in the reading of section "1 GHz grade": the port budgets at
1.0 ns (462 ps for events, 402 ps for credits and 337 ps for requests after the
uncertainty), the count of failing endpoints, the SRAMs' scaled power, the
drop in mV at 0.63 V, the handshake with a 1.0 ns bound, hold at the clock
gates' enables, the SLVT total, the cell ceiling, the die area and the cycle
goals.

Checked and held in the reading of section "SRAM clock gates": the enables
against ce_in for a sweep, a lookup, hops of both threads, a training read and
a buffered write to way 2 meeting a hop, the enable's setup budget of about
790 ps at SS and 1.0 ns, its hold with the gate's clock about 105 ps early,
the SRAM clock offset, the ICGx5's transition, the clock-pin power and the
saving at 800 MHz, shift and capture, and a core reset in the middle of a
write.
