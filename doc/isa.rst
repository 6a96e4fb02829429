===============
Instruction set
===============

Each stream has 32 general registers of 64 bits (``r0`` to ``r31``) and a PC.
``r0`` is an ordinary register, and registers have no reset value. The PC is
a 30-bit word address, and PC arithmetic wraps modulo 2\ :sup:`30`. Memory is
addressed in bytes with 48-bit addresses and is accessed in 64-bit words,
each with a full/empty bit that the synchronizing references test and set.

Instructions are 64 bits wide and all have one format.

.. list-table:: Instruction word
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Use
   * - [63:58]
     - op
     - opcode
   * - [57:53]
     - rd
     - destination register
   * - [52:48]
     - rs1
     - first source register (``a``), also the base of an address
   * - [47:43]
     - rs2
     - second source register (``b``), also the data of a store
   * - [42]
     - wait
     - wait bit of a memory instruction, ignored elsewhere
   * - [41:32]
     -
     - must be zero, ignored by the hardware
   * - [31:0]
     - imm
     - immediate

Fields that an instruction does not use are ignored. Below, ``a`` is the value
of ``rs1`` and ``b`` the value of ``rs2``, ``sext(imm)`` is the immediate
sign-extended to 64 bits and ``zext(x)`` a value zero-extended to 64 bits.
Branch and jump offsets count instruction words.


