Bench, coverage and mutants
===========================

Runs of ``signoff run`` with ``--only lock,design,bench``, ``coverage`` and
``mutants`` on both levels, and two CI runs of a clean clone: ``.ci/run`` at
commit 79fcfd7 (23 minutes 41 seconds, mutant draws one after the other) and
at commit 0a00969 (21 minutes 19 seconds, draws side by side, with the new
sync cases). Every check passed in both. At commit e023eb4 the function
half of CI (``make -k -j 4 ci-function``: bench, mutants, case check, xcheck)
passed on a clean clone in 19 minutes 57 seconds; the flow half was not
rerun, since that commit changed only the model, cases and bench.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``bench_issue_rate`` (sustain)
     - 1.000
     - 79fcfd7, CI
   * - irregular issue rate, longest gap between a stream's stores
     - 1.000, 112 cycles (bound 1,500)
     - 79fcfd7, CI
   * - virus: cycles, issue rate, multiplier duty, port duty
     - 23,554; 1.000; 0.977; 1.000 requests and 1.000 responses a cycle
     - 79fcfd7, CI
   * - burst: responses a cycle to one group
     - 0.645 (79fcfd7); 0.647 with the slot round of 9f12f97 (3f7afb8)
     - CI
   * - coverage of lines and branches
     - both above 90% (3 of 3 items)
     - 0c62de0
   * - coverage, mtp
     - lines 99.26% (936 of 943), branches 98.54% (338 of 343)
     - 8368a4b, ``--only lock,design,bench,coverage``
   * - coverage, mtp_tile
     - lines 100% (271 of 271), branches 100% (101 of 101)
     - 8368a4b, same
   * - mutants, mtp
     - 26 of 30 and 20 of 20 (79fcfd7); 27 of 30 and 20 of 20 (0a00969);
       28 of 30 and 20 of 20 (e023eb4, 1ac3b1b, 3f7afb8 and bff1c69)
     - CI
   * - mutants, mtp_tile
     - 27 of 30 and 15 of 20 (79fcfd7); 28 of 30 and 16 of 20 (0a00969,
       e023eb4 and 1ac3b1b); 29 of 30 and 19 of 20 (96bc8f8); 30 of 30 and
       19 of 20 (3f7afb8 and bff1c69)
     - CI

The RTL read by Yosys
---------------------

The first mutants run (commit 0c62de0) stopped before drawing a mutant,
because with no mutant on, five runs failed on the RTL as Yosys reads it::

    error run: with no mutant on, run test=virus of mtp_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL virus: streams 32..63 running 0x00000000
    at the end of the counting window

Every failing run used streams 32 and up. The cause was the left-hand
variable part-select ``run_set[quarter * 32 +: 32]`` in
``mtp_sched_command``: Yosys writes it back out as a 128-bit select of the
32-bit word at a negative offset, legal by the standard (the bits outside
read as x and are masked), which Verilator reads at offset zero, so every
RUN_SET write landed on streams 0 to 31. A shift gives the same function in
every reading (commit e1fa0de), and the bench now reads RUN_SET back after
each write.

Surviving mutants
-----------------

Each survivor needs a better test; none has been removed by changing the
design. The sync case of commit 0a00969 retries synchronizing stores with
random 64-bit data in every group, which caught the earlier survivor
``mtp_tile_tracker.sv:348`` (retry data bit 35 stuck at 0). The survivors of
the run at 0a00969, judged by reading the RTL and not yet by a test:

* ``mtp_tile_tracker.sv:245``, ``wait_done && head_match[e]`` stuck at 0
  (mtp): the logic exists once per tile and entry. Commit e023eb4 runs a
  waiting load completed by its own response on every stream of ``sync``
  and compares ``ISSUED`` with the model's count; a hand copy of the RTL
  with this mutant in any of the 128 tile and entry positions fails the
  bench, and the mutants check of mtp then caught 28 of 30 and 20 of 20.
* ``mtp_pkg.sv:98``, bit 2 of the opcode inverted in ``op >= OP_LD`` (mtp):
  equivalent. ``OP_LD`` is 6'b110000, so for a 6-bit opcode the comparison
  is ``op[5] & op[4]`` and bit 2 never changes it; the prover ran out of
  time.
* ``mtp_sram_sched.sv:13``, the scheduler SRAM's write clock inverted (mtp):
  every write input comes from a rising-edge flop, so the word is stored half
  a cycle early. Only a read of the same word at the edge that ends the write
  cycle differs: an AXI PC read of a running stream can then return its next
  PC instead of its current one, both values the register map allows, so no
  test can require either.

