Matariki-CGP specification
==========================

The block is the call-graph instruction prefetcher of one server core. It
follows each thread's calls and returns, learns which functions each function
calls and in what order, and on every call requests the first cache lines of
the callees that are expected next. It receives one call, return or redirect
event per cycle from the branch unit on its west edge and sends up to two
64-byte line requests per cycle to the L1I prefetch queue on its east edge,
over an 8-credit link. Enables, thresholds and counters are reached over a
daisy-chained configuration ring on a clock of its own. One instance serves
one core, and a CPU has 128 of them.

The block is built in ASAP7 as one flat hardened block with ten SRAM macros
and about 50,000 placed cells. One layout serves two speed grades, 800 MHz and
1 GHz (section "1 GHz grade"). The ports, the ring frame and the
register map are given in the interface document (Matariki-CGP interface),
which also states the outcome wherever two requests meet on one address or
resource. This document gives the behaviour that the reference model
(``tb/cgp_model.sv``) and the RTL share, cycle by cycle.

Terms
-----

========================  =====================================================
term                      meaning
========================  =====================================================
line                      bits 47:6 of an address (42 bits), the 64-byte line
function                  identified by the line of its entry address
frame                     one position-stack entry of a thread
set                       one row of a bank, four ways
row                       one way's data (128 bits) or the set's tags (64 bits)
cycle n                   the clk_core cycle in which an event is on the pins
========================  =====================================================

A signal "in cycle k" is the value that a register holds after the rising edge
that ends cycle k-1, and a register "loaded in cycle k" takes its new value at
the edge that ends cycle k.

Events
------

An event is accepted in every cycle in which ``ev_valid`` is high, the core
reset is not asserted and ``ev_type`` is 0 (call), 1 (return) or 2 (redirect).
Type 3 is ignored and is not counted. The block never stalls the branch unit.

================  ==============================================================
field             use
================  ==============================================================
ev_type           0 call, 1 return, 2 redirect, 3 ignored
ev_target         call: the callee's entry address; return: the address returned to
ev_return         call: the return address; unused otherwise
ev_thread         the thread (0 or 1)
ev_tag            the event's checkpoint tag; for a redirect, the oldest event to undo
================  ==============================================================

The event register is loaded in cycle n. The position stack, the checkpoint
queue, the lookup request and the training request are all updated from it in
cycle n+1, so an event sees every update made by the event before it.

Position stack
--------------

Each thread has its own stack of ``STACK_DEPTH`` frames (40 in this
implementation, 16 to 48 allowed). The depth was chosen from the placed cell
counts at 32, 40 and 48 frames as the one nearest 50,000 placed cells (run
record "Position-stack depth for 50,000 placed cells"). A frame holds:

================  =====  =======================================================
field             bits   meaning
================  =====  =======================================================
function          48     the function's entry address
position          3      the index of the function's next call (0 to 3, and 4 for any later call)
recursion         6      the number of direct recursive calls not yet returned
return fold       16     ``a[15:0] ^ a[31:16] ^ a[47:32]`` of the call's return address
================  =====  =======================================================

The stack is a circular buffer with a top index ``top`` and an occupancy
``count`` (0 to ``STACK_DEPTH``). Both reset to 0. The top frame is
``frame[top]`` and exists only while ``count`` is nonzero. The intake holds
each thread's ``top`` a second time in one-hot form (``top_select``), loaded
in the same cycles from the same events, so that the top frame is read
without a decoder.

Call. If ``count`` is nonzero and ``ev_target`` equals the top frame's
function and its recursion count is below 63, the call is a direct recursion:
the recursion count is incremented and the position advances (by one, up to 4).
Otherwise, if ``count`` is nonzero the top frame's position advances, and a new
frame is pushed: ``top`` becomes ``(top + 1) mod STACK_DEPTH``, the frame there
is written with the target, position 0, recursion 0 and the fold of
``ev_return``, and ``count`` increments. A push with ``count`` at
``STACK_DEPTH`` overwrites the oldest frame, leaves ``count`` as it is and is
counted as a stack overflow. A recursion count of 63 therefore makes the next
recursive call push a new frame.

Return. With ``count`` at 0 the return changes nothing and is counted as a
stack underflow. With a nonzero recursion count on the top frame, that count
is decremented. Otherwise the top frame is popped (``top`` decrements modulo
``STACK_DEPTH`` and ``count`` decrements), and a return mismatch is counted
when the fold of ``ev_target`` differs from the popped frame's return fold.

Redirect. See the checkpoint queue below. A redirect is not itself saved.

Checkpoint queue
----------------

The checkpoint queue follows the branch-recovery queue of "Design and
realization of branch prediction for embedded microprocessor" (Chen, Li and
Wang, 2011), section 3.3. It has 8 entries shared by the two threads and kept
in age order. Each accepted call and return appends an entry with its thread,
its tag and the thread's stack state before the event: ``top``, ``count`` and
the frame at ``top``. When all 8 entries are valid, the oldest is discarded
first.

A redirect of thread t with tag g looks for the entries of thread t with tag g.
If there is one (the oldest, if several), the thread's ``top`` and ``count``
are set to the saved values, ``frame[top]`` is written with the saved frame,
and that entry and every younger entry of thread t are removed. If there is
none, every entry of thread t is removed, the stack is left as it is, and a
redirect miss is counted. Entries of the other thread keep their order.

Only ``top``, ``count`` and the top frame are restored. A frame below the
restored top that a squashed event popped, changed or overwrote keeps that
change. In particular, a squashed return that decremented the recursion count
of a frame which is not the restored top, or a squashed call that overwrote
the oldest frame of a full stack, is not undone. This loses accuracy only.

Table
-----

The table holds 2,048 functions in 512 sets of four ways, in two banks of 256
sets. For a function line ``L``:

