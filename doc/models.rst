=============================
Model checks of the tracker
=============================

The reference tracker's replay and lookahead rules are checked with two small
Murphi models, one of the messages and one of the tile pipeline cycle by
cycle. Both run at the smallest size where requests still collide, and the
rules that the specification left open were settled in them. They live in
``model/murphi``, and ``make model`` runs them outside CI.

Running
=======

``model/murphi/run.sh`` generates each checker with rumur (the Debian package
``rumur``), compiles the C with ``cc -O2 -mcx16`` and runs it with 4 threads.
Products go to ``build/murphi``. The script fails when rumur or the compiler
is missing, when a model reports an error or leaves a ``cover`` unreached, and
when a run takes longer than 300 s. It then runs the fault copies described
at the end of this page and fails unless each one is caught.

Rumur's deadlock detection is off in both models, because a finished program
has nothing left to do. Deadlock freedom is checked as a ``liveness``
property instead: from every reachable state some path completes every
program. A state in which a stream waits for ever, or in which the tile can
only idle, fails it.

Message model
=============

``tracker_msgs.m`` has three streams of one tile, with 2 slots each and a
lookahead counter limit of 2, a request queue of 2 entries, a response FIFO of
2 entries, a network of 3 messages that performs and answers in any order,
and two memory words with full/empty bits. Every step is one message or one
decision, taken atomically. A stream picks, its instruction executes in the
tracker, the request port sends a queue head or a retry, memory performs a
request, the response buffer delivers a response (or drops it for its
generation), and the tracker handles the FIFO head.

Each message carries its tag (stream, slot and generation) and payload, plus
the index and epoch of the reference for checking. A response that the
tracker does not expect is an error: a free slot, a slot whose reference has
not been sent, a reference of another instruction or epoch, a failure of an
ordinary reference and a second retry for one stream all stop the check.

The programs are fixed per scenario, and the start state picks one of them.

.. list-table:: Scenarios of the message model
   :header-rows: 1
   :widths: 16 84

   * - Scenario
     - Programs
   * - loads
     - A: ``LD x``, ``LD y`` (wait). B: ``ST x``, ``ST y`` (wait), ``LD x``
       (wait). Both words full.
   * - producer
     - A: ``LDFE x``, ``LDFE x`` (wait). B: ``STEF x`` (wait) twice. Word x
       empty, so A's second sync is held back and B's second store retries.
   * - retry order
     - A: ``LDFE x``, ``ST x``, ``LDFE y`` (wait). B: ``ST x``, ``STEF y``,
       ``LD y`` (wait). Word x empty, y full.
   * - spin
     - A and C spin on ``LDFF x`` (wait) while B must get ``ST y``, ``ST x``
       and ``DRAIN`` out. Word x empty.
   * - reset
     - The loads programs, one core reset at any point, then A: ``LD y``
       (wait) and B: ``LD x`` (wait), which take slot 0 again.

In the reset scenario the core reset comes either alone, which flips the
generation bit and leaves the network as it is, or with ``aresetn``, which
clears the bit and, by the rule of the interface document (section Software
rules), lets the network drop this block's traffic. Liveness in this scenario
is checked after the reset only, because the same programs without a reset
are the loads scenario.

Pipeline model
==============

``tracker_pipe.m`` is one tile cycle by cycle. Each rule firing is one clock
edge, in which every register takes its next value from the current ones. The
spine's choices in that cycle (which stream to pick, which response to
release) are the rule's parameters. The arbiter's forwarding and memory run
between edges in any order. The model holds the tile's own tables and
registers with the timing of the specification (section Execution tile) and
only its stalls and bypasses.

.. list-table:: Registers of the pipeline model
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Meaning and timing
   * - ``iss``
     - Spine register at the tile port, loaded at the edge of the pick
   * - ``p8``
     - Tile input register. The instruction executes in the next cycle,
       takes its slot and raises the counter there, and enters the request
       queue at the end of that cycle
   * - ``wb_npc``, ``wb_reg``, ``wb_done``, ``wb_ret``
     - Tile outputs. The spine uses them in the cycle they are valid
   * - ``status``
     - The ``sts_*`` outputs as registered once more in the spine. The pick
       reads this copy
   * - ``rel``, ``input``, ``fifo``
     - Release register at the tile port, the tile's response input register
       and its response FIFO. The head is handled one per cycle
   * - ``queue``, ``credits``, ``credit_in``
     - Request queue, credit count and the flop that takes ``mreq_credit``
   * - ``tracker``
     - Per stream: counter, slot table, retry register, waiting, held and
       sync-outstanding flags, ``sts_retry``
   * - ``multiplier``
     - Busy flag and remaining steps of the one multiplier
   * - ``transit``
     - The spine's count of responses released to the tile and not retired

