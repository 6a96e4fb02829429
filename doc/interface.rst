=========
Interface
=========

Velvetleaf-MTP meets the chip at four groups of ports: the network request
and response ports on the north edge, the AXI4-Lite slave on the west edge,
and the clocks, resets and scan ports on the south edge. Inside, the top
``mtp`` talks to its eight ``mtp_tile`` instances through one port edge each.
This document specifies what is seen at all of these ports and registers,
including the outcome, or the freedom of order, wherever two requests meet on
one address or resource. The timing budgets of the ports are in the
specification, section Budgets.


Ports of mtp
============

``mtp`` has no parameters. Inputs are sampled and outputs change at the
rising edge of the clock named in the table.

.. list-table:: Ports of mtp
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low (see Resets).
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 2.5 ns, ``clk`` divided by two outside the block. It
       rises on alternate rising edges of ``clk``.
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low (see Resets).
   * - ``test_mode``
     - in
     - 1
     - static
     - High in scan test. Each domain's reset then comes straight from its
       pin. Low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``aclk``
     - Shift enable of all chains, and test enable of all clock gates.
   * - ``scan_in``
     - in
     - 41
     - ``clk``, ``aclk``
     - Chain inputs. Bit ``4g + k`` is chain ``k`` of tile ``g``, bits 39 to
       32 are the top's ``clk`` chains and bit 40 its ``aclk`` chain.
   * - ``scan_out``
     - out
     - 41
     - ``clk``, ``aclk``
     - Chain outputs, numbered as ``scan_in``. In the RTL bits 40 to 32 are
       tied low; the top's chains are stitched in the netlist.
   * - ``req_valid``
     - out
     - 1
     - ``clk``
     - A request is offered.
   * - ``req_ready``
     - in
     - 1
     - ``clk``
     - The network takes the request offered.
   * - ``req_addr``
     - out
     - 48
     - ``clk``
     - Byte address of the word.
   * - ``req_data``
     - out
     - 64
     - ``clk``
     - Store data, or zero for a load.
   * - ``req_op``
     - out
     - 8
     - ``clk``
     - Opcode (see Network).
   * - ``req_tag``
     - out
     - 12
     - ``clk``
     - Tag, returned with the response (see Tags).
   * - ``rsp_valid``
     - in
     - 1
     - ``clk``
     - A response is offered.
   * - ``rsp_ready``
     - out
     - 1
     - ``clk``
     - The block takes the response offered.
   * - ``rsp_data``
     - in
     - 64
     - ``clk``
     - Data (see Network).
   * - ``rsp_addr``
     - in
     - 48
     - ``clk``
     - The request's address.
   * - ``rsp_tag``
     - in
     - 12
     - ``clk``
     - The request's tag.
   * - ``rsp_full``
     - in
     - 1
     - ``clk``
     - The word's full/empty bit after the access (1 = full).
   * - ``rsp_fail``
     - in
     - 1
     - ``clk``
     - A synchronizing reference found the bit in the wrong state and did
       nothing.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``aclk``
     - Write address handshake.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     - Write byte address.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``aclk``
     - Write data handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - Byte strobes; anything but ``0xF`` is refused.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``aclk``
     - Write response handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - ``OKAY`` (``00``) or ``SLVERR`` (``10``).
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``aclk``
     - Read address handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     - Read byte address.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``aclk``
     - Read data handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - Read data, zero with ``SLVERR``.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - ``OKAY`` or ``SLVERR``.

There are no AXI protection signals. The AXI4-Lite ports are timed against
``aclk`` as the block receives it, so the chip must deliver ``aclk`` with its
rising edges on alternate rising edges of ``clk``. In scan shift both clocks
run at 10 ns, in phase.


Network
=======

Transfers
---------

A request is transferred at a rising edge of ``clk`` at which ``req_valid``
and ``req_ready`` are both high. ``req_valid`` and the payload come from flops,
and once offered a request stays unchanged until it is taken. The only
exception is a core reset, which withdraws a request not yet taken (see
Resets). The block offers at most one request per cycle and loads the next
one in the edge of a transfer, so requests can be taken back to back.

