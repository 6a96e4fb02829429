=============
Design review
=============

Before any design work the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults they could show. R1 to R15 are the findings of that
review, and a second review of the plan added S1 to S6. M1 to M3 are the
counterexamples of the Murphi models of the reference tracker that changed a
rule (see Model checks of the tracker). A1 is a later change to the
architecture that the routed top's timing called for, and A2 a later change
to the fetch rule that a test case called for, reviewed in the same way. A3
is a later change to the floorplan that the routed top called for; it
changes no function. The fixes below are all part of the
specification, and the cycle numbers are those of the pipeline as built.

The covering items are the twelve runs of the testbench ``tb/mtp_tb.sv``
(``+test=NAME``), the Murphi models with their planted faults
(``make model``), the four-state check ``scripts/xcheck.sh``, the floorplan
check ``scripts/check_floorplan.py`` and the first synthesis counts in
runs/. An item marked planned is not built yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flat 128-way round-robin pointer starves streams. With streams 0 to
       7, 11, 14 to 18, 20 and 21 ready, the pointer reaches 14 and 15 only
       while banks 6 and 7 are busy, so they never issue.
     - serious
     - Two-level pick: a 16-way pointer per group that moves only when the
       group issues, and an 8-way pointer over the eligible groups.
     - ``test=sustain``, ``test=irregular``
   * - R2
     - A load completes at P9, and the stream's next instruction reads the
       destination at its P4, long before the load data can reach the write
       queue.
     - serious
     - Wait bit on memory instructions, ``DRAIN``, and a software rule for
       load destinations.
     - ``test=sync``, ``test=order``, Murphi models
   * - R3
     - A 4-entry write queue overflows when a burst of responses to one group
       meets the results of that group's picks, because five responses are
       past a registered ``rsp_ready`` before it falls. Throttling instead
       cuts the port to about 0.17 responses per cycle.
     - serious
     - 8-entry write queues with a count of free entries less reservations,
       pick blocked below 4, an 8-entry response buffer whose ``rsp_ready``
       falls at 3 free entries, release per group against the count, and
       load data waiting in the tile behind results.
     - ``test=burst`` (figure ``rsp_rate``), ``test=mixed``, ``test=virus``
       (port duty)
   * - R4
     - After a reset of ``rst_n`` alone an old response carries the tag of a
       new reference and writes its register. Another drives a counter below
       zero, so the stream never runs again, and an old fill word makes a line
       valid with stale code.
     - serious
     - Generation bit in the tag, flipped by ``rst_n`` alone. Responses of
       the other generation are dropped and counted in ``STALE``, and an
       invalidate waits for outstanding fills.
     - ``test=reset_core``, Murphi message model (planted fault: generation
       kept at a core reset)
   * - R5
     - Reset asserted asynchronously reaches the D pins with 100 to 200 ps of
       spread. A clock edge inside the spread shows a request with half its
       address cleared, or starts the wrong stream after ``aresetn`` alone.
     - serious
     - Assertion and release through each domain's synchronizer, no
       asynchronous clear, latency stated in the interface document.
     - ``test=reset_core``, ``test=reset_axi``, ``scripts/xcheck.sh`` (no
       control output unknown after reset)
   * - R6
     - The scheduler SRAM's one write port gets two writes in one cycle (at
       step 16 a multiply picked at 100 and an add picked at 103 would both
       write at 112), and at full issue rate neither the slave nor the fetch
       unit ever gets a port.
     - serious
     - Every next-PC write at P9. Empty pick slots for the slave and for
       fills. A PC write only to a stopped stream, otherwise ``SLVERR``.
     - ``test=mixed``, ``test=axi``, ``test=cache``
   * - R7
     - With ``req_ready`` low for long, a tile's request queue fills, and a
       reference at P8 is cancelled without a completion, which leaves its
       stream in flight for good.
     - serious
     - Free request-queue entries reported on ``sts_reqq_free``, and the pick
       needs at least 4.
     - ``test=reqstall``, Murphi pipeline model (planted fault: pick
       threshold one lower)
   * - R8
     - Two staggered grids, one per rail, put neighbouring bumps 35 um apart,
       twice as dense as a 50 um pitch allows (72 bumps instead of about 40).
     - serious
     - One 50 um array with VDD and VSS in a checkerboard, about 20 bumps a
       rail. IR split moved to 0.6% in the tile and 1.8% in the top at virus
       power, and later to 0.45% and 1.95% after the routed tile measured
       0.33% (R12).
     - tile: sign-off's ir, 0.322% and 0.329% at virus power, maps in
       runs/ (runs/tile-route.rst); top: sign-off's ir on the routed top
       (R16), 4.46% and 5.08%, a miss (runs/top-route.rst)
   * - R9
     - Multiplies and loads share the one issue slot, and a few spinning
       streams give at most 0.5 retries per cycle, so the virus would keep
       the multipliers busy only about 25% of the time.
     - serious
     - Every issue a multiply, from enough multiply streams per group (three
       at step 8). All other streams spin on failing synchronizing
       references, at least as many as the retry round trip has cycles.
       Ceiling ``(64/MUL_STEP)/8`` stated.
     - ``test=virus`` (figures ``issue_rate``, ``mul_duty``,
       ``port_req_duty``, ``port_rsp_duty``). Planned: power and IR runs
       with its activity.
   * - R10
     - A channel register on the return path makes the loop 11 cycles,
       leaving 5 spare cycles with 16 streams instead of 6.
     - minor
     - The tile's outcome register drives the write queue and the scheduler
       directly.
     - ``test=sustain``
   * - R11
     - Registering ``scan_en`` and ``test_mode`` at the tile boundary puts
       them on a chain, and shift breaks.
     - minor
     - Only functional ports are registered.
     - ``scripts/scan_shift.py``: both routed netlists, 4 chains in the
       tile and 41 at the top (R16)
   * - R12
     - Two fills to one cache index cannot be told apart by their responses.
     - minor
     - One fill per index, and each fill word checked against ``rsp_addr``.
     - ``test=cache``
   * - R13
     - At step 8 a multiply is in flight 17 cycles, so 16 multiply streams
       give 0.94 issues per cycle.
     - minor
     - Stated in the specification, with the 24 streams that step 8 needs.
       The step, now 8, was chosen from the first synthesis counts.
     - first synthesis counts (runs/), ``test=virus`` (24 multiply streams)
   * - R14
     - The top grid had no rails or straps for the spine's cells and the
       SRAMs' M4 supply pins, and ``aclk`` reached its flops about 0.3 ns
       before the top's ``clk`` registers.
     - minor
     - M1/M2 rails and M5/M6 straps over the spine and channels, and the
       ``aclk`` root delayed to match.
     - ``aclk`` delay chain built in the top's clock-tree stage (16 BUFx4
       in R15); sign-off's grid check of the routed top passes, and flat
       timing of the routed top (R16) puts ``aclk``'s registers at 517 to
       521 ps at SS, inside the 496 to 756 ps of ``clk``'s sinks
   * - R15
     - The 96 um spine holds only with macro halos of at most 6 um, and the
       cells of the top alone may come nearer 20,000 than 15,000.
     - minor
     - The floorplan script sets the halo, and the first synthesis sets the
       top's count.
     - ``scripts/check_floorplan.py`` (in CI), first synthesis counts
       (runs/): 43,855 cells of the top alone (R14), now its planned size
   * - S1
     - A stream loads ``r4`` without the wait bit, then ``r5`` with it. The
       ``r5`` response returns first, the waiting load completes, and the
       stream reads ``r4`` before its data arrives. A failed and retried
       synchronizing load does the same on an ordered network.
     - serious
     - A waiting reference completes only when its stream's counter is back
       at zero, so every earlier reference is done and its data queued.
     - ``test=sync``, ``test=order``, Murphi models (planted fault: waiting
       reference completed by its own response)
   * - S2
     - A product and a sum of one tile leave on ``wb_*`` in consecutive
       cycles while two released loads arrive. The one-entry load register is
       still full when the second load comes, and that load is lost, which
       hangs a waiting stream.
     - serious
     - A 4-entry response FIFO in the tile, and at most 4 responses released
       to a tile and not yet retired, counting the release in the pipe.
     - ``test=mixed``, ``test=burst``, Murphi pipeline model (planted faults:
       load data over a result, transit without the release in the pipe)
   * - S3
     - 127 streams spin on a word that the last stream must fill. Retries in
       the request queue keep the group busy, so the store never issues.
       Retries sent first keep the queued store from ever leaving.
     - serious
     - Retries bypass the request queue and take turns with its head at the
       tile's request port.
     - ``test=order``, Murphi models (planted fault: retries before the queue
       head)
   * - S4
     - With a program twice the cache size a fill is always outstanding, so
       an invalidate that waits for a moment without fills never sweeps, and
       the AXI4-Lite master hangs.
     - serious
     - A pending invalidate stops new fills. Missing streams wait in flight
       while the outstanding fills finish, then the tags are swept.
     - ``test=cache``
   * - S5
     - A reset of the core alone forgets an access that the slave had passed
       on, so ``bvalid`` or ``rvalid`` never comes. After ``aresetn`` alone
       the core's late reply can answer the next access.
     - serious
     - On a core reset the slave ends accepted accesses with ``SLVERR``. On
       ``aresetn`` alone the core's pending command is abandoned, and the
       slave raises a new command only once the old reply has fallen.
     - ``test=reset_core``, ``test=reset_axi``
   * - S6
     - A reset of both domains clears the generation bit, which may already
       be 0. An old response with the tag of the first new load then arrives
       before the new one and writes wrong data.
     - serious
     - Rule for the chip: both domains are reset together only while the
       network discards this block's traffic, otherwise ``rst_n`` alone.
     - ``test=reset_core`` (both resets at its end, with the network
       discarding), Murphi message model (planted fault: both domains reset,
       network keeps traffic). The rule itself binds the chip, so no test of
       the block can show a breach.
   * - M1
     - A stream runs ``LDFE x`` and then ``ST x`` on an empty word that no
       other stream fills. When the ``LDFE`` fails before the ``ST`` is
       picked, the stream issues nothing more, and only its own ``ST`` could
       fill the word.
     - serious
     - None in hardware, which must stop the stream while its retry is
       pending. Software rule: a synchronizing reference must not wait for a
       word that only later instructions of its own stream change.
     - Murphi message model; ``test=sync`` (stream 56 fails an ``LDFE`` that
       stream 57 fills some 250 cycles later, and nothing but the retry may
       leave for it meanwhile).
   * - M2
     - A stream runs ``LDFE x`` and then ``LDFE x`` with the wait bit. The
       first one succeeds in the cycle in which the second executes. Decided
       on the state before that response, the second is held back and never
       released.
     - serious
     - The held decision uses the state after this cycle's response, so the
       second one is taken normally.
     - Murphi pipeline model (planted fault: held decision on the old flag);
       ``test=sync`` (stream 58, with the first response's latency swept
       around the second one's execute cycle).
   * - M3
     - A stream runs ``ST x`` and ``DRAIN``. The store's acknowledge is
       handled in the cycle in which ``DRAIN`` executes. Decided on the
       counter before that response, ``DRAIN`` waits for a completion that
       never comes.
     - serious
     - ``DRAIN`` and waiting references are decided against the counter
       after this cycle's response, and ``DRAIN`` then completes at once.
     - Murphi pipeline model (planted fault: ``DRAIN`` on the old counter);
       ``test=sync`` (streams 59 and 60, with the store's latency swept around
       the ``DRAIN`` and the waiting load).
   * - A1
     - One issue register drives ``iss_*`` to all eight tiles. Routed (R16),
       it sits near tile column 1, and one buffer drives ``iss_b[55]`` to
       all four north tiles on a single net whose pins lie 366 um apart.
       Flat timing at SS misses setup by 251.8 ps at tile 3, where 840 ps
       of the 1.08 ns of data lie in that wire and the tile's input buffer.
     - serious
     - Two copies of the issue register, one for each half of the spine,
       each loaded only for its own four groups and fed from its own four
       banks. The stage count is unchanged, so operands still reach the
       slice eight cycles after the pick.
     - All twelve testbench runs (every issue passes through one copy, and
       ``test=sustain`` and ``test=irregular`` issue from all eight
       groups); the four-state check; flat timing of the next routed top
       (``make flat-timing``).
   * - A2
     - Streams 1 to 40 loop in one line at cache index 5 and stream 0 needs
       another line of index 5, on a network that answers in 1 cycle. Each
       fill of stream 0's line releases it with the loop streams, the first
       loop stream picked misses and starts a fill of its own line at once,
       and that line is written before stream 0's turn in the pick comes.
       Stream 0 issued nothing in 20,480 cycles while 788 lines were filled.
       With the guard alone two more cases still starve stream 0: loop
       lines on two other indexes (5 and 9, two tags each) keep both fill
       entries busy, so each time stream 0 is released and picked it finds
       both entries holding other indexes again (no store in 20,480 cycles,
       1,739 lines filled); and loop lines 0x60005 and 0x68005 at index 5
       alternate in the entry, so stream 0's third line of the index is
       never filled (no store in 20,480 cycles at latencies of 1, 5 and 20).
     - serious
     - The completing fill entry guards its index. No line is written there
       until each stream it released has passed P3 once or is held back,
       and the end of the guard is decided after that cycle's P4. A miss
       that waits for another line or index marks its stream; a turn
       pointer rests on one marked stream at a time that is not held back,
       and when that stream misses and would wait, it reserves the entry's
       next fill for its own line, which starts as soon as the entry has no
       fill and guards no other index. The review of the guard found three
       gaps in its wording, now closed in the specification: the end in
       the cycle of a join, the running bit among the reasons to be held
       back, and an invalidate, which breaks the fill bound and lengthens
       the invalidate's own. The review of the turn counted the longest turn
       ``E = 5F + 7G + 3P + 13`` case by case: until the turn holder is
       ready and unattached, ``F + G`` (the entry it waits on completes a
       fill, ends a guard, or completes a fill started under the guard), or
       ``2F + 4G`` if its own earlier reservation is still pending (the
       entry frees, the reserved fill completes, the stream fetches under
       the guard), which ends the turn; its pick and P4, ``P + 4``; at P4
       at most two rounds of waiting on an entry that an earlier turn
       reserved, ``2(F + G + P + 4)``, since each entry carries at most one
       reservation from an earlier turn; then its own reservation, ``2F +
       4G`` (the entry frees within ``F + 2G``, the reserved fill completes
       within ``F + G``, the stream fetches under the guard within ``G``).
       One more cycle comes from the pointer, which reads the marks and
       hold bits of the cycle before. The pointer reaches a marked stream
       after at most 127 other turns, which gives ``W = 128 E + 128``.
     - ``test=fetch_livelock`` (the 40-stream case, each fill of stream 0's
       line followed by its issue), ``test=fetch_two_indexes`` and
       ``test=fetch_third_line`` (the two further cases at latencies of 1,
       5 and 20 cycles), ``test=fetch_entry_one`` (the third-line case with
       its index in fill entry 1, so that the turn holder reserves entry 1)
       and ``test=fetch_livelock_128`` (128 streams at latencies of 20 to
       40 cycles), each held to the bound ``W``, in the bench's ``cache``
       run.

   * - A3
     - The top of the RTL with the fetch turn (R33, 932ee22), on the plan's
       floorplan, where the bank pairs of the two middle columns stood two
       halos (12 um) clear of the centre cluster: global routing had no
       overflow, but detailed routing left 4,383 violations, 3,900 of them
       in the strip between bank 1's SRAM and tile 1's port edge. The
       placer had put 784 of the scheduler's 958 registers between x 80
       and 200 um, around banks 1 and 5, and part of the fetch unit with
       them, so their nets to the centre crossed the pair, which closes M1 to M4 over 84 of the
       spine's 95.85 um, on M6 or through that strip (687 nets with cells
       on both sides of the pair at global placement).
     - serious
     - The two middle pairs move outward to leave a band of 36 um of
       logic between each of them and the centre cluster. Each pair stays
       under its column's tiles and the channel beside them; the die, the
       channels and the bands do not change.
     - ``make check-final-top`` (channels, halos, layers); at global
       placement ``flow/probes/wall_nets.tcl`` (537 and 478 nets across
       the two middle pairs against 687 and 513); the routed top's detailed
       routing and sign-off (runs/top-route.rst, R34). R34 still leaves
       436 violations, now at the top of bank 2 and in the strip above
       the centre's east side, so the fix is not complete.

Later changes to the architecture get the same review and add rows here.