The sizes are scaled down together, so each relation that the specification
derives still holds with the same margin or less.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1
   :widths: 34 14 14 38

   * - Quantity
     - Tile
     - Model
     - Relation kept
   * - Streams, slots, counter limit
     - 16, 8, 8
     - 3, 2, 2
     - slots equal the limit
   * - Cycles between picks of a tile
     - 4
     - 2
     - products and results never meet
   * - Extra multiply cycles
     - 3
     - 1
     - fewer than the cycles between picks
   * - Pick to the tile port, request queue, pick threshold
     - 7, 8, 4
     - 1, 2, 2
     - the picks that can reach P8 after the count the pick saw (3 in the
       tile, 2 in the model) fit within the threshold
   * - Response FIFO, transit limit
     - 4, 4
     - 2, 2
     - limit equals the depth
   * - Credits
     - 2
     - 2
     - as in the tile

.. list-table:: Scenarios of the pipeline model
   :header-rows: 1
   :widths: 16 84

   * - Scenario
     - Programs
   * - loads
     - A: ``LD x``, ALU, ``DRAIN``. B: ``LD y``, ``MUL``, ``LD x`` (wait). The
       product and A's result can land on consecutive cycles while both loads
       wait at the FIFO head.
   * - producer
     - As in the message model.
   * - spin
     - A and C spin on ``LDFF x`` (wait) while B must get ``ST x`` out, then
       ``DRAIN``.
   * - drain race
     - A: ``STEF y``, ``LD y`` (wait). B: ``LD x``, ``LDFE y``, ``DRAIN``.
   * - queue
     - A: ``LD x``, ``LD y``. B: ``ST y``, ``LD x``. C: ``LD y``. Five
       references, enough to fill the request queue while the credits are
       out.

Properties
==========

.. list-table:: What the models check
   :header-rows: 1
   :widths: 46 27 27

   * - Property
     - Message model
     - Pipeline model
   * - The counter equals the slots in use, never below 0 or above the limit
     - yes
     - yes
   * - A slot is in use exactly while its one reference is outstanding
     - yes
     - yes
   * - A response frees the slot that sent it, and matches its instruction
     - yes
     - yes
   * - Old-generation messages never carry a live tag
     - yes
     - no reset
   * - Load data is the word memory held at the access
     - yes
     - yes
   * - A waiting reference or ``DRAIN`` completes only after every earlier
       reference has completed and its load data is written
     - yes
     - yes
   * - Across a completed fence, memory performs a stream's references in order
     - yes
     - yes
   * - The request queue sends a stream's references in program order
     - yes
     - yes
   * - The queue head is passed by at most one retry
     - yes
     - yes
   * - One synchronizing reference and one retry per stream
     - yes
     - yes
   * - Every stream in flight is owed a completion
     - yes
     - yes
   * - At most one completion per stream per cycle, at most one ``wb_done``
     - no
     - yes
   * - Results never meet load data or each other on ``wb_reg``
     - no
     - yes
   * - The FIFO has room whenever the input register pushes
     - no
     - yes
   * - The request queue has room at P8 without a pop in that edge
     - yes
     - yes
   * - A slot is free when a memory instruction executes, with the pick
       reading ``sts_*`` through the spine's register
     - yes
     - yes
   * - Credits cover the arbiter buffer
     - no
     - yes
   * - Some path completes every program
     - yes
     - yes

Covers in both models confirm that the interesting cases are reached: a
second sync held back and released, a retry meeting a queue head, load data
waiting behind a result with the FIFO full, ``DRAIN`` executing in the cycle
of the last response, a second sync executing in the cycle the first one
completes, the queue and the FIFO full, the counter full and the credits at
zero. Rumur fails a run that leaves a cover unreached.

What they leave out
===================

The models hold one tile and treat the rest of the block as an environment
that may do anything the specification allows. They leave out the write
queue and its count (only the transit count of the release rule is kept),
instruction fetch and fills, the spine's round-robin (any ready stream may be
picked in any cycle), the AXI4-Lite slave, ALU and multiply values, and
addresses beyond two words. The pipeline model has no reset, so the
generation bit is checked only at message level. The tile's full sizes are
not run. The relations in the size table are what carries over, and the
derivations of the specification (sections Release rule and Request path)
give the full-size margins.

Results
=======

.. list-table:: Runs of ``make model`` (4 threads)
   :header-rows: 1
   :widths: 24 20 20 16 20

   * - Model
     - States
     - Rules fired
     - Time
     - State size
   * - ``tracker_msgs``
     - 169,644
     - 552,102
     - 6 s
     - 488 bits
   * - ``tracker_pipe``
     - 724,464
     - 1,883,642
     - 67 s
     - 603 bits

The times were taken on a shared machine under load. Most of the pipeline
model's time goes into the liveness proof, which Rumur does in passes after
the search (the search itself takes about 10 s). With compilation and the
fault copies the whole script took 2 min 55 s.

Rules the models settled
========================

We settled these rules in the models. Rules 1 and 2 decide same-cycle cases
that the specification leaves to the tile, and the others agree with it
(sections Reference tracker, Request path and Release rule).

1. A second synchronizing reference that executes in the cycle where the
   first one's success is handled is accepted, not held back. The held
   decision uses the sync-outstanding flag after this cycle's response.
   Otherwise the held flag is set after the only event that could release it.
2. ``DRAIN`` and a waiting reference are decided against the counter after
   this cycle's response. ``DRAIN`` with that counter at zero completes at
   once on ``wb_npc_done``.