Instructions
============

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 10 52 30

   * - op
     - Name
     - Effect
     - Next PC
   * - 00
     - NOP
     - none
     - pc + 1
   * - 01
     - ADD
     - rd = a + b
     - pc + 1
   * - 02
     - SUB
     - rd = a - b
     - pc + 1
   * - 03
     - AND
     - rd = a & b
     - pc + 1
   * - 04
     - OR
     - rd = a | b
     - pc + 1
   * - 05
     - XOR
     - rd = a ^ b
     - pc + 1
   * - 06
     - SLT
     - rd = 1 if a < b as signed numbers, else 0
     - pc + 1
   * - 07
     - SLTU
     - rd = 1 if a < b as unsigned numbers, else 0
     - pc + 1
   * - 08
     - SLL
     - rd = a shifted left by b[5:0]
     - pc + 1
   * - 09
     - SRL
     - rd = a shifted right by b[5:0], zeros in
     - pc + 1
   * - 0A
     - SRA
     - rd = a shifted right by b[5:0], sign bits in
     - pc + 1
   * - 0B
     - MUL
     - rd = low 64 bits of a * b
     - pc + 1
   * - 11 to 1B
     - ADDI, SUBI, ANDI, ORI, XORI, SLTI, SLTIU, SLLI, SRLI, SRAI, MULI
     - as opcodes 01 to 0B with b = sext(imm), except that ANDI, ORI and XORI
       use zext(imm) and SLLI, SRLI and SRAI use imm[5:0]
     - pc + 1
   * - 1C
     - LUI
     - rd = {imm, 32'b0}
     - pc + 1
   * - 20
     - BEQ
     - none
     - pc + sext(imm) if a == b, else pc + 1
   * - 21
     - BNE
     - none
     - pc + sext(imm) if a != b, else pc + 1
   * - 22
     - BLT
     - none
     - pc + sext(imm) if a < b signed, else pc + 1
   * - 23
     - BGE
     - none
     - pc + sext(imm) if a >= b signed, else pc + 1
   * - 24
     - BLTU
     - none
     - pc + sext(imm) if a < b unsigned, else pc + 1
   * - 25
     - BGEU
     - none
     - pc + sext(imm) if a >= b unsigned, else pc + 1
   * - 26
     - JAL
     - rd = zext(pc + 1)
     - pc + sext(imm)
   * - 27
     - JALR
     - rd = zext(pc + 1)
     - (a + sext(imm))[29:0]
   * - 30
     - LD
     - rd = mem[ea]
     - pc + 1
   * - 31
     - ST
     - mem[ea] = b, full/empty bit set to full
     - pc + 1
   * - 32
     - LDFE
     - when the word is full: rd = mem[ea] and the word becomes empty
     - pc + 1
   * - 33
     - STEF
     - when the word is empty: mem[ea] = b and the word becomes full
     - pc + 1
   * - 34
     - LDFF
     - when the word is full: rd = mem[ea], and the word stays full
     - pc + 1
   * - 38
     - DRAIN
     - completes when the stream has no reference outstanding
     - pc + 1
   * - 3F
     - STOP
     - clears the stream's running bit
     - pc + 1
   * - other
     -
     - executes as NOP
     - pc + 1

``SLTIU`` compares ``a`` with the sign-extended immediate as unsigned
numbers. ``JALR`` reads ``a`` before it writes ``rd``, so ``rd`` may equal
``rs1``. A multiply takes ``64/MUL_STEP`` cycles in the tile; its result is
the same for each step.

The examples in these documents use the notation of the project's assembler.
A memory instruction with the wait bit carries the suffix ``.w``, a load is
written ``ld r5, 16(r1)`` and a store ``st r2, 8(r1)`` (the word at
``r1 + 8`` becomes ``r2``).


Memory references
=================

The effective address is ``ea = (a + sext(imm))[47:0]`` with bits [2:0]
forced to zero, the byte address of a 64-bit word. ``LD`` and ``ST`` ignore
the full/empty bit, although ``ST`` sets it to full. They cannot fail.

``LDFE``, ``STEF`` and ``LDFF`` are the synchronizing references. One that
finds the bit in the wrong state fails without effect, and the hardware
repeats it until it succeeds. Software sees only the successful access. While
a failed reference waits for its retry, its stream issues nothing.

A store's data is read at issue, so its source register may be written again
by the very next instruction. A load's destination is written when the data
arrives, which can be long after the load has completed (see below).

A stream can have up to 8 references outstanding. A stream with 8 outstanding
issues nothing until one of them has completed.


Wait bit and DRAIN
------------------

A memory instruction without the wait bit completes as soon as its reference
is on its way, and the stream goes on. With the wait bit set, it completes
only when this reference and every earlier reference of the stream have
completed and all their load data has been written. ``DRAIN`` waits in the
same way without sending a reference. A waiting reference and ``DRAIN`` are
therefore barriers for the references of their stream.


Ordering rules
==============

The network may perform references in any order and return them in any
order. The rules below say what a program may rely on.

1. A stream's references are performed in no particular order, unless a
   waiting reference or a ``DRAIN`` lies between them. Everything before a
   completed waiting reference or ``DRAIN`` is performed before anything
   after it.
2. A stream's synchronizing references are performed in program order, since
   a stream has only one outstanding at a time.
3. References issued after a synchronizing reference but before it failed may
   be performed before its successful retry.
4. References of different streams are not ordered with each other. Streams
   coordinate through the full/empty bits.
5. The destination of a load issued without the wait bit must be neither read
   nor written until a later waiting reference or a ``DRAIN`` of the same
   stream has completed.
6. Two outstanding references of one stream to the same word must both be
   loads or both be stores, and two such stores leave either value.
7. The instruction cache does not see stores. Code written by stores runs
   only after those stores have completed and the cache has been invalidated
   through the AXI4-Lite slave.
8. A synchronizing reference must not wait for a word that only later
   instructions of its own stream change. Once it has failed, its stream
   issues nothing until it succeeds.

Rule 5 is the one that catches people. The hardware does not track load
destinations, so a violation reads or leaves a stale value without any error.


Examples
========

A load whose result is needed at once carries the wait bit::

   ld.w  r5, 0(r1)        # completes when r5 is in the write queue
   add   r6, r5, r2       # reads the loaded value

Independent loads go out without the wait bit, so up to eight are in the
network at once, and one ``DRAIN`` waits for all of them::

   ld    r4, 0(r1)
   ld    r5, 8(r1)
   ld    r6, 16(r1)
   ld    r7, 24(r1)
   drain                  # all four loads have written their registers
   add   r8, r4, r5

A later waiting load also covers earlier ones. In the sequence below the
``r5`` response may come back first, but ``ld.w`` completes only when the
stream has nothing outstanding, so ``r4`` is valid too::

   ld    r4, 0(r1)
   ld.w  r5, 0(r2)
   add   r6, r4, r5

Reading ``r4`` straight after ``ld r4`` breaks rule 5. So does writing it,
for example with ``addi r4, r4, 1``, because the load data can still arrive
afterwards and overwrite the sum.

A store followed by a load of the same word needs a barrier between them,
otherwise the load may return the old value (rule 1)::

   st.w  r2, 0(r1)        # performed before the next instruction issues
   ld.w  r3, 0(r1)        # returns r2

A producer hands values to a consumer through a word whose full/empty bit
starts empty. The producer's ``drain`` makes sure its data is in memory before
the flag is filled, and the consumer's waiting ``ldfe`` keeps its later loads
behind the handover (rule 1)::

   # producer                      # consumer
   st     r2, 0(r9)                ldfe.w r4, 0(r8)    # waits until full
   st     r3, 8(r9)                ld     r5, 0(r9)
   drain                           ld.w   r6, 8(r9)
   stef   r1, 0(r8)                add    r7, r5, r6

Without the ``drain`` the ``stef`` could be performed before the stores, and
the consumer could read old data.

The sequence below breaks rule 8 when the word at ``0(r8)`` starts empty and
no other stream fills it. If the ``ldfe`` fails before the ``st`` is picked,
the stream waits for good. If the ``st`` happens to be picked first, the
retried ``ldfe`` returns ``r2``, so the outcome depends on timing::

   ldfe   r4, 0(r8)
   st     r2, 0(r8)

A stream that ends runs ``STOP``. The stream's outstanding references still
complete, and it counts as stopped once none is left.