A response is transferred at a rising edge at which ``rsp_valid`` and
``rsp_ready`` are both high. The network must hold ``rsp_valid`` and the
payload until the response is taken. ``rsp_ready`` comes from a flop and can
fall at any time without a transfer. It never depends on ``req_ready``.

The block keeps responses in a buffer of 8 entries, where a response that was
taken in the previous cycle counts as one entry while the block checks its
generation. ``rsp_ready`` is high in a cycle exactly when at least 4 of the 8
entries are free in that cycle, and it is low while the core is in reset.
Responses leave the buffer in arrival order, at most one per cycle, when
their group can take them (see the specification, section Release rule). A
response that waits for its group holds back every response behind it. The table shows the case of a blocked
head, with the buffer empty at first, ``rsp_valid`` held high and no room for
the group from cycle 0 on. Exactly 5 responses are taken, and ``rsp_ready``
rises again in the cycle after the head leaves.

.. list-table:: Response port with a blocked head
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Cycle
     - ``rsp_ready``
     - Input register
     - Buffer
     - Transfer at the end
   * - 0
     - 1
     - 0
     - 0
     - yes
   * - 1
     - 1
     - 1
     - 0
     - yes
   * - 2
     - 1
     - 1
     - 1
     - yes
   * - 3
     - 1
     - 1
     - 2
     - yes
   * - 4
     - 1
     - 1
     - 3
     - yes, 5 entries in use
   * - 5
     - 0
     - 1
     - 4
     - no
   * - 6 to ``k``
     - 0
     - 0
     - 5
     - no, room returns in ``k`` and the head is released
   * - ``k + 1``
     - 1
     - 0
     - 4
     - yes

With room in every cycle the port takes one response per cycle.

.. list-table:: Request opcodes
   :header-rows: 1
   :widths: 16 14 70

   * - ``req_op``
     - Name
     - Sent for
   * - ``0x30``
     - LD
     - ``LD`` and instruction fill words
   * - ``0x31``
     - ST
     - ``ST``
   * - ``0x32``
     - LDFE
     - ``LDFE``
   * - ``0x33``
     - STEF
     - ``STEF``
   * - ``0x34``
     - LDFF
     - ``LDFF``

Memory semantics
----------------

The network performs each request as one atomic access to the 64-bit word at
``req_addr``, which has one full/empty bit. The block relies on exactly this
behaviour, and the testbench memory implements it.

.. list-table:: Effect of a request and its response
   :header-rows: 1
   :widths: 12 16 36 18 18

   * - Opcode
     - Bit before
     - Effect
     - ``rsp_data``
     - ``rsp_fail``
   * - LD
     - either
     - none
     - word
     - 0
   * - ST
     - either
     - word = ``req_data``, bit = full
     - ``req_data``
     - 0
   * - LDFE
     - full
     - bit = empty
     - word
     - 0
   * - LDFE
     - empty
     - none
     - ``req_data``
     - 1
   * - STEF
     - empty
     - word = ``req_data``, bit = full
     - ``req_data``
     - 0
   * - STEF
     - full
     - none
     - ``req_data``
     - 1
   * - LDFF
     - full
     - none
     - word
     - 0
   * - LDFF
     - empty
     - none
     - ``req_data``
     - 1

In each response ``rsp_addr`` equals ``req_addr``, ``rsp_tag`` equals
``req_tag`` and ``rsp_full`` is the bit after the access. Every request gets
exactly one response. Responses may come back in any order and after any
latency. The block can have up to 1,040 requests outstanding: 8 for each of
its 128 streams and the 16 words of two instruction fills.

Tags
----