3. ``sts_retry`` is set by the failed response and cleared by the
   successful one, not by the resend, and the pick skips the stream while it
   is set. A stream whose synchronizing reference has failed therefore sends
   nothing but that retry until it succeeds.
4. The transit count of the release rule includes the release not yet seen
   by the bank. With it the FIFO plus the input register never hold more
   than the limit, so the FIFO never needs a pop in the edge of a push.
5. The request queue likewise never needs the pop of the same edge, because
   the pick threshold covers every memory instruction that can reach P8
   after the count the pick saw.
6. The request port keeps one bit, the kind of the last request sent. When
   a retry and the queue head both wait, the other kind goes. Retries of
   different streams take turns from a pointer that moves past the stream
   last served. The queue head then waits behind at most one retry.
7. A stream's references leave the queue in program order. The network may
   reorder them, so memory performs a stream's references in order only
   across a completed waiting reference or ``DRAIN``.
8. A retry is free against later references of its stream. The message model
   reaches both outcomes: a retried ``LDFE`` can take the value of a ``ST``
   its own stream issued after it, and a later ``LD`` can return the word from
   before its stream's earlier ``STEF`` or after it.
9. A response to a free slot never reaches the tracker in either model while
   the generation rules hold. The tile still drops such a response and
   reports it on ``wb_rsp_ret``.
10. A stream's held release and its counter-zero completion never coincide,
    so one ``wb_done`` per cycle is enough.

Counterexamples
===============

The first run of the message model found that a stream can stall for good on
its own program. In the retry order scenario A ran ``LDFE x`` and then
``ST x`` on an empty word. When the ``LDFE`` failed before the ``ST`` was
picked, rule 3 stopped A, and only A's ``ST`` could fill the word. The design
is right to do so, and the case becomes a software rule: a synchronizing
reference must not wait for a word that only later instructions of its own
stream change. We changed the scenario so that another stream also stores to
x.

The other counterexamples come from copies of the models with one rule put
back to the plan before the second review, or to the reading we rejected.
``run.sh`` builds each copy in ``build/murphi`` and requires it to fail with
the property named in the table. The first two rows are the planted bugs that
show each model catches a plain fault. Each case is also a bench case.

.. list-table:: Counterexamples and their fixes
   :header-rows: 1
   :widths: 22 38 20 20

   * - Copy
     - Trace
     - Caught by
     - Fix and bench run
   * - counter lowered at a failed response (both models)
     - An ``LDFE`` fails and the counter drops while its slot stays taken.
     - counter equals the slots in use
     - Counter unchanged on failure (``sync``)
   * - waiting reference completed by its own response (both)
     - ``LD x`` (no wait), ``LD y`` (wait). The response of y returns first
       and completes the stream while x is outstanding.
     - fence completed before an earlier reference
     - Complete at counter zero, design review S1 (``order``)
   * - retries before the queue head (both)
     - A's failing ``LDFE x`` is resent twice while B's ``STEF x``, the only
       filler, waits at the queue head.
     - queue head passed over by a second retry
     - Alternation, design review S3 (``order``)
   * - no held-back rule (messages)
     - Two ``LDFE`` of one stream take slots and can both need the retry
       register.
     - one synchronizing reference per stream
     - Hold the second (``sync``)
   * - generation kept at a core reset (messages)
     - A load in slot 0 is out when the core resets. Its request keeps a tag
       of the current generation, which the stream's next load in slot 0
       will use again.
     - every message of this generation belongs to the slot that sent it
     - Flip the bit, design review R4 (``reset_core``)
   * - both domains reset, network keeps traffic (messages)
     - As above, with the bit cleared to its old value.
     - as above
     - Software rule 2 of the interface document, design review S6 (a rule
       on the chip, so no bench case)
   * - transit without the release in the pipe (pipeline)
     - Releases in three consecutive cycles, decided at transit 0, 0 and 1.
       An ALU result holds the head for one cycle, and the third response
       then sits in the input register while the FIFO is full. Only a pop in
       that same edge saves it.
     - FIFO has room whenever the input register pushes
     - Rule 4 (``burst``, ``mixed``)
   * - load data over a result (pipeline)
     - A load response is at the head in the cycle an ALU result is written.
     - results never meet load data
     - Results first, design review S2 (``mixed``)
   * - pick threshold one lower (pipeline)
     - With the credits out, one entry queued and two references picked two
       cycles apart, the second finds the queue full at P8.
     - request queue has room at P8
     - Threshold of the specification, design review R7 (``reqstall``)
   * - ``DRAIN`` on the old counter (pipeline)
     - ``ST x``, ``DRAIN``. The store's acknowledge is handled in the cycle
       ``DRAIN`` executes. ``DRAIN`` waits on a counter that is already zero.
     - every stream in flight is owed a completion
     - Rule 2 (``sync``, latency swept around the ``DRAIN``)
   * - held decision on the old flag (pipeline)
     - ``LDFE x``, ``LDFE x`` (wait). The first completes in the cycle the
       second executes, which is held and never released.
     - every stream in flight is owed a completion
     - Rule 1 (``sync``, latency swept around the second sync)