.. code-block:: text

   index[8:0]  = L[8:0] ^ L[17:9] ^ L[26:18] ^ L[35:27] ^ {3'b000, L[41:36]}
   tag[11:0]   = L[20:9] ^ L[32:21] ^ {3'b000, L[41:33]}
   bank        = index[0]
   row         = index[8:1]

Each bank has four data SRAMs (256x128, one per way) and one tag SRAM
(256x64). A data row holds four slots, slot k in bits ``32k+31:32k``, each a
valid bit (bit 31) and the low 31 bits of a callee's line. The callee's line is
``{caller line[41:31], slot[30:0]}``. A tag row holds four way fields, way w in
bits ``16w+15:16w``, each a valid bit (bit 15), the partial tag (bits 14:3) and
a 3-bit confidence (bits 2:0). A hit is a valid way with an equal partial tag,
and the lowest such way is used. A row "reaches the threshold" when it hits and
its confidence is at least the threshold register.

Bank access
~~~~~~~~~~~

Each bank grants one access per cycle, in this order of priority:

1. the init sweep's write (only while the sweep runs)
2. the event lookup
3. a walker hop (thread 0 before thread 1)
4. a training read (the head of the training queue)
5. a training write (the oldest entry of the bank's write buffer)

A granted read drives the SRAMs' address and enables in its grant cycle g. The
read data arrives in cycle g+1, in which the tags are compared and the hit way
is selected, and the bank's row register is loaded. The row register is used
in cycle g+2. A request that loses arbitration waits and asks again in the next
cycle. A write is granted to the data SRAM of its way and to the tag SRAM
together, and the SRAM holds the new rows from cycle g+1 on.

Event lookup
~~~~~~~~~~~~

An accepted call loads the lookup request register in cycle n+1 with its
thread and the target's line, index and tag, when the prefetch enable and the
thread's enable are set and the init sweep has finished. The lookup always wins its bank in cycle n+2, its
row register is loaded in cycle n+3, and in cycle n+4, if the row reaches the
threshold, slots 0 and 1 (those that are valid) become candidate lines, in that
order, and a lookup hit is counted. A walk starts in the same cycle (below).

Walker
~~~~~~

Each thread has one walk. A walk starts in cycle n+4 from a call's row when the
row reaches the threshold, slot 0 is valid, the walk enable is set and the depth
register is at least 1. Its first hop reads the function of slot 0. The hop
request register is loaded in the start cycle, the hop asks for its bank from
the next cycle on, and its row register is used two cycles after the grant.
In that cycle, if the hop's row reaches the threshold, its valid slots 0 and 1
become candidate lines, and the next hop's request register is loaded with the
function of slot 0 when slot 0 is valid and fewer hops than the depth register
have been made. Otherwise the walk ends. Uncontended, hops are therefore
granted every 3 cycles.

A new walk replaces its thread's walk in progress in the cycle it starts. A hop
request of the replaced walk that is granted in that cycle is still counted. A
hop result of a replaced walk, including one that arrives in that same cycle,
is ignored: it gives no candidates and no next hop. Each granted hop read is
counted.

Training
~~~~~~~~

An accepted call offers a training operation in cycle n+1 when the thread's
stack has a top frame (the caller) before the event, the caller's position is
below 4, the callee's line has the same upper 11 bits (41:31) as the caller's
line, the prefetch, thread and training enables are set and the init sweep has
finished. The operation carries the caller's line, its position p before the
call and the callee's line. It enters the 4-entry training queue at the end of
cycle n+1, unless the queue is full after that cycle's issue, in which case it
is dropped and counted. A direct recursive call offers a training operation
like any other call, with the function as its own callee.

The head of the queue asks for a read of the caller's bank, and it may ask only
while the bank's write buffer entries plus the training reads of that bank that
were granted in the previous two cycles number fewer than 4. The read is the
operation's grant cycle g, and it leaves the queue then. In cycle g+2 the
operation takes the bank's row register and the pending writes of its set, and
modifies the rows:

- The pending writes are the writes of that bank that the SRAM did not hold at
  the operation's read: the entries of the bank's write buffer in cycle g+2,
  and the write granted in cycle g+1, if any.
- The tag row is that of the newest pending write of the set, else the one read
  from the SRAM.
- The hit and its way w are found in that tag row.
- The data row of way w is that of the newest pending write of the same set and
  way, else the one read from the SRAM if the read hit way w, else a row with
  no valid slot.

On a hit, if slot p is valid and holds the callee, way w's confidence is raised
by one (saturating at 7). If slot p is valid and holds another callee, it is
written with the callee and way w's confidence is lowered by one (saturating at
0). If slot p is empty, it is written with the callee and the confidence is
kept. If the row reached the
threshold before this change, slot p+1 is valid and p is below 3, the line of
slot p+1 becomes a candidate line in this cycle.

On a miss, the first way whose valid bit is clear is allocated, or else the
way of lowest confidence (the lowest such way). Its tag field is written with
valid set, the operation's partial tag and confidence 1, and its data row with
slot p holding the callee and the other three slots invalid. Every other way's
confidence is lowered by one (saturating at 0). A new function thus starts
above the old ones that aging has brought to 0, so that two new functions of
one set stop replacing each other once the old ways have aged out.

The whole data row of way w and the whole tag row are then written together,
with no mask. When neither row differs from the rows that the modification
started from, nothing is written. Otherwise the write is counted as a
training write and goes to the bank's four-entry write buffer at the end of
cycle g+2. If the buffer's youngest entry is of the same set and way and is not
granted in cycle g+2, the new rows replace that entry's rows. Otherwise the
write is appended as the youngest entry. A buffered write asks for its bank
from the next cycle on, oldest first.

Training reads go before training writes, and a write that replaces rows in
the buffer saves a bank cycle, so that a caller whose callees are all being
learned at one event a cycle (a training operation every 2 cycles on one set)
still needs only about one bank cycle per operation.

Recursion stop (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block ships in two revisions. The base revision is the one described in
the sections above. The ECO revision is the base revision with three changes
made after netlist freeze: the walker ends a walk whose next hop would read the
set of the row in use, from the first hop on; training never records a function
as its own callee; and the identification register reads 0x43475003 in place
of 0x43475001. Everything not named here is the same in both revisions. The
ports, the register map's addresses and fields and the meaning of every counter
do not change.

The ECO revision has had two releases. Release 1.0 (identification 0x43475002)
stopped only the second and third hops, so its first hop was made even when its
index equalled that of the lookup's row. Release 1.1 stops the first hop as
well, and this section describes release 1.1. Its training change is that of
release 1.0.

Identification. The low byte of the identification register is the revision:
0x01 in the base revision, 0x02 in release 1.0 of the ECO revision and 0x03 in
release 1.1, so the ring controller can tell the three apart.

Walker. A walk uses one row in each cycle in which it can make a hop, and the
hops are numbered from the row in use: hop k's row is used in cycle r and the
next hop is hop k+1. In the start cycle r of a walk (the cycle n+4 of the
Walker section, for a call in cycle n) the row in use is the lookup's row of
the call, hop 0, and the next hop is the first hop, hop 1. In a later cycle r
it is the row register of hop k, k >= 1, and the walk continues in that cycle
as the Walker section states (the row reaches the threshold, slot 0 is valid,
fewer hops than the depth register have been made and no new walk of the
thread starts in cycle r). In both cases the next hop's line is the region of
the walk followed by the low 31 bits of slot 0 of the row in use, where the
region of the walk is bits 41:31 of the called function's line, whose row the
lookup reads (the caller's line[41:31] of the Table section, the same for
every hop of a walk). The next hop's index is ``index[8:0]`` of the Table
section for that line. The index of the row in use is the lookup's index (the
index of the called function's line) for hop 0, and the index of hop k for
k >= 1. In the ECO revision, when the next hop's index equals the index of the
row in use, the walk ends:

- The candidates of cycle r (slots 0 and 1 of the row in use) are made as in
  the base revision.
- The next hop is loaded as in the base revision (its request register, its
  line, index and tag, and the hop count), but its request never asks for a
  bank. In cycle r+1 the thread has no hop request, so the bank arbitrates as if
  the request were absent, and a lower request (the other thread's hop, a
  training read or a training write) can be granted in that cycle. The request
  register is cleared at the end of cycle r+1, unless a new walk of the thread
  starts in cycle r+1, which loads it for its first hop as in the base revision.
- The stopped hop is not granted, not counted as a walk hop and gives no row,
  no candidate and no further hop. The walk has no outstanding request from
  cycle r+1 on. The hop count holds k+1 from cycle r+1 until the next walk of
  the thread starts, and it has no other effect.

The compare uses the index only. A next hop of another function whose line
falls in the same set also ends the walk. The base revision makes the next hop
in every case, so a function that lists itself in slot 0 is read again at every
hop up to the depth register, and repeats its candidates. The filter usually
drops the repeats as duplicates, but a candidate that was dropped on a full
output queue never entered the filter, and its repeat is not a duplicate.

The lookup's index is carried with the lookup through the bank's read and row
stages, beside the lookup's thread and region. For a call in cycle n, the
lookup request register holds the call's index in cycle n+2, when the lookup is
granted, and the two copies hold it in cycles n+3 and n+4, the start cycle.
The lookup always wins its bank in cycle n+2 (Table section), since no lookup
starts while the init sweep runs. Only one lookup is
made in a cycle, so one copy serves both threads. The copies take 18
flip-flops beyond the ECO's estimate of about 40 gates and 2 flip-flops,
because no register holds the lookup's index in the start cycle: the lookup
request register is loaded in every cycle. With a depth register of 1 a
walk makes only its first hop, which the ECO revision stops when its index
equals the lookup's.

Each bank grants one access in a cycle and has one row register, and a row is
used two cycles after its grant. The rows that the two threads use in one
cycle therefore come from different banks, and since a stopped hop reads its
row's set, two hops stopped in one cycle are on different banks. Two stops in
one cycle on one bank cannot occur.

In the table, hop k is the hop whose row is in use in cycle r (hop 0 being the
lookup's row), "next index equal" means that hop k+1's index equals the index
of that row, and the stop cycle is r+1, the cycle in which the stopped hop
would first have asked for its bank.

=====================  =============================================  =====================================  =====================================
case                   thread t, row of hop k used in cycle r         base revision                          ECO revision
=====================  =============================================  =====================================  =====================================
first hop stop         walk of t starts in r, next index equal,       hop 1 asks from r+1, is granted,       hop 1 never asks, is not granted or
                       k = 0, depth 1, 2 or 3                         counted and read, and its row is used  counted, and the walk ends after the
                                                                      two cycles after the grant             lookup's candidates of cycle r
stop at hop 2          next index equal, k = 1, depth 2 or 3          as for hop 1, with hop 2               as for hop 1, with hop 2
stop at hop 3          next index equal, k = 2, depth 3               as for hop 1, with hop 3               as for hop 1, with hop 3
next differs           next index differs                             hop k+1 as in the Walker section       same as base
new walk in r          new walk of t starts in r, k >= 1              hop k's row of cycle r is ignored      hop k's row is ignored, and the new
                                                                                                             walk's first hop is stopped or made
                                                                                                             as in "first hop stop" and "next
                                                                                                             differs"
new walk in r+1        next index equal, new walk of t starts in      hop k+1 may be granted and counted in  no hop k+1 request in r+1, the new
                       cycle r+1 (k = 0 included)                     r+1, its read is dropped, and the new  walk's first hop asks from r+2 unless
                                                                      walk's first hop asks from r+2         it is itself stopped
new walk in r+2        next index equal, new walk of t starts in      hop k+1 asks from r+1, is counted if   no request in r+1, the register is
                       cycle r+2 (k = 0 included)                     granted by r+2 (in r+1 when            clear in r+2, and the new walk starts
                                                                      uncontended), and a read not yet used  as from an ended walk, its first hop
                                                                      is dropped as the Walker section       asking from r+3 unless itself stopped
                                                                      states
new walk after r+2     next index equal, new walk of t starts in      as for r+2, with the new walk in s     as for r+2, with the new walk in s
                       cycle s, s >= r+3
other thread in r+1    next index equal for t, the other thread u     a lookup on the bank is granted in     t asks for no bank, so u's hop is
                       asks for the same bank in r+1                  r+1, else t's hop k+1 when t is        granted in r+1 unless a lookup uses
                                                                      thread 0, else u's hop                 the bank
other thread stops     next index equal for both threads in r, on     each hop asks for its own bank from    neither thread asks in r+1, and each
                       rows of the two banks (k = 0 for one of them)  r+1, and both are granted in r+1 when  bank can grant a training read or
                                                                      uncontended                            write in r+1
new walk in flight     new walk of t starts after hop k's grant       hop k's row is ignored in r, and the   hop k's row is ignored in r and
                       and before cycle r, k >= 1                     new walk goes on as in the Walker      cannot stop a hop, and the new walk
                                                                      section                                goes on as in this section
=====================  =============================================  =====================================  =====================================

The stop flag is loaded in every cycle and is not reset. It can only hold back
a request loaded in the cycle before, and the core reset clears the request
register, so a core reset has the same effect in both revisions. The copies of
the lookup's index are not reset either, because they are read only in a start
cycle, two cycles after a lookup that loaded them.

Training. In the ECO revision an accepted call offers no training operation
when the callee's line (bits 47:6 of ``ev_target``) equals the caller's
function, the line of the top frame's entry address, which the Terms section
defines as the function. All other offer conditions are those of the Training
section. A call that is not offered makes no queue entry, is not counted as a
training drop, makes no bank read or write and no training candidate, and is
not counted as a training write. The slot at the caller's position keeps its
callee and the way keeps its confidence.

The position stack is updated as in the base revision, so the caller's
position still advances:

====================  ==================================================  ======================================
case                  call                                                stack in both revisions
====================  ==================================================  ======================================
direct recursion      the top frame's entry address, recursion count      the recursion count increments
                      below 63
recursion count 63    the top frame's entry address, recursion count 63   a new frame for the same function is
                                                                          pushed
entry in caller line  another entry address in the caller's own line      a new frame is pushed, since this is
                                                                          not a direct recursion
====================  ==================================================  ======================================

In each of these cases the ECO revision offers nothing, because both addresses
name one function, and the base revision offers a training operation with the
function as its own callee (for a recursion count of 63 the caller is the old
top frame).

The same-line rule keeps a function from recording itself, but not from
recording another function of its set, and two functions can share one way of
a set through the partial tag. A row can therefore still lead back to its own
set. The walker's stop ends such a chain at the next hop, the first hop
included.

Candidates, filter and requests
-------------------------------

Candidate lines arrive in a cycle in this order: the event lookup's slots 0
and 1, the training candidate, then the walk of thread 0 (slots 0 and 1) and of
thread 1. They are appended to the 8-entry candidate queue at the end of the
cycle, after the two oldest entries have been taken by the filter. Those that
do not fit are dropped and counted as candidate drops.

The filter takes the two oldest entries of the candidate queue in each cycle
(c0, then c1). A candidate is a duplicate when it equals a valid entry of the
32-entry recent-line filter or of the output queue, and c1 also when it equals
c0. Duplicates are dropped and counted as filter drops. The others are
accepted, in order.

The lines to send in a cycle are the output queue's entries, oldest first,
followed by the accepted candidates. The request registers are loaded with the
first k of them, where k is the smallest of 2, the credit count and the number
of lines: lane 0 takes the first and lane 1 the second. The rest enter the
4-entry output queue in order, and accepted candidates that no longer fit are
dropped and counted as output drops. An accepted candidate that reached the
request registers or the output queue enters the filter, which then replaces
its oldest entry (a filter of 32 entries written in turn).

``pf_valid[i]`` is high in the cycle after lane i was loaded, and
``pf_addr0`` or ``pf_addr1`` then carries the line with six zero offset bits.
An address lane that is not loaded holds its last value. An uncontended call
in cycle n thus makes its first request in cycle n+6, within the bound of 7
cycles.

Credits
~~~~~~~

The credit count starts at 8 after a core reset. At the end of each cycle it
becomes ``min(8, count - k + r)``, where r is the number of bits set in
``cr_return`` in that cycle. Credits beyond 8 are ignored and each is counted
as a credit excess. A core reset also empties the L1I prefetch queue's entries
for this link, because the link resets as a whole (see the integration notes).

Init sweep
----------

After each core reset the init sweep writes a zero tag row to every row of
both tag SRAMs, one row a cycle in both banks at once, rows 0 to 255, in the
256 cycles after the reset ends. The status bit is set from the reset through
the last of those cycles. The data SRAMs are not written, since a slot
is read only through a valid tag. While the sweep runs, events update the
stack and the checkpoint queue and are counted, but no lookup, walk or training
operation starts. The status register shows the sweep.

Resets
------

Each clock domain has its own reset, active low, asserted asynchronously and
released through a two-stage synchronizer of its own domain. Control state is
reset synchronously from the synchronized reset. Data registers (stack frames,
saved frames, queue contents, row registers, held ring data) have no reset. In
test mode the internal resets follow the reset pins directly.

Core reset (``rst_core_n`` low). From the first clk_core edge after the
synchronized reset is asserted until it is released: events and credit returns
are ignored, ``pf_valid`` is low, the stacks are empty, the checkpoint, training,
candidate and output queues, the write buffers, walks, filter and row registers
hold nothing, the credit count is 8, the registers hold their reset values and
the counters are zero. The data SRAMs keep their contents, except that a write
granted in the first cycle of the reset still completes. The tag SRAMs' row 0
is written with zeros in every cycle of the reset, because the sweep's address
and write enable are kept free of the reset to keep the SRAM pin paths short.
When the reset is released, the init sweep runs. A ring access to a core register during the core reset is
answered with an error (see below).

The address registers of the two lanes have no reset. At the first clk_core
edge at which the synchronized core reset is high they are loaded as at any
other edge, with the k lines formed in the cycle that the edge ends from the
output queue, the candidate queue's two oldest entries, the filter and the
credit count as they were before the reset: lane 0 takes the first line if k
is 1 or 2, and lane 1 the second if k is 2. ``pf_valid`` is low from that
edge on, so these lines are not requested. At the later edges of the reset
the queues are empty and k is 0, so each lane holds its line through the
reset and the init sweep until the next cycle in which it is loaded.

Ring reset (``rst_ring_n`` low). The ring node's control state clears:
``ring_out_valid`` is low, frames on ``ring_in`` are ignored, and any response
in the node is lost. The core keeps its registers and counters. The node closes
the core side of the handshake before its next core access (section
"Configuration ring").

Configuration ring
------------------

The node keeps one frame stage on clk_ring. A frame arriving on ``ring_in`` in
cycle r leaves on ``ring_out`` in cycle r+1, unless the node takes it. The frame
layout and the register map are in the interface document.

A request frame with a nonzero hop count is forwarded with the count
decremented. A request with a hop count of 0 is for this node, and the node
takes it. A response frame is forwarded unchanged.

- A request for the identification register is answered by the node itself:
  its response leaves in cycle r+1 in the request's place.
- A request for any other address while the node is busy (an access in
  progress or a response waiting) is returned in cycle r+1 in its own place
  with status busy. The node's own access is not disturbed.
- A request for a core register while the core is in reset, as the node sees
  it through its synchronizer, is answered with status error in cycle r+1.
  Every address other than the identification register's, listed or not, is a
  core register for these rules. The node sees a core reset up to one
  clk_core cycle plus three clk_ring cycles after ``rst_core_n`` falls. A
  request that it starts before then is answered with status error once it
  does. The node sees the core leave its reset up to three clk_core cycles
  plus three clk_ring cycles after the core's first cycle out of reset, so an
  access in the first cycles after a core reset may be answered with either
  status OK and the register's value or status error.
- Any other request starts a core access. The node loads the held request
  (write bit, address, data) and raises its request line. The core, through a
  two-flop synchronizer, performs the access in one clk_core cycle, loads the
  held response (data and status) and raises its acknowledge. The node, through
  a two-flop synchronizer, takes the held response, lowers its request and
  prepares the response frame. The core then lowers its acknowledge, and the
  node takes no new core access until it has seen the acknowledge low. A
  request for a core register that arrives after the response has left but
  before the acknowledge is seen low is held and started then, and is not
  answered busy. A response has left once it is on ``ring_out``, so a request
  that arrives in that cycle is held as well.
- A prepared response leaves on ``ring_out`` in the first cycle in which no
  frame is being forwarded. A forwarded frame always goes first.
- If the node sees the core in reset while it waits for the acknowledge, and
  the acknowledge is not seen in the same cycle, or while it holds a request,
  it lowers its request or drops the held one and prepares a response with
  status error. This is an abort.
- After a ring reset or an abort the core may still answer a request that the
  node has dropped, so the node closes the core side before its next core
  access. Once it sees the acknowledge of any earlier close low, it raises
  ``close_request``, which the core sees through a two-flop synchronizer.
  While the core sees it, the core starts no access and holds its acknowledge
  low, and it returns it as ``close_acknowledge``. The node lowers
  ``close_request`` once it sees the acknowledge, and the close ends when the
  node sees the acknowledge low again. A request for a core register that
  arrives during the close is held and started in the cycle after the close
  ends, and is not answered busy. An acknowledge that the node takes is
  therefore always for its own request.
- The held request changes only as the request line rises, since until then
  the core may still perform a dropped request from it. A request that waits
  is kept in a register of its own, and a response keeps the write bit and
  address of the request that it answers.

The response to an access started at once is on ``ring_out`` at most three
clk_core cycles plus four clk_ring cycles after the end of the cycle in which
the request arrived. A held request adds its wait for the acknowledge to be
seen low, at most three clk_core cycles plus four clk_ring cycles after the
previous response was taken. A request that arrives in the first cycle after
a ring reset is started at most four clk_core cycles plus twelve clk_ring
cycles after ``rst_ring_n`` rises, or six clk_core cycles plus eleven clk_ring
cycles if that is later. After an abort, a held request is started at most
six clk_core cycles plus nine clk_ring cycles after the abort, or after the
core's first cycle out of reset if that is later. Each forwarded frame adds one
clk_ring cycle, and a stopped core clock adds the time it is stopped.

The ring controller keeps at most one request outstanding on the whole ring,
and the response ends it. A second request is answered busy, not lost.

A write to a core register that is in flight when either reset is asserted
takes effect whole or not at all, because the held request is not reset and the
core performs the access in one cycle. A read in flight returns the value from
before the reset or status error, and a held read may also return the value
after the reset. Only the handshake's control registers and the synchronizers
are reset.

Registers and counters
----------------------

The register map is in the interface document. Registers take effect in the
cycle after the core performs the write. Each enable and the threshold and
depth are read in the cycle in which they are used (the threshold in the cycle
in which a row register is used). Undefined bits of CTRL, TUNE and STATUS read
as 0. An error or busy response carries the request's data for a write and 0
for a read. Counters are 32 bits wide, count up by the number of events in a
cycle (a credit excess may count 2) and wrap. They are read only.

Clocks, scan and clock gating
-----------------------------

clk_core runs at 800 MHz (1.25 ns), or at 1 GHz (1.0 ns) in the 1 GHz grade,
and clk_ring at 100 MHz (10 ns), with no phase relation. The only paths between them are the ring handshake and the
synchronizer of the core reset into the ring node. The handshake makes no
assumption on the ratio of the two clocks, so the core clock can be slowed
(for frequency scaling) to or below the ring clock and every ring access still
completes with the right value. In scan shift mode both
clocks run at 100 MHz with ``scan_en`` high. All flip-flops but the reset
synchronizers' are scan flip-flops in 16 chains, the clk_ring flip-flops on
their own chain. Every clock gate's test enable is ``scan_en``, so every
flip-flop shifts. ``scan_out`` is low while ``test_mode`` is low.

Floorplan
---------

The outline is a rectangle twice as wide as it is tall, with its long axis
west to east, sized for 50% starting utilization. Synthesis with 40-frame
stacks gives 6,922 um2 of cells, and swapping 12,533 flip-flops for scan
flip-flops adds 0.073 um2 each, so the scan netlist takes 7,837 um2. With the
macros' 12,640 um2 (eight 16.72 x 84 um and two 16.72 x 42 um SRAMs) the core
must hold 40,954 um2, which gives a core of 286.20 x 143.10 um (5,300 sites
by 530 rows), inside a die with a 2.16 um margin. The die is 290.52 x
147.42 um (42,828 um2), and the specification's limits hold it to at most
42,900 um2 from RTL freeze on, so the outline does not grow.

The SRAMs stand in one band across the middle of the core, 84 um tall, with
about 30 um of rows above and below it for the west-to-east flow. Bank 0 lies
west of bank 1. Every SRAM has its pins on its west edge (M4), so the data
SRAMs stand in mirrored pairs (MY then R0) that face a shared channel, and each
tag SRAM faces a channel of its own bank. A data channel faces 2 x 267 pins,
and after the first level of the way select about 280 nets leave it upright,
which at half of the tracks of M3, M5 and M7 need 8.7 um. With the 1.08 um
halos a data channel is 10.8 um wide. A tag channel faces 139 pins and passes
about 80 nets, so it is 6.48 um wide. The band takes 10 x 16.72 um of SRAMs,
four data channels and two tag channels, 223.4 um in all, and leaves 62.8 um
of the width. Half of that lies west of the band for the intake and its two
position stacks, 30% between the banks for the walker and training, and the
rest east of bank 1 for the filter and output. Soft blockages keep the placer
out of the channel mouths and hold the channels to 45% of cells.

Spare cells
~~~~~~~~~~~

The base holds a pool of spare cells, so that a functional ECO can be made in
metal alone and the base can go to tapeout ahead of it. The pool is derived
from release 1.1's recursion-stop edit, which used 20 scan flip-flops, 15
inverters and 55 other gates in the places below, plus one more change of the same
size anywhere in the logic:

================================  ==========  =========  =======================================
share of release 1.1's edit       flip-flops  inverters  gates
================================  ==========  =========  =======================================
walker, south of bank 0           11          none       36 XOR2, 8 AND5, 2 AND2, 2 AOI22, 2 OR2
lookup's pipeline, in the intake  9           6          none
wire from the intake to walker    none        9          none
training compare                  none        none       2 AND4, 1 NAND2, 1 AND2
ring node                         none        none       1 OR2
one more change anywhere          20          15         55 of any common function
================================  ==========  =========  =======================================

The walker's share is held in one hop island beside the hop registers, where
the room for ECO cells of release 1.1 now lies. It also holds the ten
inverters that drive the lookup's index from the intake to the walker, at the
wire's far end, and four buffers for hold repair. The ECO flow's hold repair
takes these and the regular islands' buffers, or pairs of their inverters, for
the ECO's paths that miss its hold target at FF (Matariki-CGP recursion-stop
ECO, section "Hold repair"). The rest comes from regular
islands that cover the standard-cell area on a grid of 8 by 4, on a pitch of
35.8 um in both axes (the core's width over 8 and its height over 4). Each
regular island is placed on the free box nearest its grid point, moved by at
most 0.6 pitch in x and in y to clear the SRAMs and their halos, and so it
stands in a channel, or beside a tag SRAM, where its point falls on an SRAM.
By count, a change of release 1.1's size finds its 20 flip-flops in the seven
islands nearest it, its 15 inverters and buffers in the five nearest and its
55 gates in the five nearest, all within about 1.5 pitches. By type, the seven
nearest islands give 14 NAND2 and 14 XOR2 and 7 of each other gate type, so a
change that needs more of one type takes them from further islands, or builds
the function from the types at hand.

=====================  =======  ====================================================
type                   regular  hop
=====================  =======  ====================================================
SDFHx1_ASAP7_75t_L     3        12
INVx2_ASAP7_75t_R      2        10
BUFx2_ASAP7_75t_R      1        4
NAND2x1_ASAP7_75t_R    2
NOR2x1_ASAP7_75t_R     1
XOR2x2_ASAP7_75t_R     2        36
AOI22x1_ASAP7_75t_R    1        2
OAI22x1_ASAP7_75t_R    1
AND2x2_ASAP7_75t_R     1        2
OR2x2_ASAP7_75t_R      1        2
AND4x1_ASAP7_75t_R     1
AND5x1_ASAP7_75t_R     1        8
cells                  17       76
=====================  =======  ====================================================

The 32 regular islands and the hop island hold 620 spares. Every spare input is
held low by a TIELOx1_ASAP7_75t_R, one ahead of every two spares in a row and
at the start of each row, so that each tie net stays a few sites long in the
crowded rows north of bank 0, where a tie net for a whole island row
overflowed the global route. Spare outputs are left open. With its 358 tie
cells the pool is 978 cells, under 2% of the placed cells. Spare flip-flops are
scan flip-flops in the core scan chains, with their clock pins on clk_core
itself, so that the tree builder hangs them on ungated leaves: an ECO
flip-flop is loaded in every clk_core cycle, as the recursion stop's are. A
metal-only change then alters neither the tree nor a chain. The ring node's
share is one gate, so there are no spares on clk_ring.

A regular island is 5.4 um wide, its spares one site apart. The hop island is
10.8 um wide, with one cell's width free beside each spare, because most of
its pins take a new wire in the ECO. The regular islands are placed ahead of
the first global placement, and their flip-flops are stitched into the chains
with every other flop. The hop registers move by up to 30 um between the first
and the main global placement, so the hop island is placed after the main
global placement, on the free box nearest the centre of the 18 hop index
registers (within 15 um in each axis; the flow stops if there is none), and
each of its flip-flops goes into the nearest clk_core chain link. Islands are
fixed, and legalization moves the logic off them. The floorplan check holds
every island to its kit and its place, every spare flip-flop to an ungated
clk_core leaf (buffers alone between the pin and the port), and on the base
every spare input to a tie and every spare output open
(``make check-floorplan``).

Pins lie on the edges named in the interface document: events west, requests
and credits east, and the ring, test, clock and reset pins north, with
clk_core at the middle of the north edge. Signals use M2 to M7.

.. figure:: cgp_units.png

   The routed base revision's cells by unit: intake red, walker yellow,
   training green, the banks' logic blue, the rest of the table purple,
   candidate queue orange, output cyan, registers magenta and ring node lime,
   with repair, clock and hold buffers grey and the SRAMs light grey
   (``make unit-picture``; ``make layout-picture`` draws the placed design
   the same way into cgp_placed.png).

.. figure:: cgp_layout.png

   The routed base revision with its signal wires (``make routed-picture``).

Clocks
------

clk_core has one tree of BUFx12 buffers, from the middle of the north edge,
for about 12,400 flip-flops and the clock gates, bounded to 40 ps of skew. The
tree's wires are estimated with M5's resistance. The SRAMs' clock gates are a
group of their own, built after the register tree and balanced among
themselves, whose clock arrives at the SRAMs' clock pins 45 ps ahead of the
registers' mean (section "SRAM clock gates"). At the first tree,
with the SRAMs level with the registers, paths out of the SRAMs had 157 ps of
setup slack at the slow corner and paths into them 246 ps, and hold into the
tag SRAMs missed by 5 ps at the fast corner, so the offset evens the two setup
slacks and clears that hold. clk_ring has a tree of its own for the ring node's
flip-flops. Skew and insertion delay of both clocks are reported at the slow,
typical and fast corners by ``make clock-report``, with the mean arrival of
each clock gate's branch.

The scan chains are stitched after the first global placement and stitched
again once the tree stands, before timing repair: each chain keeps its
flip-flops and ports and runs through them leaf by leaf, so that a shift path
rarely crosses between clock-gate branches. This cut the scan inputs that
missed hold at the fast corner before repair from 1,121 to 96 (run record
"Hold repair at its cause: scan chains along the clock tree's leaves").

SRAM clock gates
----------------

Each SRAM's clock pin is driven by a clock gate of its own, so that the SRAM is
clocked only in the cycles that read or write it. The gate stands in the SRAM
wrapper behind the wrapper ``cgp_sram_clock_gate``, and the bank forms its
enable. The kit's SRAM models charge 1.345 pJ on each edge of the clock pin,
for both sizes and whatever ``ce_in`` does, so an ungated SRAM draws 2.69 mW
on its clock pin at 1 GHz.

Gate
~~~~

The clock pin is a 25 fF load. At SS an ICGx1 drives it with about 184 ps of
delay and a transition of 357 ps, above the library's limit of 320 ps and
outside the SRAM model's tables, which end at 227 ps. The gate is an RVT
ICGx5, which at 23 fF and a 10 ps input transition gives 59 ps of delay and a
74 ps transition at SS in the library's tables. On the routed layout the
sign-off's timing at SS gives 63 to 67 ps of rising transition at the ten
SRAM clock pins, within both limits. The larger DC variants drive the pin
faster but need about 107 ps of enable setup against 60 to 68 ps, and load the
tree with 5.6 fF each against 2.1 fF. Each gate is placed beside its SRAM's
clock pin, just outside the macro's halo, so that the gated net is a few
micrometres long.

Enable
~~~~~~

The arbiter in the bank has fixed priority: sweep, lookup, hop of thread 0,
hop of thread 1, training read, then the oldest buffered write. Each grant is
its request with every request above it low, so exactly one request is
granted in every cycle that has one. A sweep writes the tag SRAM alone. The
gates' enables are therefore formed from the requests, ahead of arbitration:

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - SRAM
     - gate enable
     - ``ce_in``
   * - tag
     - sweep, lookup, either hop, training read or a buffered write requested
     - sweep, or any read or write grant
   * - data way w
     - no sweep, and a lookup, hop or training read requested or the oldest
       buffered write is to way w
     - any read grant, or the write grant with the oldest write to way w

The OR of the grants equals the OR of the requests, and the read grants
together equal the read requests with no sweep. Both sides are formed in the
bank from the same request inputs and write buffer state, so each gate enable
equals its SRAM's ``ce_in`` for every value of those signals, in every cycle,
in reset and in both scan modes, and in the ECO revision, whose stop flag
masks a hop request in the walker before it reaches the bank. The sweep
request is the init sweep's busy flag, which is set in every cycle of a core
reset, so the tag gates are open through a reset, as the row 0 write in reset
needs, and the data gates are shut. The requests come from registers through
at most a few gates (the training read request also depends on the write
buffer's count), and no grant is on an enable's path.

In simulation each SRAM wrapper compares the two at every clk_core edge and
stops the run with an error where both are known and differ, and also where
the gate passes a clock edge while ``ce_in`` is low in function. An unknown
value on either side is left to the four-state run, which checks that no
control output is unknown after reset. Every testbench run on the RTL executes
both checks, at both periods. The sign-off's mutant runs simulate a netlist
elaborated from the RTL, which leaves simulation-only code out, so they do not.
``make sram-gate-enable-case`` shows the checks stopping the training run on a
copy of the RTL whose data gates open for every buffered write, and on one
whose gates are always open.

Timing
~~~~~~

The SRAM group of the clock tree is built through the gates and keeps its
arrival at the SRAMs' clock pins 45 ps ahead of the registers' mean (section
"Clocks"), so the read paths and the hold of the SRAMs' inputs stay as they
were. The gate's own clock pin arrives earlier by the gate's delay, about
60 ps at SS. An enable launched by a request register at the registers' mean
arrival must therefore settle the gate's setup before that earlier edge one
period later. At SS and 1.0 ns the budget for clock to output, logic and wire
is 1000 ps less 45 ps of group offset, 60 ps of gate delay, about 65 ps of
gate setup and 38 ps of setup uncertainty, about 790 ps, against about 100 ps
of logic. ``ce_in`` stays wired to the SRAM, and its own setup of 50 ps at the
SRAM's clock pin is timed as before.

Test
~~~~

The gate's test enable is ``scan_en``, as for every other clock gate. In scan
shift the gates are open and every SRAM is clocked in every shift cycle, as
without the gates, so ``ce_in`` and ``we_in`` follow the shifted state and the
SRAMs' contents are undefined after a scan test, so a core reset and its
init sweep must follow one (integration notes, section Test). In capture, with
``scan_en`` low, each gate follows its enable as in function. The gates'
latches are not on a chain, and the SRAMs are not tested by scan, so a fault
that holds a gate's enable low is not seen by a scan test.

Saving
~~~~~~

On the workload the SRAMs are enabled in 43 to 48% of cycles in bank 0 and
52 to 59% in bank 1, 49.9% on average (``make sram-duty``, the same at both
periods). Gating saves about half of the clock-pin energy, 10.8 mW at 800 MHz
and 13.5 mW at 1 GHz. These figures, like every power figure of the block,
are estimates that rest on the kit model's clock-pin energy. A real SRAM's
model may charge its clock pin less in cycles where it is not enabled, and
gating would then save less. The block's power on the workload is given in
the README for each release, by group and by unit (``make power-groups``).

Power recovery
--------------

Besides the SRAM clock gates, three steps recover the logic's own power at
1 GHz. Their figures are in the run record "Power recovery at 1 GHz".

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Registers that hold through a feedback multiplexer take their clock pin's
energy in every cycle. Where the power report showed a group worth at least
0.02 mW at 1 GHz, from its flip-flops' power and the duty of its load
condition on the workload (``scripts/hold_registers.py``), the group is
clocked through a gate of its own:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - registers
     - bits
     - gate enable
   * - output lane 0 and lane 1 lines
     - 2 x 42
     - a line sent on the lane
   * - output filter valid bits
     - 32
     - reset, or a line kept in the filter
   * - event counters 3 to 12 and 14 to 16
     - 32 each
     - reset, or an increment held for the counter
   * - event counters 0 to 2 and 13, upper 24 bits
     - 24 each
     - reset, or a carry out of the low byte

The four busiest counters (events, calls, returns and filter drops) count in
31 to 100% of cycles, so only their upper bits are gated. The output queue's
lines are loaded in every cycle past the queue's count and are not gated. The
lane gates' enable comes from the send decision, late in the cycle, and the
layout closes it with the rest. Each new gate behaves as the multiplexer did,
cycle for cycle, so the registers' values are unchanged.

Recovery pass
~~~~~~~~~~~~~

After timing repair on the router's wires, a recovery pass returns cells to
smaller sizes and higher threshold voltages where setup slack at SS allows.
The ECO revision adds about 30 ps on its paths and cannot resize a base cell,
so the pass leaves alone the fan-in of every register of the walker, of the
training unit and of the identification value's bit 1, and the fan-out of the
walker's registers, about 9,000 cells. Those cells keep the sizes that closure
gave them, and their paths keep their slack.

Clock gate placement
~~~~~~~~~~~~~~~~~~~~

A clock gate's clock runs 69 to 141 ps ahead of its registers' at SS, and its
enable loses that time. Moving each gate to the centre of its flip-flops
before the tree was tried and left that figure as it was (68.8 to 141.7 ps),
because the time is the insertion of the branch below the gate, which the
spread of its flip-flops sets: a checkpoint's 92 flip-flops span about 200 um
and a stack frame's 73 span about 160 um. The move is not kept.

Synthesis
~~~~~~~~~

Synthesis maps for 1.25 ns, as before. Mapping for 1.0 ns would size cells
and swap threshold voltages across the block ahead of placement, where the
repair after the clock tree does so only on the paths that the placed design
needs. The synthesized netlist has 43,689 cells. The routed layout has 55,851
placed cells, within the ceiling of 100,000, of which 11.3% are SLVT, within
32% (``make layout-report``). By unit the training unit comes nearest its
budget, at 32.0%.

Power
-----

The grid has M1 and M2 rails on every row, straps on M5 (5.4 um pitch), M6
(10.8 um) and M7 (21.6 um), and a mesh on M8 and M9 (21.6 um), which carry no
signals. Each SRAM's M4 supply pins are reached by M5 straps over the SRAM
at a 2.16 um pitch. The block's supply pins are its M9 straps. For the static
drop, the supply bumps stand over the M9 straps on a grid of 43.2 by 48 um for
each rail, with the VSS bumps half a pitch east of the VDD bumps, and each
16 um bump feeds its strap at three points. The limit is 3% of the supply on
each rail at the slow corner, with each instance's power on the workload. An
SRAM's power there is its Liberty power (clock pin, other pins and leakage)
plus its stated power of 2.0 mW for a data SRAM and 1.2 mW for a tag SRAM (2.5
and 1.5 mW in the 1 GHz grade).

1 GHz grade
-----------

Release 3.0 lays the base revision out again and closes it at 1 GHz. The new
layout keeps release 2.0's RTL, synthesized netlist, outline, pins, pin order,
SRAMs and spare pool, while its placement, clock tree, repair and M5 straps
are its own. Both grades are signed off on this one layout. The 800 MHz grade
keeps the requirements' targets, and the 1 GHz grade has clk_core at 1.0 ns
with the same slow corner (SS, 0.63 V, 100 C, 5% OCV), uncertainties (38 ps
setup, 8 ps hold) and modes. The ECO revision is a metal-only edit of this
layout, and its frozen check holds this layout's grid, clock tree, pins and
base layers.

The logic behaves the same cycle for cycle of clk_core at both grades, so the
bench's cycle figures hold at both: one event a cycle, two lines a cycle at
peak, the first request 6 cycles after the call and a hop every 3 cycles.
clk_ring stays at 10 ns, so the ring handshake's steps on clk_ring span ten
clk_core cycles each at 1 GHz against eight at 800 MHz, which section
"Configuration ring" allows. The bench's ring runs pass at both periods.

The ECO revision is signed off at both grades too, as ``cgp_eco`` and
``cgp_eco_1g``, on its one edited layout. Its 1 GHz timing through the taken
spares and every net whose pins changed is also reported by
``make eco-timing-report-1g`` (run record "Release 3.0").

Constraints
~~~~~~~~~~~

``constraints/cgp_func_1g.sdc`` sets the clk_core period to 1.0 ns and reads
the functional constraints of the 800 MHz grade. The port budgets keep their
absolute times (events 500 ps, credits 560 ps, requests 625 ps, ring 4 ns),
because the neighbours' delays do not depend on this block's clock. The bound
on the reset pins and on both directions of the ring handshake stays at one
clk_core period, so it tightens from 1.25 to 1.0 ns. These bounds are
maximum delays between unrelated clocks and carry no clock uncertainty. The
handshake's proof is unchanged by this. The held request and response are
loaded at least one cycle of their own clock before the request or
acknowledge rises, and are read only after two more edges of the other clock,
so any bound of one clk_core period or less leaves them stable when read. The
shift mode is the same for both grades.

Synthesis still maps for 1.25 ns, so the synthesized netlist is exactly that of
release 2.0. The ECO revision's edit names gates of that netlist. The layout
is closed at 1.0 ns by the timing repair after the clock tree and after global
routing, which sizes cells and swaps their threshold voltage. Where that
repair rebuilds a gate of the recursion compare under a new name, the edit
finds its net again by its fan-in, and the netlist proof checks the result.

Failing paths and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's routed layout, repaired for 1.25 ns and timed at 1.0 ns with
extracted wires at SS, missed setup by up to 171.3 ps at 4,110 endpoints (run
record "Release 3.0", ``make class-report``). The failing endpoints fall into
five classes by the unit of the capturing register. Paths that start or end
at an SRAM rest on its typical-only timing view with 10% derates, so their
slacks are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 36

   * - class
     - at 1.0 ns on release 2.0
     - cause
     - fix and result on release 3.0
   * - intake
     - 2,601 endpoints, worst -122.5 ps
     - The frame clock gates' enables run from the stack's top pointer through
       the checkpoint select, with 874 ps of logic in LVT cells sized for
       1.25 ns. The gate's clock arrives 166 ps before the top register's,
       because the gate is a sink high in the tree and its frame's flip-flops
       hang below it.
     - Sizing and SLVT on the enable logic cut it to 683 ps, clock to output
       included. The gates stay where the tree puts them, and the enable
       bears the branch's insertion (163 ps). Worst +82.0 ps: the gate's
       clock at 1182.7 ps, less 49.5 ps of setup and 38 ps of uncertainty,
       plus 15.1 ps of common clock path, against an arrival of 1028.4 ps.
   * - candidate queue to output
     - 503 endpoints, worst -147.7 ps
     - The credit return input keeps its 560 ps budget, so the credit counter
       and the request select have 402 ps less the setup, where LVT cells
       sized for 1.25 ns took more.
     - Sizing and SLVT. Worst +44.8 ps.
   * - table
     - 578 endpoints, worst -139.3 ps
     - The training pipeline's row index fans out to both banks' write
       buffers and counters across the SRAM band, in LVT cells.
     - Sizing, buffering and SLVT. Worst +47.1 ps.
   * - table to candidate queue
     - 340 endpoints, worst -171.3 ps
     - The training pipeline's row index selects the offered line, which
       runs from between the banks to the candidate lines south of bank 1
       over some of the longest wires of the block.
     - Buffering and SLVT. Worst +52.4 ps.
   * - registers
     - 88 endpoints, worst -146.6 ps
     - The register read and the counters' update are deep selects in LVT
       cells. The held ring request into the response data took 1,114 ps
       against the 1.0 ns crossing bound.
     - Sizing and SLVT. Worst +46.5 ps, and the crossing path takes 908 ps
       (+75.5 ps against its bound, and +37.5 ps even with the 38 ps of
       clk_core's uncertainty taken off).

No class is limited by logic depth. Each met with at least 44 ps once its
cells were sized for the period, so no RTL change was made. No path needed
a unit region, useful skew or a move of the clock gates in the tree.

Two changes to the flow came with the new target. At 1.0 ns the cells near
bank 0's south-west corner, where the intake's west and south parts meet and
their wires turn, grew until two gcell edges there overflowed in global
routing. A partial blockage holds that strip west of the band to 50% of cells,
and global routing then has no overflow. The flow also frees ``scan_en``, so
that hold repair sees the shift paths, and under the 1.0 ns crossing bound its
path into the clk_ring flip-flops' scan enables missed setup by 37 ps. No
sign-off mode has that path, since ``scan_en`` is a constant in both, so the
flow's constraints drop its setup check and keep its hold. The chip changes
``scan_en`` between shift and capture only with both clocks stopped, as the
integration notes state, so no grade puts a timed path through it.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells may be at most 32% of the block's cells. Each unit is held to the
same share, so that the block stays within it whatever the units' sizes. The
repair takes SLVT only where a path needs it. The layout report
(``make layout-report``) gives the share of the block and of each unit.
Synthesis names only the flip-flops and the instantiated cells by unit. Every
other cell counts in the unit of the first named cell found among its loads,
through unnamed cells if need be, so a repair buffer that drives two units
counts in one of them. A cell on a clock net without a unit's name counts as
the clock tree's, and a cell that reaches only ports counts under ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - unit
     - budget
     - 2.0 at 1.25 ns
     - 3.0 at 1.0 ns
   * - intake
     - 32%
     - 1.7%
     - 15.4%
   * - walker
     - 32%
     - 0.0%
     - 3.6%
   * - training
     - 32%
     - 2.6%
     - 24.8%
   * - banks
     - 32%
     - 1.5%
     - 20.0%
   * - candidate queue
     - 32%
     - 3.0%
     - 30.1%
   * - output
     - 32%
     - 0.2%
     - 10.3%
   * - registers
     - 32%
     - 0.8%
     - 13.8%
   * - ring node
     - 32%
     - 1.6%
     - 3.1%
   * - clock tree
     - 0%
     - 0.0%
     - 0.0%
   * - block
     - 32%
     - 1.4% of 53,775
     - 15.2% of 55,846

The candidate queue comes nearest its budget, because its lines are loaded
from the table through the longest wires in the block. The clock tree's
buffers stay LVT, so that its insertion does not depend on the repair's
choice of threshold voltage.

Clock trees
~~~~~~~~~~~

The trees are built as for the 800 MHz grade, with LVT BUFx12 buffers bounded
to 40 ps of skew, wires estimated on M5, and the SRAM group 45 ps ahead of
the registers' mean. The targets stay the same in picoseconds at 1.0 ns, since
the uncertainty is unchanged. The registers' spread at SS is held within
45 ps, the clock gates' branches within 40 ps of one another, and the mean
insertion near release 2.0's (294.7 ps at SS), which the chip's clock tree
takes from the timing views. A clock gate is a sink of the tree above its
branch, so its clock arrives earlier than its registers' by the branch's own
insertion, about 160 ps at SS. Each gate's enable must arrive that much
earlier as well, and the repair sizes the enable logic for it. The measured
insertion and spread at SS, TT and FF are in the run record "Release 3.0".

Hold at FF is repaired with 10 ps in hand on the router's wires, as at
800 MHz, in both modes and at every port, the credit and event inputs with
their 0 ps minimum delay included. The faster cells that setup repair adds
make some short paths shorter, and hold repair pads them where they miss.
The routed layout has 1,215 hold buffers against release 2.0's 2,321. Before
repair, 145 endpoints missed hold at FF after the tree against 424 in release
2.0, and 20 of them were scan inputs against 306, which accounts for most of
the difference. Why fewer scan links missed on this tree was not traced. The
sign-off's hold check, one corner at a time on extracted wires, gives at least
8.4 ps at FF in both modes.

Static drop
~~~~~~~~~~~

At 1 GHz the cells switch 1.25 times as often as at 800 MHz, and the SRAMs
are taken at 2.5 mW (256x128) and 1.5 mW (256x64). With release 2.0's grid the
drop on VDD was 3.12% (19.6 mV), at the output logic east of bank 1, where up
to 4 mV of it built up along the M1 and M2 rails on the way to the M5
straps 10.8 um apart. The M5 straps now stand 5.4 um apart, which halves the
rails' run to a via stack and doubles the stacks down from M5. The drop is then
2.71% (17.0 mV) on VDD and 2.33% on VSS, worst at bank 1's tag SRAM. These
figures rest on the SRAMs' stated power, so they are estimates. The
straps take twice as many of M5's tracks as before, and the channels still
route without overflow. The layers are those of the 800 MHz grade: M8 and M9 carry
the supply alone, and M5 to M7 carry straps beside signals.

RTL freeze
----------

The RTL was frozen at commit f603561, with 40-frame stacks, on a core of
286.20 x 143.10 um inside a die of 290.52 x 147.42 um. From then on an RTL
change needs a reason from a report, a review or a failing test, and keeps
the outline and the pins.

The base revision is the database that commit b4c85d0 builds from this RTL:
its whole sign-off from a fresh clone gave SIGNOFF PASS (run record
"Clean-checkout sign-off of the base revision"). The ECO revision starts from
that routed database, and the base's RTL, testbench and flow scripts stay as
they are, so that ``make`` builds it again.

Release 3.0 lays the base out again from the same RTL and the same
synthesized netlist, closed at 1 GHz on the same outline, pins and spare pool
(section "1 GHz grade"). The ECO revision's edit is taken onto that layout's
spares, as it was onto release 2.0's.

Release 4.0 changes the SRAM wrappers, the bank, the output and the
registers after the freeze, for a reason from the power report. On release 3.1's workload at 1 GHz the SRAMs
drew 51.6 mW of the block's 64.19 mW, and 26.9 mW of that was their clock
pins' energy in every cycle, whether the SRAM was enabled or not (section
"SRAM clock gates"). Function, cycle timing, ports, outline, macro places,
pins, grid and spare pool stay. The new RTL is synthesized again for 1.25 ns,
as before (section "Power recovery"). The ECO revision's edit no longer
names the synthesized netlist's generated nets, so that it can be taken onto
each new layout's spares; on the candidate layout it does not yet meet 1 GHz
(README).
