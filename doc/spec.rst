=============================
Velvetleaf-MTP specification
=============================

Velvetleaf-MTP is a barrel processor that runs 128 instruction streams. In
every cycle its scheduler may pick one ready stream and send that stream's
next 64-bit instruction down a fixed pipeline. Memory references leave through
one request port to the chip network and come back, in any order, through one
response port. A stream may have up to eight references outstanding, and with
128 streams the block hides memory latency by switching streams rather than
with a data cache. The graph-analytics chip carries 64 of these blocks.

We build the block in two levels on ASAP7 at 800 MHz (1.25 ns). The execution
tile ``mtp_tile`` is hardened once and placed eight times. The top ``mtp``
holds the spine (scheduler, fetch and instruction cache, eight register banks,
network arbiter and response buffer, AXI4-Lite slave) and all 15 SRAM
macros. Both levels are taken to power-virus IR-drop sign-off.

The ports, registers and the outcomes seen at them are specified in the
interface document. The instructions are in the instruction set document.


Streams and groups
==================

Stream ``s`` (0 to 127) belongs to group ``g = s[2:0]`` and is entry
``e = s[6:3]`` of that group. Group ``g`` owns register bank ``g`` in the
spine and tile ``g`` (instance ``g_tile[g].u_tile``). Stream 42
(``0101010``) is therefore entry 5 of group 2. Because the group comes from
the low bits, consecutive streams fall in different groups, and a program
that starts streams 0 to 15 puts two in each group.

A group's bank accepts one issue in any four cycles. With the instruction
loop of 10 cycles (see Pipeline), a single stream can issue at most once in
10 cycles, so one issue per cycle needs at least 10 ready streams, and one
stream per group gives only 8/10 issues per cycle. Sixteen ready streams, two
per group, give one issue per cycle with 6 cycles to spare in each stream's
loop, since each of them then issues once in 16 cycles.


Pipeline
========

An instruction moves through fixed stages counted from its pick, P0. The
table below is the one place where these cycle numbers are fixed, and the
rest of the document refers to its row names. Work in a row is registered at
the end of that cycle.

.. list-table:: Pipeline of one instruction
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Unit
     - Work
   * - P0
     - scheduler
     - Two-level pick among the ready streams of eligible groups. The group's
       bank is marked busy for P0 to P3, the stream is marked in flight, and
       one entry of the group's write queue is reserved.
   * - P1
     - scheduler
     - Read the stream's PC from the scheduler SRAM.
   * - P2
     - fetch
     - Read the instruction word and the line's tag.
   * - P3
     - fetch
     - Compare the tag and load the instruction's fields into the decode
       register. A miss cancels the instruction. A multiply at a step of 8
       extends the bank's busy time to 8 cycles, decided from the opcode
       before the hit is known.
   * - P4
     - bank
     - Read the row that holds ``rs1`` and look ``rs1`` up in the write
       queue. A miss joins or starts a line fill. An instruction that writes
       no register, or was cancelled, returns its write-queue reservation.
   * - P5
     - bank
     - Read the row that holds ``rs2`` and look ``rs2`` up in the write
       queue. Register the ``rs1`` operand, taken from the newest matching
       queue entry or else from its half of the row.
   * - P6
     - bank
     - Register the ``rs2`` operand in the same way, together with the
       decoded fields, in the issue register of the group's half of the
       spine. The bank reads the row of its oldest queued write.
   * - P7
     - tile port
     - That issue register drives ``iss_*`` to the four tiles of its half,
       with a valid bit for the group's tile, which takes them into its input
       register at the end of the cycle. The bank writes the merged row.
   * - P8
     - tile
     - Execute (ALU, shifter, address generation, first multiplier step).
       The outcome is registered next to the port edge. A memory reference
       takes its slot and enters the tile's request queue.
   * - P9
     - spine
     - The spine uses ``wb_*`` straight from the tile's register. The result
       enters the write queue, the next PC is written to the scheduler SRAM
       and the in-flight flag is cleared, all at the end of P9.
   * - P10
     - scheduler
     - The stream can be picked again.

A single-cycle instruction is therefore in flight for 10 cycles, and a
multiply for ``9 + 64/MUL_STEP`` cycles. The operands reach the tile's port
in P7 and the execution slice in P8, eight cycles after the pick, within the
nine that the operand broadcast is allowed. Neither direction has a channel
register. The issue register sits in the spine and drives the tiles' input
registers directly, and the spine uses the tile's outcome register without
registering it again. It has two copies, one for each half of the spine:
the west copy serves tile columns 0 and 1 (groups 0, 1, 4 and 5) and the east
copy columns 2 and 3 (groups 2, 3, 6 and 7). Each copy loads only when one of
its groups issues, taking the ``rs2`` operand from one of its four banks, so
its P7 wires reach no further than the two columns around it. A single
register for all eight tiles drove wires across the whole spine, which missed
setup after routing (run record Setup paths of the routed top). A register on
the return path would lengthen the loop to 11 cycles and leave 5 spare cycles
instead of 6. The tile takes two cycles from port to port, and the interface
document gives its rules.

Nothing in the pipeline stalls. The only stage that can refuse an instruction
is P3, on a cache miss. The instruction is then cancelled, the stream stays in
flight and is attached to a fill at P4, and when the line has been written
the in-flight flag is cleared so that the stream picks the same PC again. Each
instruction that is not cancelled writes its next PC at P9, a multiply
included, because its next PC is known in the tile at P8. The scheduler
SRAM's write port therefore sees at most one write per cycle.


Issue
=====

Readiness
---------

Stream ``s`` is ready when all of these hold:

- its running bit is set,
- it is not in flight,
- it has no synchronizing reference that failed and awaits retry
  (``sts_retry``), and
- its lookahead counter is below 8 (``sts_cnt_full`` clear).

Group ``g`` is eligible when its bank is not busy, its write-queue count is
at least 4 (see Register banks), its tile reports at least 4 free
request-queue entries (see Request path), and it has a ready stream. Each
stream's ready bit and each group's eligibility are computed a cycle ahead
and registered, so the pick reads flops only. A tile changes a stream's
counter and status bits in the same edge as the outcome that reports them,
and the spine's ready flop takes both in the same edge, so the pick never
sees a stream free with a stale counter.

Two-level pick
--------------

A flat round-robin pointer over 128 streams starves streams whose bank is
busy each time the pointer reaches them. With streams 0 to 7, 11, 14 to 18,
20 and 21 ready, for example, the pointer arrives at 14 and 15 just after 6
and 7 have issued, finds banks 6 and 7 busy, and moves on, each time.

We pick in two levels instead. Each group keeps a 16-way pointer over its
entries, which moves only when that group issues. An 8-way pointer chooses
among the eligible groups. At each level the first candidate at or after the
pointer wins, and the pointer then moves to the position after the winner.
After a core reset each group's entry pointer and the group pointer are at 0.
The pick, both pointers and the bank-busy update close in one cycle. This loop
is the block's hardest timing path.

The table follows the example set above. Group 0 holds streams 0 and 16,
group 3 holds 3 and 11, group 6 holds 6 and 14, group 7 holds 7 and 15, and
every other group ``g`` holds ``g`` and ``g + 16``. Suppose that in cycle 10
stream 18 is held back by its lookahead counter.

