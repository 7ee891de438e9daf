Matariki-CGP interface
======================

The block has four interfaces: call events from the branch unit (west), line
requests and credit returns to and from the L1I prefetch queue (east), the
configuration ring (north) and the test ports (north). The behaviour behind
them is given in the specification (Matariki-CGP specification).

Ports
-----

=================  ===  =====  =========  =====  ==========================================
port               dir  width  clock      edge   function
=================  ===  =====  =========  =====  ==========================================
clk_core           in   1                 north  core clock, 800 MHz
clk_ring           in   1                 north  ring clock, 100 MHz, asynchronous
rst_core_n         in   1      async      north  core reset, active low
rst_ring_n         in   1      async      north  ring reset, active low
ev_valid           in   1      clk_core   west   an event is on the other event ports
ev_type            in   2      clk_core   west   0 call, 1 return, 2 redirect, 3 ignored
ev_target          in   48     clk_core   west   callee entry or return target address
ev_return          in   48     clk_core   west   return address of a call
ev_thread          in   1      clk_core   west   thread 0 or 1
ev_tag             in   6      clk_core   west   checkpoint tag of the event, or of the oldest event a redirect undoes
pf_valid           out  2      clk_core   east   lane 0 and lane 1 carry a request
pf_addr0           out  48     clk_core   east   lane 0 line address
pf_addr1           out  48     clk_core   east   lane 1 line address
cr_return          in   2      clk_core   east   each bit returns one credit
ring_in_valid      in   1      clk_ring   north  a frame is on ring_in_data
ring_in_data       in   48     clk_ring   north  frame from the previous node
ring_out_valid     out  1      clk_ring   north  a frame is on ring_out_data
ring_out_data      out  48     clk_ring   north  frame to the next node
scan_en            in   1      test       north  scan shift enable, also the clock gates' test enable
test_mode          in   1      test       north  test mode: resets from the pins, scan_out enabled
scan_in            in   16     shift      north  scan chain inputs
scan_out           out  16     shift      north  scan chain outputs, low while test_mode is low
=================  ===  =====  =========  =====  ==========================================

``pf_addr0[5:0]`` and ``pf_addr1[5:0]`` are always zero, because a request
names a 64-byte line. When ``pf_valid[1]`` is high, ``pf_valid[0]`` is high too
and lane 0 carries the older request.

Timing at the ports
-------------------

================  =========================  ================
ports             budget                     against
================  =========================  ================
``ev_*``          input 500 ps               clk_core
cr_return         input 560 ps               clk_core
``pf_*``          output 625 ps              clk_core
``ring_*``        input and output 4 ns      clk_ring
all others        40% of the clock period    their clock in each mode
================  =========================  ================

Budgets count from the mean clock arrival at the block's registers. Ports are
driven by BUFx4_ASAP7_75t_L and loaded with 10 fF. The resets are
asynchronous and pass through reset synchronizers.

Prefetch link
-------------

The block holds 8 credits after a core reset and sends one line per credit.
The L1I prefetch queue returns a credit by raising one bit of ``cr_return`` for
one cycle when it frees an entry. Returns beyond 8 credits are ignored and
counted. The block does not repeat a line that is in its 32-entry recent-line
filter, so two requests for one line in short order are not sent. The link
resets as a whole: when the block's core reset is asserted, the L1I prefetch
queue must also drop this link's entries and count its credits as returned.

Configuration ring
------------------

Frames are 48 bits wide and move one node per clk_ring cycle.

=========  ======  ============================================================
bits       name    meaning
=========  ======  ============================================================
47:41      hop     nodes still to pass; a request with 0 is for the receiving node
40         write   1 for a write, 0 for a read
39:38      status  0 request, 1 response OK, 2 response error, 3 response busy
37:32      addr    register address
31:0       data    write data in a request, read data in a response
=========  ======  ============================================================

A node decrements the hop field of every request it forwards and forwards
responses unchanged. A response keeps the request's write bit and address, its
data is the register value for a read and the request's data for a write, and
its hop field is 0. The ring controller keeps at most one request outstanding
on the whole ring, and the response ends it.