The six survivors of the mtp_tile draw (numbers as in its ``mutants.csv``)
were still there in CI at 1ac3b1b. Commits 9f12f97 and c0b689c add tests
that catch five of them, and a seventh that the first of these commits had
let through. The sixth is equivalent:

* 13, ``mtp_tile_tracker.sv:286``, the load flag of entry 1's slot 6 stuck
  at 1. A store in that slot then writes its acknowledgement to the register
  named by its unused rd field, and no case had a store there. The
  instruction set document says that fields an instruction does not use are
  ignored. In the burst case, streams 9 and 105 (entries 1 and 13 of
  group 1) now take all eight slots once while the burst hold keeps their
  responses, with a store in slot 6 whose rd field names r13, and r13 is
  stored at the end.
* 104, ``mtp_tile_tracker.sv:286``, the write of entry 13's slot 4 always
  on. Every instruction at P9 then rewrites that slot's rd and load flag,
  so the load in it writes another register or none. No case had five
  references of entry 13 outstanding. Stream 105's round has a load in
  slot 4 whose register goes into the stored checksum.
* 107, ``mtp_pkg.sv:115``, bit 0 of ``OP_ADD`` inverted in
  ``op >= OP_ADD``. The bound becomes 0, so a ``NOP`` writes the ALU's 0
  into its rd field's register, and every ``NOP`` of the cases had all
  fields 0. The burst round of both streams runs a ``NOP`` whose rd, rs1
  and rs2 fields name r13, r2 and r3.
* 96, ``mtp_tile_tracker.sv:291``, entry 13's match inverted in the write of
  the synchronizing reference's slot and kind. Entry 13 then keeps the slot
  and kind of the other entries' last reference instead of its own, so its
  failed response is dropped when they differ in slot, or retried as the
  wrong kind. Its failed references had only come where the other
  entries' references happened to match in slot and kind (virus, order). In
  the sync case, streams 104 to 111 now spin on LDFF of a word that streams
  112 to 119 fill late, while the other entries of each group send LDFE and
  STEF. With the mutant, stream 110's failed LDFF was never retried, and the
  turn check described under 26 stopped the run.
* 16, the same mutant for entry 5 (all draw). The sync case of 0a00969
  caught it only through the timing of its LDFE takers, and the spinners
  above moved that timing, so it survived in the CI run of 96bc8f8. In
  c0b689c every stream's part after its ``STOP`` ends with a synchronizing
  load alone in slot 0 and then one in slot 1 behind a store. The stream
  that ran this part just before, in the same group, has left its last one
  in slot 1, so with the mutant the first one's completion is not matched,
  the second one is held back for good, and test=sync stops with stream 42
  still running. By the same reasoning this catches the mutant at every
  entry but 0; only entries 5 and 13 were run.
* 26, ``mtp_tile_tracker.sv:324``, bit 10 of the retry pointer's mask stuck
  at 0. Entry 10 then counts as behind the pointer, so its retry yields to
  those of the entries above the pointer. The specification (Reference
  tracker, Retries and forward progress) has retries of different streams
  take turns from a pointer that moves past the stream served last, and no
  check looked at that order. The bench's network now checks each retry at
  the port: it may not pass over an entry of its group whose failed
  response was in the tile before the retry was chosen. The tile holds two
  credits, so it chose the retry no earlier than the first cycle on the
  port of the group's request two places before, and the check allows 48
  cycles from a failed response at the port to the tile's retry register.
  In a build of the bench that only measured, no passed-over entry had
  failed more than 3 cycles before that bound in any of the twelve runs.
  With the mutant, virus and order fail, for example
  ``group 0: the retry of entry 11 went after entry 9's, passing over
  entry 10 (stream 80)``. Mutant 96 above is caught by the same check, so
  it has been seen to fail on two different faults.
* 105, ``mtp_tile_mul.sv:120``, the step gate's enable stuck at 1 through
  its ``start`` term: equivalent. The accumulator, the retired product bits
  and the multiplier's shift register then also load in idle cycles. The
  step logic reads them only while ``busy`` is set, ``busy`` rises only
  after a ``start`` cycle, which loads all of them in both designs, and the
  product reaches ``wb_reg`` only with ``finish``, which follows a ``start``
  or busy cycle. The tile's outputs are therefore the same in every cycle.
  The prover left it undecided within its minute.