.. list-table:: Two-level pick with streams 0 to 7, 11, 14 to 18, 20, 21
   :header-rows: 1
   :widths: 12 12 14 62

   * - Cycle
     - Group
     - Stream
     - Why
   * - 0 to 7
     - 0 to 7
     - 0 to 7
     - All banks are free and all entry pointers are at 0.
   * - 8
     - 0
     - 16
     - Bank 0 has been free since cycle 4. Group 0's pointer is past entry 0,
       so entry 2 is next.
   * - 9
     - 1
     - 17
     -
   * - 10
     - 3
     - 11
     - Stream 2 can be picked again only from cycle 12 and stream 18 is held
       back, so group 2 has no ready stream and is passed.
   * - 11 to 14
     - 4 to 7
     - 20, 21, 14, 15
     -
   * - 15
     - 0
     - 0
     - Group 0's pointer wraps to entry 0. Stream 0 has been ready since
       cycle 10.
   * - 16
     - 1
     - 1
     -
   * - 17
     - 2
     - 18
     - Both streams of group 2 are ready now. Group 2 gets its turn as soon
       as the group pointer comes round, because the pointer never passes an
       eligible group, and its own pointer, past entry 0, gives entry 2.

The rate stays at one issue per cycle throughout. In general the group
pointer cannot pass an eligible group, so a group that stays eligible issues
within 8 cycles, and a stream that stays ready issues within 16 issues of its
group. A stream that stays ready therefore issues within 128 cycles, plus one
cycle for each empty slot taken in between, as long as its group is not held
back by its write-queue count or its request queue.

Empty slots
-----------

The AXI4-Lite slave and the fetch unit need cycles on SRAM ports that the
pipeline uses in each cycle at full rate. They get them by asking the
scheduler to leave a pick empty. An empty pick at cycle ``c`` frees the
scheduler SRAM's read port at ``c + 1``, the cache data and tag macros at
``c + 2`` and the scheduler SRAM's write port at ``c + 9``, where that pick's
next-PC write would have come. A line fill always wins and takes two
consecutive slots. A PC access waits for the next cycle without a fill slot.
No pointer moves in an empty slot.

.. list-table:: Users of empty slots
   :header-rows: 1
   :widths: 40 30 30

   * - User
     - Port
     - Slots
   * - PC read (AXI4-Lite)
     - scheduler SRAM read, ``c + 1``
     - 1
   * - PC write (AXI4-Lite)
     - scheduler SRAM write, ``c + 9``
     - 1
   * - Line fill
     - cache data and tag, ``c + 2`` and ``c + 3``
     - 2 per line

The tag sweep after a reset and for an invalidate does not use empty slots.
It holds the pick for 66 cycles instead (see Fetch and the instruction
cache).


Completion
==========

An instruction completes when its stream's in-flight flag is cleared. There
are three ways, and each instruction uses one of them.

.. list-table:: Completion
   :header-rows: 1
   :widths: 36 34 30

   * - Instruction
     - Completion
     - Loop from pick to next pick
   * - ALU, shift, ``LUI``, branch, jump, ``NOP``, ``STOP``, memory reference
       without the wait bit, ``DRAIN`` with no reference outstanding
     - at P9 (``wb_npc_done``)
     - 10 cycles
   * - ``MUL``, ``MULI``
     - with the product on ``wb_reg`` (``wb_reg_done``), ``64/MUL_STEP - 1``
       cycles after P9
     - ``9 + 64/MUL_STEP`` cycles (17 at step 8)
   * - memory reference with the wait bit, ``DRAIN`` with references
       outstanding, synchronizing reference held back
     - from the tracker (``wb_done_valid``)
     - more than 10 cycles

Wait bit and DRAIN
------------------

A load without the wait bit completes at P9, long before its data can
arrive. If the stream's next instruction read the destination, it would read
the old value. A memory instruction with the wait bit set completes only when
the stream's lookahead counter has come back to zero after this reference.
At that point this reference and every earlier reference of the stream have
completed, and all their load data is in the bank's write queue, where
operand reads find it by forwarding. ``DRAIN`` does the same without sending
a reference.

We wait for the counter rather than for the one reference because the
network may reorder responses. Consider a stream that issues ``ld r4`` without
the wait bit and then ``ld.w r5``. If the ``r5`` response came back first and
completed the waiting load by itself, the stream could go on to read ``r4``
while its load was still outstanding. The same happens on an ordered network
when the earlier reference is a synchronizing one that fails and is retried.
Waiting for the counter closes both cases, and the software rule in the
instruction set document stays simple: a load's destination may be used once
a later waiting reference or a ``DRAIN`` of the same stream has completed.

The tracker sends the completion in the same edge in which the last load data
leaves on ``wb_reg``, so the write-queue entry exists when the stream is
picked again.


Register banks
==============

Each bank is one ``fakeram_256x128`` and holds the 32 registers of 64 bits of
its 16 streams (16 x 32 x 64 bits = 256 rows of 128 bits). A row holds two
registers: the row is ``{entry, reg[4:1]}`` and ``reg[0]`` selects the half.
The macro has one port and no write mask, so a write must first read its row.
A bank therefore works in windows of four accesses: the ``rs1`` row at P4,
the ``rs2`` row at P5, a read of the row of the oldest queued write at P6 and
the merged write at P7. That is why a group takes one issue in any four
cycles. Outside these windows the bank reads the oldest entry's row only when
the port is free in that cycle and the next, so a bank without an issue
writes one queue entry every two cycles.

Write queue
-----------

Results and load data wait in a write queue of 8 entries per bank until the
bank writes them. Each operand is looked up in the queue in the cycle of its
row read (P4 or P5), and the next cycle takes the newest matching entry or
else its half of the row, so a stream can be picked again before its result
reaches the SRAM. Writes of one bank reach the SRAM in queue order. No entry
leaves the queue from P4 to P6. An entry for the same register that arrives
between an operand's lookup and its use can only be load data of a load
without the wait bit, which the stream may not read yet (see Wait bit and
DRAIN).

Two kinds of writes share the queue. Results cannot be refused, so each pick
reserves an entry at P0 and the result takes it at P9. At P4 the
reservation is returned for an instruction that writes no register or was
cancelled by a miss. Load data can wait in the response buffer, so it is let
in only against the same count. For group ``g`` the count is::

   count[g] = 8 - entries used - results reserved - responses released to g
              and not yet retired

The size and the threshold follow from two bounds.

- Results. A reservation lives from P0 to the end of P9, which is 10
  cycles. At one issue per four cycles, picks at ``c``, ``c + 4`` and
  ``c + 8`` can hold reservations at once, so three. A multiply at step 16
  returns its product 3 cycles later, at the end of ``c + 12``, and the pick
  at ``c + 12`` reserves in that same edge, so the number stays at three. At
  step 8 the product comes at the end of ``c + 16``, and the bank stays busy
  for the multiply's 8 cycles, so only the picks at ``c + 8`` and ``c + 12``
  join it. At most 3 results are therefore reserved at any time.
- Load data. At most 4 released responses are in transit to one tile (see
  Response path).

Eight entries hold both bounds at once (3 + 4) with one to spare, so a result
never waits for an entry, and load data can still be released to a group that
is issuing. The pick treats a group as busy while ``count[g] < 4``. A pick
and a release in the same edge then still leave at least 2 unclaimed entries,
which lets released load data in ahead of new work. When load data has taken
the entries, the group stops issuing, its bank writes one entry every two
cycles, and the queue drains.


Execution tile
==============