Register map
------------

Addresses not listed answer with status error. A write to a read-only register
changes nothing and answers with status error. The identification register is
served by the ring node itself and can be read during a core reset. Every other
register is in the clk_core domain.

=======  =================  ====  ===========  =========================================
addr     name               type  reset        fields
=======  =================  ====  ===========  =========================================
0x00     ID                 RO    0x43475001   identification
0x01     CTRL               RW    0x0000001f   [0] prefetch enable, [1] thread 0 enable, [2] thread 1 enable, [3] training enable, [4] walk enable
0x02     TUNE               RW    0x00000032   [2:0] confidence threshold, [5:4] walk depth (0 to 3 hops)
0x03     STATUS             RO    see fields   [0] init sweep running, [7:4] credits, [13:8] thread 0 stack count, [21:16] thread 1 stack count, [27:24] checkpoint entries
0x10     EVENTS             RO    0            accepted events
0x11     CALLS              RO    0            accepted calls
0x12     RETURNS            RO    0            accepted returns
0x13     REDIRECTS          RO    0            accepted redirects
0x14     STACK_OVERFLOWS    RO    0            pushes on a full stack
0x15     STACK_UNDERFLOWS   RO    0            returns on an empty stack
0x16     RETURN_MISMATCHES  RO    0            pops whose target fold differed
0x17     REDIRECT_MISSES    RO    0            redirects whose tag was not queued
0x18     LOOKUP_HITS        RO    0            event lookups that reached the threshold
0x19     TRAINING_DROPS     RO    0            training operations dropped on a full queue
0x1a     TRAINING_WRITES    RO    0            row writes of training
0x1b     WALK_HOPS          RO    0            granted hop reads
0x1c     CANDIDATE_DROPS    RO    0            lines dropped on a full candidate queue
0x1d     FILTER_DROPS       RO    0            candidates dropped as duplicates
0x1e     OUTPUT_DROPS       RO    0            accepted lines dropped on a full output queue
0x1f     REQUESTS           RO    0            lines sent
0x20     CREDIT_EXCESS      RO    0            returned credits beyond 8
=======  =================  ====  ===========  =========================================

The ECO revision's identification register reads 0x43475003; the low byte is
the revision. Release 1.0 of the ECO revision read 0x43475002.

Where requests meet
-------------------

================================================  ===========================================================
meeting                                           outcome
================================================  ===========================================================
event lookup and any other access on one bank     the lookup is granted, the other asks again next cycle
hops of both threads on one bank                  thread 0 first
training write and training read on one bank      the read first
init sweep and any access                         only the sweep's writes; nothing else starts during it
training operations on one set, back to back      each takes the newest pending write of the set (tag row) and of the set and way (data row)
two training writes of one set and way             the newer replaces the buffered one while it waits, if it is the youngest
walk start and that thread's walk in progress     the new walk replaces it, and the old walk's results are ignored
more than two candidates in a cycle               order: lookup, training, walk of thread 0, walk of thread 1
candidate queue full                              the newest arrivals are dropped and counted
two candidates for one line in a cycle            the second is dropped as a duplicate
candidate equal to a queued or recent line        dropped as a duplicate
no credit                                         lines wait in the output queue; beyond 4 the newest are dropped
redirect naming a tag that is not queued          all of the thread's checkpoints are removed, the stack is unchanged
checkpoint queue full                             the oldest entry is discarded
push on a full stack                              the oldest frame is overwritten
return on an empty stack                          ignored and counted
second ring request while the node is busy        returned in its own frame slot with status busy
node response and a forwarded frame               the forwarded frame first, the response in the next free cycle
ring access to a core register in core reset      status error
ring request while the node closes the core side  held, and started once the close ends (after a ring reset or an abort)
ring write in flight when either side resets      takes effect whole or not at all
ring read in flight when either side resets       the value from before the reset, or status error; a held read may also return the value after the reset
================================================  ===========================================================