Each test was first run against the draw's own mutated model of 1ac3b1b
(``+signoff_mutant=N``: test=burst for 13, 104 and 107, test=sync for 16
and 96, test=virus and test=order for 26). Every run of the unmutated bench
passed, also from all-ones and random start values (sync, burst, virus,
order, reset_core and reqstall, three seeds each). The changed cases
lengthen test=sync from 134,680 to 148,988 cycles; test=burst ends 18
cycles sooner, and its figure ``rsp_rate`` reads 0.647 against 0.645. The
tile's gate-level simulation passed 24 of 24 items with the new cases
(``signoff run signoff/mtp_tile.toml --only gatesim`` at bff1c69, 748 s, on
the synthesized netlist and routed database that the tile's full sign-off
run read). The top's gate-level simulation was not rerun with them.

The lines and branches that no run reaches are all in the top. We traced
each through the RTL but wrote no test of the reasoning:

* ``mtp_axi_slave.sv:125``, the arm with neither a command nor its
  acknowledge pending. The acknowledge falls one ``aclk`` cycle after the
  command and the slave needs two cycles before it accepts again, so no
  input seems to reach it.
* ``mtp_sched_command.sv:353``, the ``default`` item: six states in a 3-bit
  code.
* ``mtp_sched_command.sv:325``, a PC access waiting for its slot. It is
  reachable when the access meets one of the two slots that a line fill
  takes.
* ``mtp_sched_command.sv:322``, a command dropped in that wait, which needs
  ``aresetn`` to land in the same single cycle.
* ``mtp_reset_sync.sv:19``, the ``test_mode`` arm, since no run raises
  ``test_mode``. The scan shift simulation covers it on the netlists.

Coverage runs in CI at both levels (``make coverage``), about seven minutes
each, most of it the compile of the instrumented model. The mutant draws
were run once more at 8368a4b with the same results as at e023eb4
(mtp 1,125 s, mtp_tile 680 s).

With coverage added and six jobs at a time, ``.ci/run`` on a clean clone of
5eb12f7 failed in its flow half: the top's synthesis ran its canonicalize
and synthesis steps at once and found no canonical RTLIL. ORFS's make now
runs with ``-j1``, and a clean clone of 0cc44d2 passed every check in
24 minutes 23 seconds (the function half alone took 21 minutes 21 seconds
in the failed run), over the 20-minute aim because of the two coverage
runs. At 0cc44d2, after the RTL change of be9320e, coverage is 99.26% of
lines and 98.55% of branches for mtp and 100% for mtp_tile, and the mutant
draws give 28 of 30 and 20 of 20 (mtp) and 28 of 30 and 16 of 20 (mtp_tile),
with the same survivors as above.

Gate-level simulation of the tile ran in its full sign-off run (24 of 24
items, runs/tile-route.rst). The top's passed all 24 test items once the
tile's assertions waited for the first reset (2a842a8, runs/top-route.rst).
After that change ``.ci/run`` on a clean clone of f06f527, with an empty
HOME, passed in 24 minutes 28 seconds, with the same mutant survivors.

The mutants check of mtp on the RTL with the fetch guard (2e7e9c0,
28 of 30 and 19 of 20) left one new survivor in the control draw,
93, ``mtp_fetch.sv:334``, ``sweep_index[6]`` stuck at 0 in the sweep's
tag write. The tag macros are then written in the sweep's first two
cycles too, which are meant for the tag reads of the last two picks, so
those picks compare against entry 62 or 63 and may execute a stale data
word. The bench's ``invalidate_reads`` (in the ``axi`` run) keeps 16
streams looping at full rate in code that fills indexes 124 to 127 and
writes ``INVALIDATE`` six times from a warm cache. On a hand copy of the
RTL with the mutant it fails with ``8 of 16 checked memory words
differ``, and on the real RTL it passes at both levels. CI's mutants
check at 81ff85a, with the new test, then caught 28 of 30 and 20 of 20
at mtp (survivors 10 and 24 as above) and 30 of 30 and 19 of 20 at
mtp_tile. The tile's draw left survivor 105,
``mtp_tile_mul.sv:120``, the step gate's enable (``start || busy``) stuck
at 1, which keeps the accumulator and multiplier registers clocked
between multiplies. It is equivalent, for the reason given in its entry
above; ``mtp_tile_mul.sv`` was read again in full for it at ad4cea9. The
first step's sum, carry, chunk carry, digit and multiplicand are selected
by ``busy`` from zero or from the operands, the multiplier register loads
from the operand in the ``start`` cycle, and the retired product bits
that a ``start`` edge keeps from before (``product_q[47:16]`` at
STEP = 16) are shifted out by the three edges before ``finish``, so the
product is the same whatever those registers held. No test can tell the
two designs apart at the tile's ports; only their power differs.

CI time
-------