Each tile contains an execution slice (ALU, shifter, iterative multiplier,
address generation) and a reference tracker for its 16 streams. Each
functional port is registered inside the tile next to its port edge. The
spine drives the tile's inputs from its own flops and uses the tile's outputs
in its logic without another register, so a path between the top and a tile
is one cycle from flop to flop across a channel. ``clk``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` are not registered, because a
registered scan enable would itself shift.

The tile executes in P8 and presents its outcome on ``wb_*`` in P9. Results
(ALU, shifter, ``LUI``, link of ``JAL`` and ``JALR``, product) go out on
``wb_reg``, and the next PC on ``wb_npc``. Results of one tile never meet each
other, because the bank spaces issues by four cycles and a step-8 multiply by
eight. Load data does meet results, and results always win ``wb_reg``.

The multiplier
--------------

The multiplier retires ``MUL_STEP`` bits of the multiplier operand per cycle
into a carry-save accumulator, so a 64-bit multiply takes ``64/MUL_STEP``
cycles. Each step resolves its lowest ``MUL_STEP`` bits with a short adder
whose carry goes on to the next step, so no 64-bit carry chain is needed.
``MUL_STEP`` is a parameter of ``mtp_tile`` (allowed 8, 16 or 32) whose
default comes from the package ``mtp_pkg``, and the top instantiates the
tile without overriding it. The spine's bank-busy rule for step 8 reads the
same package value, so the step is changed only there. The step sets the
tile's size more than anything else, so the first synthesis chose the step
that brings the tile nearest 24,000 cells. The package now sets it to 8, and
runs/ records the counts.

A multiply keeps its tile's multiplier busy for ``64/MUL_STEP`` cycles. At one
issue per cycle a tile receives one issue in 8 cycles on average, so the
multiplier can step in at most ``(64/MUL_STEP)/8`` of the cycles. This is the
ceiling on multiplier duty, and the power virus must reach it.

.. list-table:: Multiplier step
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``MUL_STEP``
     - 8
     - 16
     - 32
   * - Cycles per multiply
     - 8
     - 4
     - 2
   * - Loop of a multiply (cycles)
     - 17
     - 13
     - 11
   * - Multiply streams per group for one issue per cycle
     - 3
     - 2
     - 2
   * - Multiplier duty ceiling
     - 1
     - 1/2
     - 1/4

The third row follows from the loop, and step 8 is the case where the
multiplies alone cannot keep the issue rate at one per cycle.

Issue rate of multiplies
------------------------

A multiply's loop, from its pick to the next pick of its stream, follows
from the pipeline and the multiplier. The tile takes the multiply into its
input register at the end of P7, and the multiplier steps from P8 on, one
step a cycle. At step 8 the eighth step is in P15, the product is registered
at the end of P15 and reaches the spine with ``wb_reg_done`` in P16, and the
spine clears the in-flight flag at the end of P16. The stream can be picked
again in P17, so the loop is ``9 + 64/MUL_STEP`` = 17 cycles. The plan,
whose pipeline had two more stages, put it at 19 cycles and the rate of 16
streams at 16/19 = 0.84.

A group's bank sets the other bound. A pick keeps the bank busy until the
group can be picked again four cycles later, and a multiply at step 8
extends that at P3, so the group's next pick comes 8 cycles after a
multiply's pick at the earliest. With eight groups and one pick per cycle,
one issue per cycle needs each group to issue once in 8 cycles on average,
and a group of step-8 multiplies can do exactly that and no more.

A group with ``n`` ready multiply streams therefore issues at most
``min(n/17, 1/8)`` multiplies a cycle at step 8:

.. list-table:: Multiply-only issue at step 8
   :header-rows: 1
   :widths: 22 22 28 28

   * - Streams
     - Per group
     - Group's rate
     - Issues per cycle
   * - 16
     - 2
     - 2/17 = 0.118, below 1/8
     - 8 x 2/17 = 16/17 = 0.94
   * - 24
     - 3
     - 3/17 = 0.176, above 1/8, so 1/8
     - 8 x 1/8 = 1.0

With three streams a group's picks fall at ``c``, ``c + 8`` and ``c + 16``,
and the first stream is ready again at ``c + 17``, in time for the pick at
``c + 24``. At step 16 the loop is 13 cycles and the bank is busy 4 cycles,
so two streams give 2/13 = 0.154 per group, above 1/8, and at step 32 2/11.
Both reach one issue per cycle with 16 streams.

The sustained-issue target (16 ready streams, two per group, ``test=sustain``)
is not a multiply-only case. In its counting window the sustain program runs
a loop of ten ALU, shift and branch instructions (``ADD``, ``XOR``,
``SLLI``, ``SRLI``, ``SUB``, ``XORI``, ``ADDI``, ``BNE``) and no multiply,
so each stream's loop is 10 cycles and two streams give 2/10 = 0.2 per
group, above 1/8. The bench
measures 1.000 there (runs/bench.rst, 79fcfd7). The power virus runs 24
multiply streams, three per group, and measures 1.000 issues per cycle with
a multiplier duty of 0.977 (same run). No bench run measures the 0.94 of 16
multiply streams, which is derived here only.


Reference tracker
=================

For each of its 16 streams the tracker keeps eight reference slots, a
retry register and flags for a pending completion, an outstanding
synchronizing reference and a held-back one. The lookahead counter is the
number of slots in use, so it is full at 8 and zero when no slot is taken. A
memory instruction takes the lowest free slot of its stream at P8, the
counter goes up by one, and the request enters the tile's request queue. A
slot is always free then, because the spine does not pick a stream whose
counter is 8. The slot must have been free at the start of the cycle, so a
slot freed by a response in that cycle is not taken again until the next one.

A reference leaves with the tag ``{kind, group, entry, slot, gen}``, 12 bits
(1 + 3 + 4 + 3 + 1). Kind 0 marks a data reference, kind 1 an instruction
fill, whose other bits then name the cache line and word. The interface
document gives both formats.

A released response is taken into the tile's input register, looked up in
the slot table on its way into the 4-entry response FIFO, and handled at the
FIFO head, one per cycle and in order. The lookup can be made early because a
slot cannot change while its own response is in flight. Whether the slot is
free is decided as the response enters the FIFO, so a response for a slot
that was free then is dropped even if the slot is taken before it reaches
the head.

.. list-table:: Handling of a response in the tile
   :header-rows: 1
   :widths: 30 70

   * - Response
     - Action
   * - load, succeeded
     - Needs ``wb_reg`` free of results in that cycle. The data goes out on
       ``wb_reg`` with the slot's ``rd``, the slot is freed and the counter
       goes down by one.
   * - store, succeeded
     - The slot is freed and the counter goes down by one.
   * - the stream's synchronizing reference, failed
     - Address and data go to the stream's retry register, which needs no
       opcode or slot because the stream holds those for its one
       synchronizing reference. The slot stays taken, the counter is
       unchanged and ``sts_retry`` is set.
   * - tag of a free slot, or any other failed response
     - Dropped.

In each case the tile reports the retired response on ``wb_rsp_ret``. When a
counter reaches zero while a waiting reference or a ``DRAIN`` of that stream
is pending, the tracker sends its completion in the same edge.

Ordinary references (``LD``, ``ST``) ignore the full/empty bit and cannot
fail. A synchronizing reference (``LDFE``, ``STEF``, ``LDFF``) that finds the
bit in the wrong state comes back with its address and data and
``rsp_fail`` set. The tracker re-sends it from the retry register with the
same tag, as soon as the request port gives it a turn and as often as
needed. ``sts_retry`` is set by the failed response and cleared by the
successful one, not by the resend, so the stream issues nothing until the
reference succeeds.

That rule has a consequence for software, which the model checks found. A
synchronizing reference must not wait for a word that only later
instructions of its own stream change. If ``LDFE x`` fails and only the same
stream's next ``ST x`` could fill ``x``, the stream waits for good. The
instruction set document states the rule.

A stream may have only one synchronizing reference outstanding, whether in a
slot, in its retry register or in the request queue. A second one that
reaches the tile meanwhile is held back. Its outcome at P9 rewrites the
instruction's PC unchanged and leaves the stream in flight, and when the
first one completes the tracker sends a completion so that the stream picks
the same instruction again. With this rule one retry register per stream is
enough, and the tracker can always take a response.

Same-cycle cases
----------------

Two cases arise when an instruction executes in the cycle in which the FIFO
head retires a response of the same stream. The model checks of the tracker
showed that either one hangs the stream if it is decided on the state before
that response, so both are decided on the state after it.

- A second synchronizing reference that executes in the cycle in which the
  first one's success is handled is taken normally and not held back.
- ``DRAIN`` and a waiting reference are decided against the counter after
  this cycle's response. A ``DRAIN`` in the cycle in which its stream's last
  slot is freed completes at once on ``wb_npc_done``.

So a completion on ``wb_done_valid`` never comes in the same edge as the
instruction's own ``wb_npc_valid``. A stream's held-back release and its
completion at counter zero never coincide either, and one ``wb_done_valid``
per cycle is enough.

Generation bit
--------------

The last tag bit is a generation bit, held in one spine flop. It flips in the
first cycle of the synchronized core reset when the AXI4-Lite reset is not
active, and it is cleared in each cycle in which both synchronized resets are
active. The request arbiter takes the bit when it loads its request register,
and the response buffer drops each response of the other generation (after
accepting it) and counts it in ``STALE``. Responses that outlive a reset of
the core alone can then match neither new slots nor new fills. Two rules come
with it (see Clocks and resets): a second reset of ``rst_n`` alone must not
come within the network's longest response time, and a reset of both domains
needs the network to discard this block's traffic.


Response path
=============

Responses enter an input register and then an 8-entry buffer in the north
channel. The buffer is shared by data responses for all eight groups and by
instruction fill words, and its head leaves strictly in arrival order, at
most one per cycle.

``rsp_ready`` comes from a flop. The flop is loaded at each edge with the
state that the buffer will have after that edge, counting the response taken
at that very edge and a head that leaves or a stale response that is dropped
there. It is high exactly when at least 4 of the 8 entries are free, where a
response in the input register counts as using an entry. Because at most one
response is taken per cycle and it is counted at the edge where it is taken,
the occupancy can pass 4 only by that one response. At most 5 entries are
used, so 3 are spare and no response can be lost. The interface document
gives the cycle-by-cycle case of a blocked head, in which exactly 5 responses
are taken. When the head is released again, ``rsp_ready`` rises in the next
cycle with 4 responses still buffered. A response taken in that cycle reaches
the head two cycles later (r2 in the cycle table), so releases go on at one
per cycle without a gap. ``rsp_ready`` never depends on ``req_ready``, so the
block cannot close a loop with the request side of the network.

Release rule
------------

The head is a fill word or a data response for group ``g``. The fetch unit
takes every fill word in the cycle it reaches the head, and it drops a word
that matches no open fill or has come already, so a fill word never blocks the
buffer. A data response leaves when both hold:

- ``count[g]`` is at least 1 plus the releases to ``g`` that the bank has not
  yet counted, and
- fewer than 4 responses released to ``g`` are in transit, counting those
  releases too.

A release is decided in one cycle and seen by the bank as ``mrsp_valid`` in
the next, so each rule must count the release of the previous cycle, which
the bank has not yet counted. A response is in transit from its release until
the tile reports it on ``wb_rsp_ret``. The limit of 4 equals the depth of the
tile's response FIFO. With the release in the pipe counted, the tile's FIFO
and input register never hold more than 4 responses, so a response never
meets a full FIFO, however long results keep ``wb_reg`` busy. Without it, the
model checks found a case in which the FIFO survived only because its head
left in the same edge. A blocked head holds the whole buffer. Store
acknowledgements and failed synchronizing responses are released under the
same rule as load data, although they write nothing.

Cycle table
-----------

The table gives the shortest time for each step. The figures of this section
are derived from it, so a change in the response path's timing is entered
here first. A data response reaches ``mrsp_valid`` three cycles after it was
taken at the port, and a fill word reaches the fetch unit two cycles after.

.. list-table:: Response path, from the port to the write queue
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Place
     - Work
   * - r0
     - top port
     - ``rsp_valid`` and ``rsp_ready`` are high, and the response is taken at
       the end of the cycle.
   * - r1
     - input register
     - Generation check. A stale response is dropped here and counted. The
       response counts as a used entry, and with an empty buffer it becomes
       the head at the end of the cycle.
   * - r2
     - buffer head
     - Release decision for the group, registered at the end of the cycle,
       or hand-over of a fill word to the fetch unit.
   * - r3
     - tile port
     - ``mrsp_*`` valid for one cycle, and bank ``g`` counts the release. The
       tile's input register takes the response.
   * - r4
     - tile
     - Slot lookup, and the response enters the tile's response FIFO.
   * - r5
     - tile
     - The FIFO head is handled if ``wb_reg`` is free, and the outcome is
       registered next to the port edge.
   * - r6
     - spine
     - Load data enters the write queue and the transit count goes down, at
       the end of the cycle.


Request path
============

Each tile keeps an 8-entry request queue. A memory instruction enters it at
the end of P8, and the tile reports the free entries on ``sts_reqq_free``.
The pick treats a group as busy while fewer than 4 entries are free, so a
reference never finds the queue full. Four is the most that can arrive after
the count the pick sees. The count is registered in the tile and once more in
the spine, so the pick at cycle ``c`` sees the queue as it stood after the
edge ending ``c - 2``. References that enter later come from picks of the
same group at ``c - 9`` or after, and with four cycles between picks those
are at most three (``c - 9``, ``c - 5`` and ``c - 1``), plus the pick at
``c`` itself.

The tile sends requests to the spine as one-cycle pulses on ``mreq_*``, each
against a credit, at the earliest in P10. It holds 2 credits after reset, and
the spine returns one on ``mreq_credit`` in the cycle after it moves the
matching entry of its 2-entry buffer for that tile into the request register.
The arbiter serves the eight tile buffers and a 2-entry buffer of the fetch
unit round-robin, in the order tile 0 to 7 and then fetch, starting after the
source granted last. A waiting head is therefore granted before any other
source is granted twice. The arbiter drives ``req_*`` from flops, which hold
until the network takes them, and it loads the next request in the same edge
as a transfer, so the port carries one request per cycle. A pulse on
``mreq_valid`` in cycle ``t`` reaches ``req_valid`` in ``t + 2`` when the
port is free. Because of the credit loop one tile alone gets 2 requests per 4
cycles, while the fetch unit alone gets one per cycle.

Retries and forward progress
----------------------------

Retries never enter the request queue. They are sent straight from the retry
registers, and retries of different streams take turns from a pointer that
moves past the stream served last. When a retry and the queue's head both
wait, the tile sends them in turn, using one bit that holds the kind it sent
last, so the head waits behind at most one retry. This is the block's
forward-progress rule, and it matters when many streams spin. Suppose 127
streams spin on a word that the last stream must fill. If retries used the
queue, they would keep it nearly full, the group would stay busy, and the
filling store would never issue. If retries bypassed the queue and always went
first, the store would issue but never leave. With the rule, a reference at
position ``k`` of its tile's queue leaves within ``2k`` of the tile's sends,
and the arbiter gives each tile with a request a turn within nine transfers.

The network may reorder requests freely. The interface document states what
software may and may not assume as a result.


Fetch and the instruction cache
===============================

The PC is a 30-bit word address. The cache holds 8 KB, direct-mapped, in 128
lines of eight instructions. Data sits in four ``fakeram_256x64`` macros (1024
words), and the tags in two ``fakeram7_64x21`` macros, each entry a valid bit
and a 20-bit tag (30 - 7 - 3 = 20 bits).

.. list-table:: Use of the PC in the cache
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Use
   * - ``PC[29:10]``
     - tag
   * - ``PC[9:3]``
     - line (cache index)
   * - ``PC[2:0]``
     - word within the line
   * - ``PC[1:0]``
     - data macro; row ``PC[9:2]``, so a line is two rows in each macro
   * - ``line[0]``
     - tag macro; entry ``line[6:1]``

A miss is handled at P4, in this order. While an invalidate is pending, the
stream waits for the sweep. If a fill entry holds or has reserved the same
cache index, the stream waits on it, whether that fill is for its own line or
for another one that must be written first. An entry that holds the index
only to guard it, and has no reservation (see Guard and forward progress),
starts a fill of the stream's line. Otherwise a free fill entry starts a fill
of the line, and when both entries hold or have reserved other indexes the
stream waits on entry 0, or reserves an entry if it holds the turn. At most 2
fills are outstanding. A waiting stream stays in flight, and when
its fill completes it picks the same PC again, which hits or misses anew.

A fill sends eight word requests with opcode ``LD`` (``0x30``) and the fill
tag, words 0 to 7 in order, from fill 0 first, through a register that holds
each request until the arbiter takes it. The words collect in the fill's
line buffer. Each fill word is checked against its fill's address
(``rsp_addr`` equal to the line base plus the word), and a word that matches
no open fill, or comes a second time, is dropped. When all eight are in, the
line is written in two consecutive empty slots. The first writes words 0 to
3 (row ``{line, 0}`` of the four data macros) and marks the tag invalid, the
second writes words 4 to 7 (row ``{line, 1}``) together with the valid tag.
Each data macro has its own copy of the word select register, so the select
that picks a word of the line buffers is driven from beside that macro.
A line is thus never valid before all its data is written, and the old line
never hits on new words. The fill completes in the edge of the second write:
its waiting streams are released, including a stream that joins it in that
very cycle, the entry is freed and ``FILLS`` counts the line.

Guard and forward progress
--------------------------

When a fill completes, its entry keeps the cache index and guards it. No line
is written at that index until every stream that the fill released has passed
P3 once, or is held back by a clear running bit, a pending retry or a full
lookahead counter. A new fill of the index can start and collect its words
meanwhile, but its line write waits for the guard to end and asks for no
empty slots before. An entry that guards an index without a fill is not free,
and a stream that waits on it for another index is released when the guard
ends. The end is decided after that cycle's P4, so a stream that joins the
entry in that cycle is released with the others, and a fill that starts in
the entry in that cycle keeps it. A ready stream that a fill releases
therefore reads the line that the fill wrote.

The guard does not make sure that a stream's own line is ever written. A
stream that waits for another line or index competes, when it is released,
with the streams whose line was just replaced, and those miss first. Turns
and reservations settle this. A miss at P4 that neither starts a fill of its
own line nor joins the active fill of its own line waits for another line or
index, and marks its stream as waiting. The mark clears when the stream hits
at P3. A turn pointer over the 128 streams steps by one stream each cycle and
rests on a marked stream that is not held back, which then holds the turn
until its mark clears or it is held back. The pointer sees the marks and
the hold bits of the cycle before, because the hold bits come late from the
tiles, so a turn ends one cycle after its mark clears. When the stream that
holds the turn misses and would wait, it reserves the entry it would wait
on: the entry that holds or has reserved its index, or, when neither does,
entry 0, or entry 1 if entry 0 is reserved already. The stream is then attached to no fill. An
entry has at most one reservation, and a stream that finds the entry it
would reserve reserved already waits on it instead. A reserved entry starts
no other fill: a miss that would start one there waits on it, and a miss of
the reserved index waits on it as if the entry held that index. As soon as
the entry has no active fill and guards no other index, and no invalidate is
pending, it starts the fill of the reserved line with the reserving stream
attached, and the reservation ends. At most one entry holds or has reserved
a cache index.

The rule gives a bound. Let F be the longest time from the start of a fill
to its completion, not counting a wait for a guard, and P the longest time a
ready stream waits for its pick (see Two-level pick). A guard lasts at most
``G = P + 5`` cycles, since each stream that it holds is ready two cycles
after its release and passes P3 three cycles after its pick. A stream that
holds the turn and is not held back issues its instruction within
``E = 5F + 7G + 3P + 13`` cycles (the design review, row A2, counts the
cases). The turn comes to a marked stream after at most 127 turns of other
streams and 128 steps of the pointer. A stream that misses and is not held
back therefore issues its instruction within ``W = 128 E + 128`` cycles of
its miss, unless an invalidate comes between, however many streams, lines
and indexes the other streams use.

Take a network that takes each request in the cycle it is shown, and let
``R`` be the longest time from a word request's transfer to the word's
arrival at the fetch unit. Then ``F <= 90 + R``: eight requests, each
granted within nine transfers, the request registers, and up to ten cycles
of line writes, its own and the other fill's. With no AXI4-Lite access under
way, line writes take at most two of every four pick slots, so ``P <= 256``
while the stream's group is not held back by its write-queue count or its
request queue. Then ``E <= 3058 + 5R`` and ``W <= 391,552 + 640R`` cycles.

After a core reset, and for an invalidate, the fetch unit clears the 128 tags
in a sweep of 66 cycles in which no stream is picked. The first 2 cycles let
the cache reads of the last picks pass, and then both tag macros are written
together for 64 cycles. ``STATUS`` bit 0 reads 1 when no sweep is running and
no invalidate is pending.

Invalidate
----------

An invalidate written through the AXI4-Lite slave must finish in bounded time
however the streams miss. Waiting for a moment with no fill outstanding is not
enough: with a program twice the cache size, a new miss starts every few
cycles and that moment may never come. Once an invalidate is pending,
therefore, no new fill starts. Streams that miss are cancelled and kept in
flight, and the fills already outstanding finish and write their lines. When
no fill and no line write remains, the sweep runs, the waiting streams are
released in its last cycle, and the core answers the write one cycle later.
An invalidate that arrives during the reset sweep is completed by that sweep.
The time is bounded by the network's longest response time, the guards of
the indexes being filled (each released ready stream picked once), the line
writes and the sweep.


Scheduler
=========

The scheduler SRAM, one ``fakeregfile_128x64``, holds the 30-bit PC of each
stream in bits 29 to 0 of the stream's word. Bits 63 to 30 are written as
zero and never read. The macro has one read port (P1) and one write port
(P9), and a read of a word in the cycle it is written returns the old
contents.

The stream's status is kept in flip-flops. The spine holds the running,
in-flight and ready bits of all 128 streams and each group's bank-busy
count, and the tiles hold the counter-full, retry-wait and busy bits, which
they report on ``sts_*``. ``STREAM_STATUS`` and ``STOPPED`` read these
flops.

Deviation from the requirements
-------------------------------

The requirements place each stream's PC and status in the 128x64 SRAM. The
block keeps only the PC there. The status flags are registers because the
one-cycle pick reads all 128 of them in every cycle to form the ready bits,
while the SRAM's one read port gives one stream's word a cycle, and that
port is taken at P1 by the stream picked. The upper 34 bits of each word
are left unused.


AXI4-Lite slave
===============

The slave runs on ``aclk``, takes one access at a time and passes each
register access to the core with a four-phase handshake. The slave raises
``cmd_valid``, the core performs the access and raises ``cmd_ack`` with the
result, the slave takes the result and drops ``cmd_valid``, and the core then
drops ``cmd_ack``. Since ``aclk`` is divided from ``clk`` and synchronous to
it, the handshake signals are timed as ordinary paths between the two clocks
rather than synchronized. The slave samples the core's signals at ``aclk``
edges only, and it raises ``cmd_valid`` only at an edge that samples
``cmd_ack`` low, so an old acknowledge can never answer a new command.

The core registers the command once in ``clk``. A plain register is answered
two ``clk`` cycles after ``cmd_valid`` rises, and ``cmd_ack`` falls two
cycles after ``cmd_valid`` falls. A ``PC`` read waits for an empty slot and
reads the scheduler SRAM in the cycle after it. A ``PC`` write is done nine
cycles after its slot and answered in the next cycle. ``INVALIDATE`` is
answered in the cycle after its sweep. When ``cmd_valid`` falls before the
answer, the core abandons the command. One that has not yet been given its
slot is dropped, and one that has, or an ``INVALIDATE`` under way, is
completed without an acknowledge. After a core reset the core ignores
``cmd_valid`` until it has seen it low once, because a command still shown
then belongs to the time before the reset.

The register map and the outcomes of each access are in the interface
document.


Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 16 72

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.25 ns
     - Everything except the AXI4-Lite slave.
   * - ``aclk``
     - 2.5 ns
     - The AXI4-Lite slave. It is made outside the block by dividing ``clk``
       by two, and it rises on alternate rising edges of ``clk``.

The constraints define ``aclk`` as a clock generated from ``clk``, divided by
two, on the ``aclk`` port, so each path between the domains is timed as a
synchronous path with one ``clk`` period available in each direction. The
AXI4-Lite ports are constrained against ``aclk``. In scan shift both clocks
run at 10 ns, in phase.

Each domain has a reset input, ``rst_n`` for the core and ``aresetn`` for the
slave. Both assertion and release pass through a two-flop synchronizer in the
domain, so all registers of the domain enter and leave reset on the same
clock edge, and no register that faces a running domain is torn. The pin is
sampled at the first rising edge after it changes, so the domain's registers
enter reset, and later leave it, two to three cycles of the domain's clock
after the pin. No flop in the design has an asynchronous clear. In
``test_mode`` each domain's reset comes straight from its pin. The interface
document gives what each reset does at the ports.

The core's synchronized reset is registered in the spine and once more inside
each tile, so the tiles enter and leave reset two cycles after the spine.
Nothing that crosses between them in those two cycles matters, because the
spine is in reset first, and after release it issues nothing until the
66-cycle tag sweep has finished. The slave sees the core's reset through a
flop that stretches it to at least two ``clk`` cycles, so at least one
``aclk`` edge samples it.

The generation bit lets the core be reset alone while its references are still
in the network. It is cleared when both domains are reset, so a reset of both
domains relies on the chip. The two domains may be reset together only while
the chip network also discards this block's outstanding requests and
responses. Otherwise an old response could return with the same tag as a new
reference and write a register. If the network cannot discard them, the chip
must reset ``rst_n`` alone, which flips the bit. Two resets that overlap in
time count as a reset of both domains. The generation logic decides from the
synchronized resets, and the slave's stays active until the second ``aclk``
edge after ``aresetn`` rises, so ``rst_n`` must fall at least 3 ``aclk``
cycles after ``aresetn`` rises. Closer, the two count as a reset of both
domains.


Power virus
===========

The power virus is a program of under 50,000 cycles that drives the activity
for IR analysis. It keeps every multiplier stepping on random operands, every
bank busy and both network ports full.

- Multiply streams run straight-line ``MUL`` instructions on random operands.
  There are at least as many per group as the multiplier step table asks for
  (three at step 8), so each issue slot carries a multiply at one issue per
  cycle and each bank works a window once in 8 cycles.
- All other streams spin on ``LDFF`` of words whose full/empty bit stays
  empty. Their retries fill the request and response ports without taking
  issue slots, as long as there are at least as many spinning streams as the
  retry round trip has cycles.
- At the end each multiply stream stores to the word that its spinning
  streams wait on, they complete and stop, and the testbench checks memory.

Because each issue is then a multiply, the multiplier duty equals its
ceiling ``(64/MUL_STEP)/8``, which is 1 at step 8. The virus run
(``test=virus``) prints the issue rate, the multiplier duty and the duty of
both ports, and its switching activity over the counting window is what the
IR analysis reads. Its figures are recorded in runs/.


Floorplan
=========

Tile
----

The tile is a rectangle of 1.6:1 at 54% utilization. The plan assumed 24,000
cells of about 0.11 um\ :sup:`2`, a core of about 88 x 55 um. The flow sizes
the core from the synthesized area instead, counting the growth of each flop
into its scan version: 3,549 um\ :sup:`2` of cells and 384 um\ :sup:`2` of
scan growth for 5,268 flops at 54% need 7,283 um\ :sup:`2` of core. At 1.6:1
that is 67.47 um high, which rounds to 67.5 um (125 pairs of 0.27 um rows),
and the width rounds up to whole 0.054 um sites, 107.946 um. The margin of
1.08 um (four rows) on each side gives a die of 110.106 x 69.66 um,
7,670 um\ :sup:`2`. The tile came out larger than planned because it has
about 26,700 cells, a fifth of them flops, rather than 24,000
(runs/synthesis-mul-step.rst, runs/tile-place.rst).

This outline is the one the RTL froze with, and it stands as the tile's
goal: a die area of at most 7,700 um\ :sup:`2` (110.106 x 69.66 um) in the
tile's sign-off limits. The tile's cells filled 53.7% of the core at
placement (R6, R12).
After routing the tile's cells fill 56.8% of the core (run R18t), within
the 3 points that the check allows. The clock tree, built after the core
was sized, adds about 2.6 points, and hold buffers about half a point, most
of them at input ports, whose budget allows a minimum input delay of 0 ps.
The scan links need few hold buffers, because the tile's chains are
stitched on the built clock tree (see Scan below).

All ports sit on the north edge (in R0) on M5. The tile has 636 signal ports.
At two M5 tracks per pin they take about 61 um of the 108 um edge, so there
is room to group them. The operands
and the clock sit at the middle of the edge, facing the bank logic that
drives them, with results and status to the west and the network ports to the
east. The
execution slice fills the band along the port edge, with the multiplier in its
middle rather than against the pins, and the tracker's slot and retry
registers lie behind it.

The tile routes on M1 to M6 and leaves a third of its M6 tracks to the top,
as three routing-blocked bands across its full width, each centred in one
third of the tile's height. The count is taken over the whole 69.66 um
outline, since the top's tracks cross the margins too: 1,088 M6 tracks at
0.064 um, so each band takes 121 tracks (7.74 um), 363 in all. The tile's
abstract shows the bands open. The top's flow reads the abstract without its
M6 obstruction and blocks the same rectangles as its own routing
obstructions, since the global router, with the obstruction in the block,
counts no M7 over the tile (Integration notes, Tile abstract).

Top
---

The tiles sit in two rows of four that face a central spine. The south row is
placed in R0 and the north row mirrored (MX), so that all port edges face
the spine. Groups 0 to 3 form the north row and groups 4 to 7 the south row,
west to east. Channels between tiles and between the rows and the spine are
at most 12 um wide.

.. list-table:: Bands of the top, south to north
   :header-rows: 1
   :widths: 24 14 62

   * - Band
     - Height (um)
     - Contents
   * - Margin
     - 1.08
     - core edge
   * - South tile row
     - 69.66
     - tiles of groups 4 to 7
   * - Channel
     - 11.88
     - wiring between the spine and the south tiles' ports
   * - Spine
     - 95.85
     - banks, cache, scheduler, arbiter, AXI4-Lite slave
   * - Channel
     - 11.88
     - wiring between the spine and the north tiles' ports
   * - North tile row
     - 69.66
     - tiles of groups 0 to 3
   * - North channel
     - 11.88
     - response buffer and network port registers
   * - Margin
     - 1.08
     - core edge

The spine's height is set by the bank: 84 um of macro plus a halo of 6 um
above and below. ``flow/top/plan.tcl`` derives every band from the tile's
outline and rounds each one down to whole 0.27 um rows, so that no channel
grows past 12 um. A channel becomes 11.88 um, the halo 5.94 um, and the
spine 95.85 um, since the north row's edge also rounds down. The die is
then 1.08 + 69.66 + 11.88 + 95.85 + 11.88 + 69.66 + 11.88 + 1.08 =
272.97 um high. Across, the column pitch is the tile's width plus a channel,
rounded down to the 0.048 um track grid (122.064 um, so the channels between
tiles are 11.958 um), and 6 um are left at the west and east edges:
6 + 3 x 122.064 + 110.106 + 6 = 488.298 um, which the track grid makes
488.304 um. The plan's 412 x 246 um assumed the smaller tile.

The die of 488.304 x 272.97 um (133,292 um\ :sup:`2`) is the outline the RTL
froze with, and it stands as the top's goal: a die area of at most
133,300 um\ :sup:`2` in the top's sign-off limits. Sign-off recorded
133,292 um\ :sup:`2` for the top and 7,670 um\ :sup:`2` for the tile
(runs/signoff.csv, R16r and R12b).

Each tile column has its two banks in the spine below it, with their pins
facing the logic between them. The scheduler SRAM, the tags and the cache data
sit at the centre of the spine, where the pick and fetch logic is, and the
AXI4-Lite slave at its west end. The bank pairs of the two middle columns
stand 36 um clear of the centre cluster (the cache data macros' outer edges),
so that the scheduler's per-stream registers and the fetch unit have room
between the two pairs (design review, row A3): a bank closes M1 to M4 over 84 of the
spine's 95.85 um, so a net that crosses a pair has only M6 and the strips
above and below the banks for its horizontal run. The pair of column 1 lies at
x 115.7 to 173.2 um under its tiles (128.0 to 238.1 um) and the channel west
of them, and that of column 2 at 315.0 to 372.4 um (tiles 250.0 to 360.1 um)
and the channel east of them. The network ports are on the north edge, the
AXI4-Lite ports on the west edge and the clock, reset and test ports on the
south edge, with ``clk`` at its centre.

The top's logic does not set the die. The tiles take 8 x 7,670 =
61,360 um\ :sup:`2` of the 133,292 um\ :sup:`2` die, and the macros with
their halos about 28,000 um\ :sup:`2`. The top's own 43,855 synthesized cells
(6,436 um\ :sup:`2`, R14 at be9320e) fill a small part of what is left.

The response buffer's release register is one broadcast to all eight tiles,
with a valid bit per tile. The issue register has a copy for each half of the
spine, and each copy drives that half's four tiles. The placer draws both
copies to the centre of the spine, next to the P6 register. A fence for
each copy between its two tile columns shortened the broadcast in a
placement trial, but it cannot be used together with the channels' partial
blockages, and moving the copies there after global placement lengthened
the global routes by a fifth (runs/top-route.rst, R19), so the flow
leaves them where the placer puts them.
The network bus reaches the north channel over the north tiles on M7. The top's east-west
buses over the tiles (the operand broadcast and the network bus) use the
reserved M6 bands. The top routes to M7, and M8 and M9 carry only
power.


Clock tree and skew
===================

``clk`` enters at the centre of the south edge, runs north in the channel
between the two middle tiles to the centre of the spine, and fans out along
the spine to the tiles' clock pins, the SRAMs and the top's registers. SRAM
clock pins join the register tree rather than a separate macro tree. Each
tile's own tree aims at about 200 ps of insertion, and the top clocks each
tile's pin that much earlier than the top's registers, using the insertion
from the tile's timing model.

``aclk`` enters beside the slave, so its tree is short. Its root is delayed to
match the arrival of ``clk`` at the top's registers. Without that, each path
between the two domains would need about 0.3 ns of hold padding.

The trees are built by the flow's tree builder with a few fixed choices.
Clock wires are estimated on M5, where the trees are routed, rather than
with the platform's average clock wire, which is about 2.7 times as
resistive and built deeper trees. The builder balances the tiles' pins
against the top's registers using the insertion delay in the tile's timing
model, so the top's tree must be built on a model of the tile with its own
tree in place: a model with an ideal clock shows the clock pin as the load
of every flop in the tile and ruins the top's tree (runs/clock-tree.rst).
The flow builds it on the routed tile's models, whose clock insertion is
35 ps above that of the tile's own clock-tree stage.
The SRAM clock pins are taken off the clock before the tree is built and
then joined to the nearest leaf of the ungated register tree. The ``aclk``
root delay is a chain of BUFx4 cells at the port, grown until the mean
arrival at the slave's registers is within 15 ps of ``clk``'s at SS.

The tree builder balances the clock gates' clock pins, not the registers
behind them, against the register tree, which left most gated registers up
to 56 ps ahead of the ungated ones. Each such gate gets a chain of BUFx4
cells at its clock pin, sized at SS until its registers' mean arrival is
within half a buffer of the ungated registers' mean. Gated branches that
come out late are left as they are.

The top's clock is routed before any signal net. Every clock net, from
the ports through the tree to the leaves, is routed globally and then in
detail on its own, and global routing then takes the signal nets round
those wires. Routed among the signal nets, the tree's nets went far round
the spine's macros, and the arrivals on the global routes spread over
about 440 ps, against about 100 ps on placement estimates. Routed first,
they spread over 106 ps at SS and 79 ps at FF (runs/top-route.rst, R25b
and R26c).

A clock gate sits at the top of its branch, so its clock arrives a few
hundred picoseconds ahead of the registers, and its enable must settle
before that. No gate therefore takes its enable from a network input: the
request register loads with a flop enable (``req_ready`` arrives 500 ps into
the cycle), and the response buffer's input register samples the port in
every cycle.

Nearly every scan link is a flop's ``QN`` wired to its neighbour's ``SI``
a few microns away, which misses hold at FF. The hold repair after the tree
therefore adds a delay cell to most links, about 3,500 in the tile and
10,000 in the top.

The routed tile's tree reaches its registers at a mean of 235 ps at SS,
with 33 ps of skew among them and a clock slew of 41 ps (runs/tile-route.rst).
Its timing model gives 169 to 175 ps from the clock pin, against 134 to
140 ps in the model written after the tile's clock tree, on which the top's
tree was built.

Skew is limited to 100 ps per clock domain across both levels, as flat timing
measures it. We share it out as follows.

.. list-table:: Skew budget per domain
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget (ps)
   * - Within a tile
     - 40
   * - Top tree to its registers, SRAMs and tile clock pins, with the tiles'
       insertion as modelled
     - 40
   * - Alignment of ``aclk`` with ``clk`` at the block's pins
     - 20
   * - Total
     - 100


Scan
====

Every flop is a scan flop, the reset synchronizers included. The kit's scan
flop ``SDFH`` has only a ``QN`` output, so each flop's scan input takes the
inverted state of the one before it, and a chain with an odd number of flops
delivers its input inverted at ``scan_out``. The scan shift simulation expects
each chain's parity accordingly. Clock gates are ``ICGx*`` cells with their
test enable tied to ``scan_en``. In ``test_mode`` each domain's reset comes
straight from its pin, and no chain ends on a synchronizer's first stage.

Chains stay within one clock domain. Each tile has four chains on ``clk``, and
the top has eight further chains on ``clk`` and one on ``aclk``, 41 in all.
Shift runs at 100 MHz. The chain lengths follow from the flop counts of the
first synthesis and are balanced within each level.

Both levels stitch their chains once the clock tree is built, one clock
gate's tree at a time and leaf by leaf, so that a flop and the next one on
its chain almost always share a leaf or at least a gate. A scan link has no
logic between the two flops, and only a shared clock path leaves it
enough hold slack at FF without a hold buffer.


Power grid and IR drop
======================

The tile's grid has M1/M2 rails, vertical M5 straps and horizontal M6 straps
outside the reserved bands. The M6 straps are the tile's supply pins. The top
runs vertical M7, horizontal M8 and vertical M9 straps over the whole die, and
has M1/M2 rails and M5/M6 straps over the spine and channels. The M5 straps
cross the SRAMs' M4 supply pins.

.. list-table:: Top grid
   :header-rows: 1
   :widths: 16 24 30 30

   * - Layer
     - Where
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - spine and channels
     - 0.018 (rails)
     - 0.54
   * - M5
     - spine and channels
     - 0.12
     - 2.7
   * - M5
     - over each SRAM
     - 0.12
     - 1.08
   * - M6
     - spine and channels
     - 0.288
     - 2.7
   * - M7
     - whole die
     - 0.544
     - 10.8
   * - M8, M9
     - whole die
     - 1.8
     - 6.25 (eight pairs a bump pitch)

M8 and M9 carry no signals, so they take as much metal as the kit allows.
It caps them at 2 um of width, so more metal there means more straps.
M7 keeps a wide pitch, because the top routes its buses over the tiles on
it. The densities came from grid trials on a placed top with the virus
power, in which this grid took the worst VSS drop from 32.0 to 10.1 mV
(runs/top-route.rst, R18g).

The bumps form one array on a 50 um pitch with VDD and VSS alternating in a
checkerboard. A rail's nearest bumps are therefore 71 um apart on the
diagonal, and the 488.304 x 272.97 um die sits under 60 bumps (10 x 6), 30 per
rail.
Each bump feeds the M9 straps under its pad.

The limit is a static drop of 3% per rail at 1.25 times the virus power. Since
static drop scales with current, that is 2.4% at the virus power itself. The
drops of the two levels add, so the 2.4% is shared: 0.45% inside the tile,
from its M6 pins to its cells, and 1.95% in the top, from the bumps to the
tile pins and to the top's cells. The top takes the larger share because it
carries the whole block's current from sparse bumps. Sign-off checks each
level at the virus power against its share, at the SS corner (0.63 V).

The first split was 0.6% and 1.8%. The routed tile measured 0.322% on VDD
and 0.329% on VSS, about 0.33% (R12, ee0e63a), so 0.15% of the tile's share
moved to the top, and the tile keeps a margin of 0.12%.

.. list-table:: IR budget per rail at SS (0.63 V)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - At virus power
     - mV
     - At 1.25 times
   * - Tile
     - 0.45%
     - 2.8
     - 0.56%
   * - Top
     - 1.95%
     - 12.3
     - 2.44%
   * - Block
     - 2.4%
     - 15.1
     - 3.0%

The multiplier clusters and the clock buffers along the tile's port edge set
the hot spots. Hot spots are cleared with added straps and vias and by
spreading clock buffers, and each strap added there is kept out of the
reserved M6 bands. The worst drop per rail and its location are recorded
before and after in runs/.


Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 24 22 8 18 28

   * - Unit
     - Macro
     - Count
     - Size (um)
     - Power at 800 MHz (estimate)
   * - Register banks
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 1.4 mW each
   * - Cache data
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 0.9 mW each
   * - Cache tags
     - ``fakeram7_64x21``
     - 2
     - 5.51 x 11.2
     - 0.2 mW each
   * - Scheduler
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 0.7 mW

The macros add up to 15.9 mW. They have typical-corner Liberty only, so their
timing carries a 10% derate at the other corners, and each figure that
depends on their timing or power is an estimate. Each macro sits behind a
wrapper, with a behavioral model written for simulation.


Budgets
=======

Size
----

The planned size is that of the synthesis of the netlists that went to
layout, at ``MUL_STEP`` 8. The estimates made before any synthesis stand
beside it. Counts are every standard cell of the synthesized netlist, ties
and clock gates included, before scan and placement.

.. list-table:: Cells per level
   :header-rows: 1
   :widths: 28 18 30 24

   * - Level
     - First estimate
     - Synthesized
     - Planned size
   * - Tile, each
     - about 24,000
     - 26,684 (R6 at 650864b; the netlist of R12)
     - about 26,700
   * - Top's own cells
     - about 15,000
     - 43,855 (R14 at be9320e)
     - about 44,000
   * - Block, eight tiles and the top
     - about 207,000
     - 8 x 26,684 + 43,855 = 257,327
     - about 258,000

The top's sign-off limit ``cells`` is 44,000 to match. The tile is 11% over
its estimate, and a fifth of it is flops (5,268), most of them the tracker's
16 x 8 reference slots and its 16 retry registers. The top is nearly three
times its estimate because of its flops, 11,594 of its 43,855 cells. Most of
them are the eight 8-entry write queues (about 4,700 flops), the two fetch
line buffers (1,024), the per-stream flags of the scheduler and the request
arbiter's two-entry buffers per tile (about 2,000 together), all of them
registers that this specification asks for (runs/synthesis-mul-step.rst). The
first estimate counted too few of them, and the design was not changed to meet
it. No cell is added to reach a size either. The first trial synthesis, at
8cd353e, gave 25,607 cells a tile and 43,631 for the top, and the RTL changed
after it until the freeze at be9320e.

After layout the counts grow by the clock-tree, repair and hold buffers. The
routed tile has 30,801 cells, 3,504 of them hold buffers (R12), and the
routed top 60,041 of its own (R16).

Budget table
------------

.. list-table:: Budgets
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Budget
     - Measured
   * - Clocks
     - ``clk`` 1.25 ns, ``aclk`` 2.5 ns, shift 10 ns
     -
   * - Timing corners
     - setup and hold at SS (0.63 V, 100 C) with 5% OCV, hold also at FF
     - runs/
   * - Uncertainty
     - setup 40 ps, hold 10 ps
     -
   * - Placed timing of the trial netlist
     - within 5% of the period at SS (WNS no worse than -62 ps), scan flops
       and clock gates in
     - runs/
   * - Network ports
     - 500 ps input delay, 550 ps output delay, on ``clk``
     -
   * - AXI4-Lite ports
     - 1.2 ns input and output delay, on ``aclk``
     -
   * - Skew
     - 100 ps per domain across both levels
     - runs/
   * - Sustained issue
     - 1.0 per cycle with 16 ready streams, two per group (``test=sustain``,
       figure ``issue_rate``)
     - runs/
   * - Cells per tile
     - about 26,700 (first estimate about 24,000)
     - 26,684 synthesized (R6, R12)
   * - Cells of the top alone
     - about 44,000 (first estimate about 15,000)
     - 43,855 synthesized (R14)
   * - Cells in all
     - about 258,000 (first estimate about 207,000)
     - 257,327 synthesized
   * - ``MUL_STEP``
     - 16 planned, 8 to 32 allowed
     - 8 in ``mtp_pkg``, counts in runs/
   * - SLVT share
     - at most 28% of cells at each level
     - runs/
   * - Tile
     - 1.6:1 at 54%, ports on the north edge, M1 to M6, a third of M6 left
       to the top; die area at most 7,700 um\ :sup:`2` (110.106 x 69.66 um)
     - runs/
   * - Top
     - 488.304 x 272.97 um, die area at most 133,300 um\ :sup:`2`, channels
       at most 12 um, macro halos at most 6 um, M1 to M7, M8 and M9 for
       power
     - runs/
   * - Static IR per rail
     - tile 0.45% and top 1.95% of the supply at virus power (3% at 1.25
       times); the first split was 0.6% and 1.8%
     - tile 0.361% and 0.300% (R22t), top 1.23% and 1.58% (R24k,
       sign-off run at 1de98d7), block 1.98% and 2.35% at 1.25 times, all
       met
   * - Power virus
     - under 50,000 cycles, multiplier duty at ``(64/MUL_STEP)/8``
     - runs/