.. list-table:: Formats of ``req_tag`` and ``rsp_tag``
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - Bits 11 to 0
     - Address
   * - Data reference
     - ``{1'b0, group[2:0], entry[3:0], slot[2:0], gen}``
     - the effective address
   * - Instruction fill word
     - ``{1'b1, line[6:0], word[2:0], gen}``
     - ``{PC, 3'b000}`` zero-extended to 48 bits

For a fill word, ``line`` is ``PC[9:3]`` and ``word`` is ``PC[2:0]`` of the
instruction fetched. ``gen`` is the generation bit. A failed synchronizing
reference is sent again with the same tag, address and data.


AXI4-Lite slave
===============

The slave takes one access at a time and passes it to the core. Every ready
and response signal comes from a flop. The table shows one access with a
master that waits for nothing, counted in ``aclk`` cycles.

.. list-table:: One access to a plain register
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Ports
   * - 1
     - ``awvalid`` and ``wvalid`` (or ``arvalid``) rise while the slave is
       idle.
   * - 2
     - ``awready`` and ``wready`` (or ``arready``) are high, and the transfer
       takes place at the end of the cycle.
   * - 3 and 4
     - The core performs the access.
   * - 5
     - ``bvalid`` (or ``rvalid`` with ``rdata``) is high, and the response is
       transferred at the end of the cycle if ``bready`` (or ``rready``) is
       high.
   * - 6
     - The slave is idle and looks at the valid signals again.
   * - 7
     - The next access can get its ready signals.

The rules behind the table are these.

- The slave raises ``awready`` and ``wready`` together, for one cycle, only
  after an edge at which ``awvalid`` and ``wvalid`` were both high. It raises
  ``arready`` for one cycle after an edge at which ``arvalid`` was high. A
  master that waits for ``awready`` before it raises ``wvalid`` breaks the
  AXI protocol and would wait for ever. A lone ``awvalid`` does not count as
  a waiting write.
- No ready signal is raised while a response waits for ``bready`` or
  ``rready``, or while an access is with the core. The ready signals may
  therefore stay low for many cycles, for example while an invalidate sweeps
  the cache.
- When a write and a read both wait at the deciding edge, the kind opposite
  to the last access taken goes first. After ``aresetn`` the first such
  choice goes to the write. When only one kind waits, it is taken whatever
  the last kind was.
- ``bresp``, ``rresp`` and ``rdata`` change only when a response starts, and
  they and ``bvalid`` or ``rvalid`` are held until the master's ready.
- A write with ``wstrb`` other than ``0xF`` is answered with ``SLVERR`` in
  cycle 3, without going to the core. Every other refused access is
  answered in cycle 5, as a plain register.
- ``PC`` accesses wait for an empty slot in the core, and a ``PC`` write is
  answered only after the scheduler SRAM has been written.
  ``INVALIDATE`` is answered after the cache sweep. Their responses come
  later than cycle 5.

The register is selected by address bits 11 to 2, and bits 1 and 0 are
ignored. An access is refused with ``SLVERR`` and changes nothing when its
address is not in the map below, when a write has ``wstrb`` other than
``0xF``, when it writes a read-only register, or when it reads the
write-only ``INVALIDATE``. A refused read returns zero.

Register map
------------

Access is R (read-only), W (write-only) or RW. All registers except ``ID``
belong to the core and take their reset values at a core reset. A reset of
``aresetn`` alone leaves them unchanged.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 18 7 13 50

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - ``0x000``
     - ``ID``
     - R
     - ``0x4D545031``
     - Block identifier.
   * - ``0x004``
     - ``STATUS``
     - R
     - ``0x0``
     - Bit 0: cache ready, that is the reset sweep has finished and no
       invalidate is pending. Bits 31 to 1 read zero.
   * - ``0x008``
     - ``INVALIDATE``
     - W
     - none
     - Any value invalidates the whole instruction cache. The write response
       comes after the tags have been swept.
   * - ``0x010``
     - ``SELECT``
     - RW
     - ``0x0``
     - Bits 6 to 0: the stream that ``PC`` and ``STREAM_STATUS`` refer to.
       Other bits are ignored and read zero.
   * - ``0x014``
     - ``PC``
     - RW
     - not reset
     - Bits 29 to 0: the selected stream's PC. Bits 31 and 30 read zero. A
       write takes effect only if the stream is stopped, and is otherwise
       refused with ``SLVERR``. The check uses the stream's status of the
       previous cycle.
   * - ``0x018``
     - ``STREAM_STATUS``
     - R
     - ``0x20``
     - State of the selected stream, one cycle old (table below).
   * - ``0x020 + 4k``
     - ``RUN_SET[k]``
     - RW
     - ``0x0``
     - ``k`` = 0 to 3. Writing 1 to bit ``i`` sets the running bit of stream
       ``32k + i``; zeros change nothing. Reads return the running bits of
       streams ``32k`` to ``32k + 31``.
   * - ``0x030 + 4k``
     - ``RUN_CLEAR[k]``
     - RW
     - ``0x0``
     - Writing 1 to bit ``i`` clears the running bit of stream ``32k + i``;
       zeros change nothing. Reads return the running bits.
   * - ``0x040 + 4k``
     - ``STOPPED[k]``
     - R
     - ``0xFFFFFFFF``
     - Stopped bits of streams ``32k`` to ``32k + 31``.
   * - ``0x080``
     - ``CYCLES``
     - R
     - ``0x0``
     - ``clk`` cycles while counting is on.
   * - ``0x084``
     - ``ISSUED``
     - R
     - ``0x0``
     - Instructions sent to the tiles while counting is on. A held-back
       synchronizing reference counts each time it is sent.
   * - ``0x088``
     - ``MULS``
     - R
     - ``0x0``
     - ``MUL`` and ``MULI`` sent to the tiles while counting is on.
   * - ``0x08C``
     - ``FILLS``
     - R
     - ``0x0``
     - Cache lines filled while counting is on.
   * - ``0x090``
     - ``STALE``
     - R
     - ``0x0``
     - Responses dropped for their generation. Always counts.
   * - ``0x094``
     - ``REQUESTS``
     - R
     - ``0x0``
     - Requests taken by the network while counting is on.
   * - ``0x098``
     - ``RESPONSES``
     - R
     - ``0x0``
     - Responses taken while counting is on, stale ones included.
   * - ``0x09C``
     - ``PERF_CONTROL``
     - RW
     - ``0x0``
     - Bit 0. Writing 1 starts counting in the edge of the write and clears
       ``CYCLES`` to ``RESPONSES`` (not ``STALE``) in the next edge, from
       which they count from zero. Writing 0 stops all of them in one edge.
       Reads return bit 0.

The counters are 32 bits wide and wrap.

.. list-table:: Bits of STREAM_STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set while
   * - 0
     - running
     - the running bit is set
   * - 1
     - in flight
     - an instruction of the stream is in flight
   * - 2
     - counter full
     - the stream has 8 references outstanding
   * - 3
     - retry wait
     - a synchronizing reference has failed and not yet succeeded
   * - 4
     - busy in tile
     - the stream has a reference outstanding, a retry pending or a
       synchronizing reference held back
   * - 5
     - stopped
     - bits 0, 1 and 4 are all clear

A stream is stopped when its running bit is clear, it has no instruction in
flight and its tile reports it not busy. Streams come out of reset stopped.
Their PCs are held in the scheduler SRAM and are not reset, so software writes
a stream's PC before it sets the stream running. ``STOP`` leaves the PC at the
instruction after it.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, each listed outcome is correct behaviour.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 26 12 62

   * - Case
     - Order
     - Outcomes
   * - Two streams, ``LD`` and ``ST`` on one word
     - free
     - Each access is atomic. The load returns the value before or after the
       store.
   * - Two streams, two ``ST`` on one word
     - free
     - The word ends with one of the two values.
   * - Two streams, ``LDFE`` on one full word
     - free
     - Exactly one succeeds and takes the value, and the word becomes empty.
       The other fails and is retried until a later ``ST`` or ``STEF`` fills
       the word. Which stream wins is up to the network.
   * - Producers ``STEF`` and consumers ``LDFE`` on one word
     - free
     - Every value stored is loaded exactly once. Failed attempts are retried
       and are not visible to software.
   * - One stream, two references to one word with no waiting reference or
       ``DRAIN`` between
     - free
     - Two loads return the word as it stood at either access. Two stores
       leave either value. A load and a store give no defined result, and
       software must not issue them so.
   * - A retry and later references of the same stream
     - free
     - References the stream issued after the synchronizing reference and
       before its failure came back may be performed before the retry
       succeeds, so a retried ``LDFE`` can return the value of a later ``ST``
       of its own stream. After the failure has come back the stream issues
       nothing until the retry succeeds. A later synchronizing reference is
       held back and performed after it.
   * - A fill and a fetch of the same line
     - fixed
     - The fetch either hits after the line's tag is written, or misses and
       waits for the fill. The tag is written last, so the instruction
       executes exactly once, from the filled word.
   * - Misses on two lines of one cache index
     - fixed
     - The second waits until the first line is written, then fetches again
       and fills its line. No word of one line is taken for the other. The
       line of a fill is not replaced before every ready stream that waited
       on that fill has fetched once, and the stream that holds the fetch
       turn reserves a fill entry's next fill for its own line. A stream that
       misses and is not held back issues within the bound ``W`` of the
       specification (Fetch and the instruction cache, Guard and forward
       progress), about 391,600 cycles plus 640 per cycle of the network's
       fill latency, however many lines and indexes the other streams use,
       unless an invalidate comes between.
   * - A fill and an invalidate
     - fixed
     - No fill starts while the invalidate is pending. Fills already out
       finish and are then swept with the rest. After the write response
       every line is invalid. Instructions fetched before the response may
       come from old lines.
   * - A ``PC`` write and a running stream
     - fixed
     - ``SLVERR``, and the PC is unchanged.
   * - A ``PC`` write and a stream after ``RUN_CLEAR`` or ``STOP``
     - fixed
     - ``SLVERR`` until the stream is stopped (``STOPPED`` bit set). Once it
       is stopped the write succeeds, and the stream starts from the written
       PC when it is next set running. The stream's last next-PC write came
       before. Because the check uses the status of the previous cycle, a
       write that starts in the cycle in which the stream becomes stopped
       is still refused.
   * - A ``PC`` read and a running stream
     - free
     - The value is the stream's PC as it stood in the scheduler SRAM at the
       read, which is the PC of an instruction in flight or of the next one.
   * - ``RUN_CLEAR`` and a stream in flight
     - fixed
     - The instruction in flight completes, with its references. The stream
       then picks nothing more and becomes stopped when its tile is idle.
   * - ``RUN_SET`` and a ``STOP`` of the same stream in one cycle
     - fixed
     - The running bit stays set, and the stream goes on at the instruction
       after the ``STOP``.
   * - A result and load data for one bank
     - fixed
     - In the tile a result always takes ``wb_reg`` first, and load data
       waits. The write queue writes in the order of arrival, and operand
       reads see the newest entry. If both write one register, which breaks
       the software rule below, the later arrival wins.
   * - An AXI4-Lite read and write waiting together
     - fixed
     - Served one at a time. The kind opposite to the last access taken goes
       first, and the write after ``aresetn``.
   * - A response and a core reset
     - fixed
     - A response from before the reset arrives with the old generation. It
       is taken, dropped and counted in ``STALE``.


Resets
======

Each domain's reset input passes through a two-flop synchronizer for both
assertion and release. The registers of a domain take their reset values, and
later leave them, two to three cycles of the domain's clock after the pin
changes: the pin is sampled at the first rising edge, the second flop follows
at the next, and the registers act on the edge after that. A reset must be
held for at least 4 cycles of its domain's clock. No port accepts a transfer
while the logic behind it is in reset.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core resets: streams stop and their running bits clear, every
       reference slot, counter, retry, queue and buffer is emptied, the
       performance counters and ``STALE`` clear, and the generation bit
       flips. Register contents, PCs and cache data are not reset. In the
       edge at which the core enters reset, ``req_valid`` and ``rsp_ready``
       fall and stay low until it leaves reset. The tiles follow two cycles
       later. After release the cache tags are swept for 66 cycles before
       the first pick, and ``STATUS`` bit 0 shows it.
   * - ``aresetn`` alone
     - The slave resets. At the first ``aclk`` edge at which it is in reset,
       all its outputs go low, and an access in progress or a response
       waiting for ``bready`` or ``rready`` is forgotten. The core keeps
       running, and the network ports go on as before. A command that the
       core had taken from the slave is abandoned, and its reply is never
       taken as the reply to a later access. An abandoned write may or may
       not have taken effect, and an abandoned invalidate may or may not have
       been carried out.
   * - Both
     - Everything resets and the generation bit is cleared. This is allowed
       only under the rule in Software rules.

Network port. A request offered in the cycle before the edge at which the
core enters reset can still be transferred at that edge. It carries the old
generation, so its response is dropped when it returns. A response taken at
that edge is discarded with the buffer and is not counted in ``STALE``.
Responses that the network offers while the core is in reset wait, because
``rsp_ready`` is low. ``rsp_ready`` rises at the first edge at which the core
is out of reset, and ``req_valid`` can rise from the same edge.

AXI4-Lite port during a core reset. The slave is not reset by ``rst_n``, but
it follows the core's reset at its next ``aclk`` edge. It sees every core
reset, because the core's reset reaches it stretched to at least two ``clk``
cycles. While the core is in reset the slave raises no ready signal. An
access transferred at an edge at which the slave sees the core in reset is
answered with ``SLVERR`` in the next cycle (a read returns zero) and does not
reach the core. This happens to an access whose ready signals were already
high when the core's reset began in the middle of that ``aclk`` cycle. A
command that was with the core is
withdrawn and answered with ``SLVERR``, even if the core acknowledged it in
the same edge, and whether the core performed it is not specified. Software
must read the state back. A response that was already on the port when the
reset came is kept as it was.

After each reset ends, the first access may come in the first cycle. An
access whose valid signals were held through a core reset gets its ready
signals in the cycle after the slave sees the reset end. An access whose
valid signals are high at the third ``aclk`` edge after ``aresetn`` rises
gets its ready signals in the next cycle, and the first choice between a
waiting write and a waiting read goes to the write. The core answers such an
access when it is able to, for example after its tag sweep for
``INVALIDATE``.


Software rules
==============

These rules bind the software and the chip. The block does not check them.

1. Wait bit. The destination register of a load issued without the wait bit
   must be neither read nor written until a later waiting reference or a
   ``DRAIN`` of the same stream has completed. A waiting reference completes
   only when every earlier reference of its stream has completed and its load
   data is written, so any later one will do. The instruction set document
   gives examples.
2. Reset of both domains. ``rst_n`` and ``aresetn`` may be reset together,
   or with any overlap, only while the chip network also discards every
   outstanding request and response of this block. Otherwise the chip resets
   ``rst_n`` alone. ``rst_n`` must fall at least 3 ``aclk`` cycles after
   ``aresetn`` rises. Closer, the two count as a reset of both domains.
3. Repeated core reset. A second reset of ``rst_n`` alone must not begin
   within the network's longest response time after the first.
4. Synchronizing references. A synchronizing reference must not wait for a
   word that only later instructions of its own stream change. Once it has
   failed, its stream issues nothing until it succeeds, so the stream would
   wait for good.


Ports of mtp_tile
=================

``mtp_tile`` has one parameter, ``MUL_STEP`` (allowed 8, 16 and 32), whose
default comes from the package ``mtp_pkg`` and is 8. All its ports lie on
its north edge and run on ``clk``. All functional inputs are registered in
the tile before use and all functional outputs come straight from a tile
flop. ``clk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are
not registered, and ``test_mode`` and ``mrsp_full`` are not used. After reset
every valid, completion and status output is low, except ``sts_reqq_free``,
which is 8. Payload outputs (entries, PCs, register numbers, data, addresses,
opcodes and tags) are not reset.

.. list-table:: Ports of mtp_tile
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous core reset, active low, driven from a spine flop and
       registered once more in the tile.
   * - ``test_mode``
     - in
     - 1
     - As at the top.
   * - ``scan_en``
     - in
     - 1
     - Shift enable, and test enable of the tile's clock gates.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The tile's four chains. ``scan_out`` is tied low in the RTL.
   * - ``iss_valid``
     - in
     - 1
     - An instruction for this tile.
   * - ``iss_entry``
     - in
     - 4
     - Its stream's entry in the group.
   * - ``iss_op``
     - in
     - 6
     - Opcode.
   * - ``iss_rd``
     - in
     - 5
     - Destination register.
   * - ``iss_wait``
     - in
     - 1
     - Wait bit.
   * - ``iss_imm``
     - in
     - 32
     - Immediate.
   * - ``iss_pc``
     - in
     - 30
     - The instruction's PC.
   * - ``iss_a``, ``iss_b``
     - in
     - 64, 64
     - Values of ``rs1`` and ``rs2``, forwarded.
   * - ``wb_npc_valid``
     - out
     - 1
     - Outcome of the instruction issued two cycles before.
   * - ``wb_npc_entry``
     - out
     - 4
     - Its entry.
   * - ``wb_npc_pc``
     - out
     - 30
     - PC to write to the scheduler SRAM: the next PC, or the instruction's
       own PC when it is held back.
   * - ``wb_npc_done``
     - out
     - 1
     - The instruction completes now.
   * - ``wb_npc_stop``
     - out
     - 1
     - ``STOP``: clear the running bit (``wb_npc_done`` is also high).
   * - ``wb_reg_valid``
     - out
     - 1
     - A register write.
   * - ``wb_reg_entry``
     - out
     - 4
     - Its entry.
   * - ``wb_reg_rd``
     - out
     - 5
     - Its register.
   * - ``wb_reg_data``
     - out
     - 64
     - Its value.
   * - ``wb_reg_load``
     - out
     - 1
     - 1 for load data (a released response retires now), 0 for a result.
   * - ``wb_reg_done``
     - out
     - 1
     - The stream completes with this result (a multiply).
   * - ``wb_rsp_ret``
     - out
     - 1
     - One released response retires: load data on ``wb_reg``, or a store
       acknowledgement, failed synchronizing response or stray response
       consumed.
   * - ``wb_done_valid``
     - out
     - 1
     - A completion from the tracker: waiting reference, ``DRAIN``, or
       release of a held-back synchronizing reference.
   * - ``wb_done_entry``
     - out
     - 4
     - Its entry.
   * - ``mreq_valid``
     - out
     - 1
     - One request, as a one-cycle pulse. There is no ready.
   * - ``mreq_addr``
     - out
     - 48
     - Address.
   * - ``mreq_data``
     - out
     - 64
     - Store data, or zero for a load.
   * - ``mreq_kind``
     - out
     - 3
     - Low three bits of the network opcode (``0x30`` to ``0x34``); the spine
       supplies the constant upper bits, so no tile output is constant.
   * - ``mreq_tag``
     - out
     - 7
     - ``{entry[3:0], slot[2:0]}``.
   * - ``mreq_credit``
     - in
     - 1
     - One credit returned. The tile holds 2 credits after reset and sends
       only against a credit. A credit on ``mreq_credit`` in cycle ``x`` can
       be used by ``mreq_valid`` in ``x + 2``.
   * - ``mrsp_valid``
     - in
     - 1
     - A released response for this tile.
   * - ``mrsp_data``
     - in
     - 64
     - Its data.
   * - ``mrsp_addr``
     - in
     - 48
     - Its address.
   * - ``mrsp_tag``
     - in
     - 7
     - ``{entry, slot}``.
   * - ``mrsp_full``, ``mrsp_fail``
     - in
     - 1, 1
     - As at the top.
   * - ``sts_cnt_full``
     - out
     - 16
     - Per entry: the lookahead counter is 8.
   * - ``sts_retry``
     - out
     - 16
     - Per entry: a synchronizing reference has failed and not yet succeeded.
   * - ``sts_busy``
     - out
     - 16
     - Per entry: the counter is not zero, a retry is pending or a
       synchronizing reference is held back.
   * - ``sts_reqq_free``
     - out
     - 4
     - Free entries of the 8-entry request queue (0 to 8). An entry counts
       as free from the edge that raises its ``mreq_valid``.

Timing and rules of the tile
----------------------------

- An instruction at the port in cycle ``t`` is taken at the end of ``t``,
  executes in ``t + 1``, and its outcome is on ``wb_npc_*`` in ``t + 2``.
  Every instruction gets exactly one ``wb_npc_valid``.
- A single-cycle result is on ``wb_reg`` in ``t + 2``. A product is on
  ``wb_reg`` with ``wb_reg_done`` in ``t + 1 + 64/MUL_STEP``, and for a
  multiply ``wb_npc_done`` is low.
- A memory instruction takes the lowest slot of its stream that was free at
  the start of ``t + 1``, raises the counter and enters the request queue.
  ``wb_npc_done`` is high unless the wait bit is set. Its request is on
  ``mreq_*`` in ``t + 3`` at the earliest.
- A synchronizing reference that reaches the tile while another of its
  stream is outstanding is held back: ``wb_npc_pc`` is the instruction's PC,
  ``wb_npc_done`` is low, and ``wb_done_valid`` comes in the edge in which
  the first one's successful response retires on ``wb_rsp_ret``.
- Counters and ``sts_*`` change in the same edge as the ``wb_*`` outputs that
  report the change. The lookahead counter is the number of slots in use.
- The tile registers ``mreq_credit`` before it counts the credit. Retries
  never enter the request queue. When a retry and the queue's head both
  wait, they are sent in turn, and retries of different entries take turns
  among themselves.
- A released response on ``mrsp_*`` in cycle ``t`` is looked up in the slot
  table in ``t + 1``, and its load data is on ``wb_reg`` in ``t + 3`` at the
  earliest. Results take ``wb_reg`` before load data. The response FIFO
  holds 4 entries, and the tile handles at most one response per cycle, in
  order. Each released response retires with exactly one ``wb_rsp_ret``. A
  response for a free slot, and a failed response that is not its stream's
  synchronizing reference, is dropped.
- When a counter reaches zero while a waiting reference or ``DRAIN`` of that
  entry is pending, ``wb_done_valid`` rises in the same edge as the last load
  data leaves on ``wb_reg``. There is at most one ``wb_done_valid`` per cycle.
- An instruction that executes in the cycle in which the FIFO head retires a
  response of its own stream sees the state after that response. A second
  synchronizing reference is then taken normally if the first one succeeds
  in that cycle, and a ``DRAIN`` whose stream's last slot is freed in that
  cycle completes at once on ``wb_npc_done``. ``wb_done_valid`` therefore
  never comes in the same edge as the instruction's own ``wb_npc_valid``.

The spine guarantees the tile these conditions, and the tile may rely on
them:

- no issue for an entry whose ``sts_cnt_full`` or ``sts_retry`` is set, or
  that has an instruction in flight,
- no issue while fewer than 4 request-queue entries were free as last seen,
- issues at least 4 cycles apart, and at least 8 cycles after a multiply
  when ``MUL_STEP`` is 8,
- at most 4 responses released to the tile and not yet retired.