``.ci/run`` on a clean clone with an empty HOME took 24 minutes 28 seconds
at f06f527. At 1ac3b1b it took 30 minutes 11 seconds and, in a second run,
25 minutes 59 seconds, while other work shared the machine. In both, the two
benches ran one after the other (about 5 minutes each), and only then did
the mutant draws and coverage start, so the two benches and the top's
draws (16 to 20 minutes) made the longest path. The tile's flow was done
with global placement after 9 to 11 minutes.

Commit 96bc8f8 starts every job at once (``make -k -j 12``): both benches
side by side, and the draws and coverage without waiting for the benches,
since each runs the unmutated bench itself and fails when it fails. The
two early runs became targets of their own, so the top's starts after its
synthesis. The top's draws run at eight threads. That run took 21 minutes
27 seconds, and the tile's flow then came last: with every job wanting the
cores at once, its synthesis took 6 minutes and its global placement 9,
and its early run ended at 1,287 s, against 1,178 s for the top's draws.
Commit 3f7afb8 runs the benches and coverage at nice 5 and the tile's
draws at four threads again, which gave the flow its time back. CI then
took 16 minutes 53 seconds, and on a clean clone of bff1c69, which differs
from 3f7afb8 only in records and one comment, 14 minutes 30 seconds. Every check passed
in every run. No check was removed, and the RTL, the flow's settings and
the checks are as before.

.. list-table:: End of each job, seconds from the start of ``make test``
   :header-rows: 1

   * - Job
     - 1ac3b1b
     - 1ac3b1b, again
     - 96bc8f8
     - 3f7afb8
     - bff1c69
   * - bench, mtp
     - 309
     - 278
     - 658
     - 947
     - 570
   * - bench, mtp_tile
     - 624
     - 570
     - 658
     - 933
     - 588
   * - coverage, mtp and mtp_tile
     - 1,261 and 1,271
     - 1,044 and 1,036
     - 689 and 701
     - 956 and 966
     - 663 and 666
   * - mutants, mtp_tile
     - 1,542
     - 1,267
     - 922
     - 774
     - 571
   * - mutants, mtp
     - 1,809
     - 1,557
     - 1,178
     - 947
     - 748
   * - tile's global placement done
     - 645
     - 550
     - 1,169
     - 931
     - 766
   * - early, mtp
     - 1,134
     - 874
     - 581
     - 392
     - 283
   * - early, mtp_tile
     - 934
     - 712
     - 1,287
     - 1,013
     - 870
   * - whole run
     - 1,811 (30 min 11 s)
     - 1,560 (25 min 59 s)
     - 1,287 (21 min 27 s)
     - 1,013 (16 min 53 s)
     - 870 (14 min 30 s)
   * - mean load average
     - 24.1
     - 14.4
     - 23.9
     - 24.0
     - 20.6

The load average is the machine's one-minute figure, sampled every 30
seconds over each run, and part of it is the run's own jobs. The figures
compare the runs with each other but say little about an idle machine.
The second run of 1ac3b1b had the lightest load of all and still took
11.5 minutes longer than bff1c69. The longest path is now the tile's flow
to global placement with its early run, and the top's draws end about
two minutes before it.

At 8623fda, ``.ci/run`` on a clean clone with an empty HOME passed in 12
minutes 20 seconds, beside the top's release run of 16 to 26 GB.

Fetch forward progress
----------------------

The bench holds ``fetch_livelock``, ``fetch_livelock_128`` and the new
``fetch_two_indexes`` and ``fetch_third_line`` to the bound ``W`` of the
specification (Fetch and the instruction cache, Guard and forward progress).
Between two events that it sees at the ports (the start, a store, the stop)
it allows each instruction the 10-cycle loop, a pick wait of 256, 4 cycles
to the miss and ``W``, plus 256 cycles for the event to show. ``R`` is the
longest time from a fill word's request to its response at the ports, plus 2
cycles to the fetch unit and 8 for responses ahead of it in the response
buffer: 12, 16 and 31 at latencies of 1, 5 and 20 cycles, 51 in
``fetch_livelock_128``. This replaces the per-instruction allowance derived
from the old two-fill rule and the limit of 50,000 cycles in
``fetch_livelock_128``. The fill checks of ``fetch_livelock`` stay, since each
fill of stream 0's line is still started by stream 0 and followed by its
issue. In the new tests the bench also reads each loop stream's PC, once
stream 0 has stopped, until it moves. We ran the same bench and cases on the
RTL of 53388df with ``+fetch_latency=N``:

.. list-table:: Longest wait per instruction between two events of a stream, against the bound
   :header-rows: 1

   * - Test, latency
     - RTL of 53388df
     - Current RTL
   * - ``fetch_two_indexes``, 1
     - fail: no store in 1,198,379 cycles, no fill of its line
     - 72 cycles (bound 399,374)
   * - ``fetch_two_indexes``, 5
     - pass, stopped after 790 cycles
     - 87 (401,934)
   * - ``fetch_two_indexes``, 20
     - fail: no store in 1,234,859 cycles, no fill of its line
     - 103 (411,534)
   * - ``fetch_third_line``, 1
     - fail: no store in 1,198,379 cycles, 49,933 fills of index 5
     - 235 (399,374)
   * - ``fetch_third_line``, 5
     - fail: no store in 1,206,059 cycles, 44,669 fills of index 5
     - 130 (401,934)
   * - ``fetch_third_line``, 20
     - fail: no store in 1,234,859 cycles, 29,402 fills of index 5
     - 115 (411,534)
   * - ``fetch_entry_one``, 1
     - fail: no store in 1,198,379 cycles, 33,289 fills of index 5
     - 212 (399,374)
   * - ``fetch_entry_one``, 5
     - fail: no second store in 804,125 cycles, 22,345 fills of index 5
     - 269 (401,934)
   * - ``fetch_entry_one``, 20
     - fail: no store in 1,234,859 cycles, 28,226 fills of index 5
     - 132 (411,534)
   * - ``fetch_livelock``, 1
     - pass
     - 100 (399,374)
   * - ``fetch_livelock_128``, 20 to 40
     - pass
     - 1,423 to 1,453 (424,334)

On the current RTL stream 0 stopped 556 to 2,116 cycles after its start,
every loop stream's PC moved within 74 cycles, the ``cache`` run took 4.0 s,
and ``signoff run signoff/mtp.toml --only lock,design,bench`` passed all 16
bench items. The loops count 20,000 iterations: on the old RTL at a latency
of 1, 5,000 and 10,000 iterations of ``fetch_two_indexes`` ended after about
470,000 and 940,000 cycles, before the bound on stream 0's first store. The
model stops the loop streams once stream 0 has stopped, as the bench does,
and the generator takes 31 s instead of 15 s, mostly in ``fetch_third_line``
at 20 cycles, where the model's fetch starves stream 0 until the loops end.
The pick wait of 256 holds only while no group is held back by its request
queue, which we did not check in ``fetch_livelock_128``.

The ``fetch_entry_one`` case is ``fetch_third_line`` with a second contended
index. Streams 8 to 15 loop in two lines of index 9, and since stream 8 is
the first pick after the start, index 9 takes fill entry 0. Index 5, with its
two loop lines and stream 0's third line, then lives in entry 1, and stream 0
reserves entry 1 when it holds the turn. No earlier case made a turn holder
reserve entry 1, so the mutants check of mtp left survivor 5,
``mtp_fetch.sv:322``, ``u_fetch.g_fill[1].reserve_stream_q[1]`` inverted.
With that mutant the reserved fill of entry 1 starts with stream 2 attached
instead of stream 0, and stream 0 stays in flight. We wrote the mutant into
a copy of the tree by hand, with a display of every reservation, and built
the bench there. At each of the three latencies the first reservation of
entry 1 was stream 0's, for its line ``0x805``, and the run failed::

    BENCH FAIL fetch_entry_one: stream 0 made no store or stop in the 1198379
    cycles after its start, over the fetch bound for 3 instructions (399374
    each, W 399104, R 12): 0 stores, 1 fills of its first line and 42799 of
    cache index 5 since its start (cycle 1200051)

At 5 cycles stream 0 made its first store and then none in 804,125 cycles,
and at 20 cycles none in 1,234,859. On the current RTL stream 0 stopped
1,830, 1,960 and 1,336 cycles after its start at latencies of 1, 5 and 20,
and every loop stream's PC moved within 62, 86 and 88 cycles.

In the mutants check the ``cache`` run now hangs on mutant 5, which counts as
caught. The draw's model is slower than the bench, and its run stops at 54 s
of CPU time, before the bound. Run by hand without that limit, it failed with
the message above after 88 s, at cycle 1,316,079. ``signoff run
signoff/mtp.toml -j 8 --only mutants`` then caught 28 of 30 and 20 of 20 in
754 s, with survivors 10 and 24 as described under Surviving mutants, and
``--only lock,design,bench`` passed all 16 bench items, the ``cache`` run in
3.1 s. The generator now takes 73 s, since the model, which has no turns,
starves stream 0 of ``fetch_entry_one`` at fixed latencies of 4 and 60 cycles
until the loops end.
