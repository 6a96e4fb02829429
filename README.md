# Velvetleaf-MTP

Velvetleaf-MTP is the 128-stream barrel processor of a graph-analytics chip
that carries 64 of them. Each cycle its scheduler picks one ready stream and
issues that stream's next 64-bit instruction; memory references go out through
one network port and come back in any order, and synchronizing references on
full/empty bits are retried in hardware. The block is built on ASAP7 at
800 MHz in two levels: the execution tile `mtp_tile`, hardened once and placed
eight times, and the top `mtp`, whose spine holds the scheduler, the
instruction cache, the eight register banks, the network ports, the AXI4-Lite
slave and all 15 SRAM macros. The target is sign-off of static IR drop under a
power virus.

![Top level routed](runs/img/mtp_routed_r33.png)

The picture is the routed top of run R33 (932ee22's RTL, the present
one), drawn by `make flow-images` from its final database: M7 in red, M6
and the M9 straps in orange, M5 in blue. The eight tiles lie in two rows
with the spine between them. The dense M7 over the second tile of the
north row belongs to nets that come down into the one channel that the
top does not yet route clean (below).

The design is **not signed off**.

The tile `mtp_tile` is signed off. R30t (ad4cea9, the present tile RTL)
gives SIGNOFF PASS with 27 checks passed, and its whole run with
`--record` wrote its figures to `runs/signoff.csv` (setup +19.4 ps at SS,
hold +6.2 ps at FF, runs/tile-route.rst). Its whole run repeated with
`--record` at 187d4b7, after the fetch turn had moved the bench's
activity, gives SIGNOFF PASS again (27 passed).

The top `mtp` of the present RTL is routed but not clean. R33 is the top
from synthesis at 932ee22 on R30t's views, built with `make top-final`:
clock routing of 1,931 nets with no violation, global routing with no
overflow, and detailed routing that left 4,383 violations after its
ninth and last iteration. Its whole sign-off run with `--record` (at
bdd46c6, 38 minutes at 14 threads) gives SIGNOFF FAIL with 22 checks
passed:

- routing, DRC and LVS fail on the router's leftover violations (100
  shorts in LVS),
- setup misses by 194.2 ps at SS (956 endpoints) and hold by 9.9 ps at FF,
- 735 pins exceed the slew limit at SS, most of them in the same region,
- clock slew is 129.0 ps at TT against 60 ps (70 pins),
- the `levels` check fails because the tile's sign-off report predated a
  change of `rtl/mtp_fetch.sv`, a file that the tile's run reads; with
  the tile's run repeated, `signoff run signoff/mtp.toml --only levels`
  passes.

The port skew of `clk` is met at every corner (49.6 ps at SS against
62.5 ps) for the first time in a routed top, static IR passes (1.23% on
VDD and 1.58% on VSS against the top's 1.95%; 1.89% and 2.33% summed
with the tile at 1.25 times virus power, against 3%), and so do the bench,
gate-level simulation, equivalence, crossings, coverage and mutants.

Nearly all of the router's violations (3,900 of 4,383) lie in one window
of 35 by 20 um, the channel between bank 1's SRAM and the port edge of
the north row's second tile. Its cells fill it no more than the rest of
that strip; what sets it apart is the wire through it: long buffered
connections between the scheduler's per-stream registers, which the
placer put around banks 1 and 5 (x 80 to 200 um), and the spine's
centre, where the scheduler's SRAM is and the plan puts the pick logic,
together with tile and broadcast nets. Banks 1 and 5 close M1 to M4 over
most of the spine's height (y 88.6 to 172.6 um of 70.7 to 190.4), so
those connections cross them on M6, the only horizontal layer left
there, or squeeze through the strip above them
(`flow/probes/channel_nets.tcl`, runs/top-route.rst, R33). This points
to the floorplan, and no fix has been made: a placement trial that held
the scheduler's cells at the centre (R33p) pushed the fetch unit out
across the other wall, which suggests that the centre needs room, by
moving SRAMs that the plan places. The post-route repair (`make
top-eco`) was run on R33 as R33e: it left 1,595 violations, but the nets
that it changed were routed far round (396 nets over twice their span
plus 100 um, two of them on the worst path at 740 and 766 um), and setup
on its own extraction fell to -3.1 ns, so R33 stays the signed layout
and no sign-off run was made on R33e. The timing and slew figures above
come from R33's unfinished routing with no repair after routing, so they
are not yet a measure of the design.

The earlier top R24k, from the RTL before the three mends of the fetch
unit, the tile's credit and the `aclk` phase allowance, was routed
clean and repaired after routing in four rounds run by hand. Its whole
sign-off run (at 1de98d7) gave SIGNOFF OPEN with setup -6.6 ps, hold
-0.5 ps, 6 slew misses and a port skew of 106.1 ps (runs/top-route.rst,
R24e to R24n). Every open item stands in `signoff/pending` with its
figure and cause.

## Release

Release 1.0 has not been made, because the top is not signed off. The
tile's release run passes (`signoff run signoff/mtp_tile.toml --release`
at 815ac48 on R22t: SIGNOFF PASS, 28 checks passed). The top's release
run on R24k (at 0809c57) gave SIGNOFF FAIL with slack, clocks and
electrical failing. No release run of R33 has been made. `make signoff`
has not been run from a clean checkout at this commit; the figures
come from the runs named beside them.

## Hand-off views

`make handoff` puts each level's views in `build/handoff/mtp_tile` and
`build/handoff/mtp`: GDS, the LEF abstract (the tile's with its M6 bands
open), Liberty models at SS, TT and FF (each written in a session of its
own), the netlist, SPEF per corner, SDC for each mode and corner, the
virus activity that the power and IR checks read, and the per-rail IR
maps with the worst drop located. The integration notes list each view
with its source. Both levels' views were last written from R22t and
R24k (the top's with its make target's commands, by hand). Figures and
views that rest on the SRAMs' typical-only models are estimates. Nothing
in `build/` is committed.

## RTL freeze

The RTL is frozen at commit be9320e. A later RTL change needs a reason
from a report, a review finding or a failing test; runs/README.rst lists
each one with its reason. The changes that touch the netlists after the
freeze are a copy of the cache's word select for each data macro and
of the issue register for each half of the spine (design review A1), the
fetch unit's guard, turn and
reservations (design review A2, 3239c71 to 932ee22) and the tile's use of
a returned credit one cycle sooner (b2cacc3). 932ee22 holds the present
RTL.

| Level | Die (um) | Core (um, lower left to upper right) |
|---|---|---|
| `mtp_tile` | 110.106 x 69.66 | (1.08, 1.08) to (109.026, 68.58), 107.946 x 67.5 |
| `mtp` | 488.112 x 272.97 | (1.08, 1.08) to (487.026, 271.89), 485.946 x 270.81 |

## Deviation from the requirements

The scheduler SRAM (`fakeregfile_128x64`) holds only each stream's 30-bit
PC. The stream status flags are flip-flops, because the one-cycle pick
reads all 128 of them every cycle and the SRAM's single read port serves
one stream a cycle; the requirements place PC and status in the SRAM
(specification, section Scheduler).

## Targets and results

Each figure names the commit and the run that produced it; the runs are
described in `runs/`, whose table (runs/README.rst) lists every run.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| Sustained issue, 16 streams two per group (`issue_rate`) | 1.0 | 1.000 | ad4cea9 (the present RTL), R30t's sign-off run with `--record`, bench |
| Power virus length | under 50,000 cycles | 24,050 cycles (24,058 at ad4cea9, before the fetch turn; 23,554 before the fetch guard and the credit fix, be9320e) | 932ee22, `make bench-top`, `test=virus` |
| Multiplier duty in the virus | ceiling (64/MUL_STEP)/8 = 1.0 at step 8 | 0.977 | ad4cea9, same run |
| Request and response port duty in the virus | ports full | 1.000 and 1.000 | ad4cea9, same run |
| Tile cells | about 26,700 (first estimate 24,000) | 26,698 synthesized, 27,583 placed after routing | ad4cea9, R30t's sign-off run (runs/tile-route.rst) |
| Top's own cells | about 44,000 (first estimate 15,000) | 43,855 synthesized, 60,041 after routing | be9320e, top synthesis of R14 (runs/top-route.rst); 840945c, R16, `make check-final-top` |
| Top's own cells, at this commit's RTL | about 44,000 | 47,904 synthesized (the fetch turn and reservations added about 2,000) | 932ee22, top synthesis of R33 (runs/top-route.rst) |
| Tile setup and hold, routed, both modes, SS, TT and FF | closed | setup +19.4 ps (SS), hold +6.2 ps (FF) (met) | ad4cea9, R30t, `signoff run signoff/mtp_tile.toml --record` |
| Tile, whole sign-off run with its record, chains from the shared stitcher | SIGNOFF PASS | SIGNOFF PASS (27 passed); setup +50.9 ps (SS), hold +3.8 ps (FF); 421 hold buffers | ff1aca2, R20t, `signoff run signoff/mtp_tile.toml --record` |
| Top setup and hold after the clock tree (placement parasitics) | closed | setup +0.3 ps at SS (met); hold -24.1 ps after the flow's repair at both corners (miss: 9,927 hold buffers, RSZ-0064) | a8c8646, R15 (runs/clock-tree.rst) |
| Top global routing (the flow's own aim, not a limit of the specification) | no overflow | 0 overflow after 12 extra iterations (met); setup -104.5 ps (SS) and hold -66.1 ps (FF) on a trial's routes, one corner a session (open) | 1d6643c, R15 and R15a (runs/top-route.rst) |
| Top global routing with the new grid and the repair at global routing | no overflow | 0 overflow after 24 extra iterations (met); the stage's setup repair started at -309.6 ps on a scan input of tile 1 and was stopped at -291.2 ps (open) | 34aa270, R18 (runs/top-route.rst) |
| Tile, rebuilt from synthesis on the present machine, whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (28 passed), every figure equal to R20t's | 219b852's tile RTL and flow (as ff1aca2), R22t, `make signoff-tile` |
| Tile, rebuilt from an empty build folder on a replaced machine | SIGNOFF PASS | SIGNOFF PASS (28 passed, the record 22 of 22), every figure equal to R22t's | 00619d4 (tile as ff1aca2), R25t, `make signoff-tile THREADS=4` (runs/tile-route.rst) |
| Top global routing, clean build at this commit's flow on the tile models with the slew limit | no overflow | total overflow 29 after 30 extra iterations, GRT-0116 (miss); a trial at a layer adjustment of 0.10 (R25b): 0 after 20, clk sinks 582.5 to 1020.0 ps at SS on its routes | 00619d4, R25 and R25b, `make top-grt FLOW_THREADS=8` (runs/top-route.rst) |
| Top global routing with the clock routed first, layer adjustment 0.10 | no overflow; clk spread at most 100 ps | 0 overflow after 21 extra iterations (met); clk sinks 538.2 to 643.8 ps at SS (105.7 ps) and 323.3 to 402.7 ps at FF (79.4 ps) on the routes as built (open: the limit is through the hierarchy on the routed top); hold before repair -4.7 ps at FF on 4 endpoints; with the 895 upper nets alone (R26) 347.5 ps and 61 hold misses, with the 303 ruled nets (R26a) 354.0 ps and 1,967; the stage's repair not finished | 68309e0's clock routing (trial R26c); 4e057db, R26 and R26a (runs/top-route.rst) |
| Tile of the present RTL (credit used one cycle sooner), whole sign-off run with its record | SIGNOFF PASS | SIGNOFF PASS (27 passed, figures recorded in runs/signoff.csv) (met); setup +19.4 ps (SS), hold +6.2 ps (FF), worst slew 254.3 ps (SS); R27t had 10 pins at FF up to 322.8 ps, mended by a 30% slew margin in the repair after global routing | ad4cea9, R30t, `signoff run signoff/mtp_tile.toml -j 4 --record` (runs/tile-route.rst) |
| Tile of the present RTL, whole sign-off run repeated with the top's present RTL | SIGNOFF PASS | SIGNOFF PASS (27 passed) with `--record` (met); the run before it failed only its record, on the bench's response rate (0.612 against 0.626) and the tile's virus power (4.287 against 4.189 mW), which the top's fetch RTL moves through the bench | 187d4b7 on R30t, `signoff run signoff/mtp_tile.toml -j 12 --record` (runs/top-route.rst, R33) |
| Top of the present RTL, global routing with the clock routed first and no balance | no overflow; clk spread at most 100 ps | 0 overflow after 22 extra iterations, 1,583,584 um (met); clk sinks 524.4 to 624.8 ps at SS (100.4 ps) and 322.2 to 396.0 ps at FF (73.8 ps) on the routes as built (open: the limit is through the hierarchy on the routed top); the setup repair stalled at -360.9 ps on test_mode and rst_n paths that sign-off does not time, stopped; with those paths at the shift period (R29) 0 overflow after 21 (1,656,673 um) and clk 104.5 ps at SS and 70.7 ps at FF on the routes, repair not finished | 87ab2c4, R27; d86c414, R29; `make top-grt FLOW_THREADS=8` (runs/top-route.rst) |
| Top of the present RTL on the signed tile, global routing and its repair | no overflow; setup and hold closed | 0 overflow, 1,664,069 um (met); after the stage's repair setup -147.2 ps (SS) and hold -12.2 ps (FF) on the global routes (miss, the stage's figures), worst from `u_req_arbiter.g_tile_buffer[4].entry_valid[0]` to `u_req_arbiter.req_addr[35]`; clk sinks 104.6 ps at SS on the routes as built, 113.9 ps after the repair | 22f9bac, R31, `make top-grt FLOW_THREADS=8` (runs/top-route.rst) |
| Paths between `clk` and `aclk` with 20 ps of phase error (60 ps setup, 30 ps hold between the clocks) | closed at both levels, both modes | top: hold -9.9 ps at FF from `u_axi_slave.cmd_wdata[4]` (`aclk`) to the scheduler's command register (`clk`), the worst hold path of the block (miss); R31's global routes had read +13.6 and +10.3 ps of hold and +520.9 and +600.7 ps of setup (OpenROAD, not sign-off) | bdd46c6 on R33, recorded run; 22f9bac, R31 (runs/top-route.rst) |
| Top of the present RTL (fetch turn), global routing and its repair | no overflow; setup and hold closed | R33: 0 overflow after 24 extra iterations, 1,692,707 um (met); setup -64.2 ps (SS) and hold -1.3 ps (FF) after the stage's repair (miss, the stage's figures; first setup pass -16.9 ps), worst `u_req_arbiter.req_tag[0]`; clk sinks 89.2 ps at SS on the routes as built, 120.8 ps after the repair. R32: 0 overflow after 26, setup -16.9 ps and hold -7.4 ps | 932ee22, R33; cfd18fb, R32; `make top-final FLOW_THREADS=8` (runs/top-route.rst) |
| Top of the present RTL, detailed routing | no router violations | 4,383 violations after iteration 8, the stage's cap (88,178 after iteration 0, 18,268 after iteration 1; 3 h 30 min at 14 threads), 3,900 of them in the channel between bank 1's SRAM and tile 1 (miss); R31 22,724 after iteration 1, not finished | 932ee22, R33, `make top-final` (runs/top-route.rst) |
| Fetch forward progress (design review A2) | every stream issues within the specification's bound W (399,502 to 424,462 cycles an instruction at the bench's latencies) | longest wait per instruction between two events at the ports: `fetch_two_indexes` 72, 87 and 103 cycles, `fetch_third_line` 72, 130 and 115 cycles and `fetch_entry_one` 212, 201 and 132 cycles at latencies of 1, 5 and 20, `fetch_livelock` 100, `fetch_livelock_128` 1,371 to 1,434 (met); the RTL of 53388df fails `fetch_two_indexes` at 1 and 20 cycles and `fetch_third_line` and `fetch_entry_one` at all three (no store in about 0.8 to 1.2 million cycles), and passes `fetch_two_indexes` at 5 | 932ee22, the bench's cache run (`+test=cache,...,fetch_entry_one`); the tests as at 13e713d (runs/bench.rst) |
| One tile's request rate with its retries waiting | 2 requests per 4 cycles | 0.500 (2,004 of 4,009 cycles), every credit used 2 cycles after it came back (old RTL 0.400) | bd2ea37, `test=credit_rate`, bench at both levels |
| Top global routing with the clock tree balanced on its routes, repair at global routing | no overflow; clk spread at most 100 ps; setup and hold closed | 0 overflow after 22 extra iterations (met); clk spread 190.8 ps at SS and 163.1 ps at FF after the balance (224.5 and 198.6 as routed) (miss); setup -41.5 ps at SS, hold -22.8 ps at FF in the stage's closing report (open) | d50497e, R24 (runs/top-route.rst, runs/clock-tree.rst) |
| Top global routing, chains stitched on the built tree, repair at global routing | no overflow; setup and hold closed | 0 overflow after 22 extra iterations (met); setup +0.132 ps at SS (met); hold -130.7 ps at FF when the repair stalled and the run was stopped (open); 2,728 hold buffers after the tree (10,046 in R18) | ecec141, R20 (runs/top-route.rst) |
| Top setup and hold after routing, both modes, SS, TT and FF | closed | setup -194.2 ps (SS, 956 endpoints, -55.25 ns in all) and hold -9.9 ps (FF, 33 endpoints) on routing with 4,383 violations left and no repair after routing (miss); R24k (the RTL before the three mends, four repair rounds after routing) -6.6 and -0.5 ps, R24 -83.1 and -20.6 ps, R16 -294.8 and -202.7 ps | bdd46c6 on R33, `signoff run signoff/mtp.toml --record`; 1de98d7 on R24k (runs/top-route.rst) |
| Top post-route repair on the present RTL (`make top-eco`) | no router violations; setup and hold closed | 1,595 violations after iteration 8 (R33 4,383); setup -3,128.7 ps (SS) and hold -71.0 ps (FF) on the stage's own extraction, through 396 nets routed far round (miss; not the signed layout) | b7a606b, R33e (runs/top-route.rst) |
| Top post-route repair of R24 (`make top-eco` at 165a326) routed in detail | no router violations | 0 violations after 8 iterations in each stage (met): three rounds with 2,684, 1,331 and 153 nets routed again (41.9, 36.0, 31.1 GB), 40 detoured nets routed again (32.7 GB), a fourth round with 55 (31.1 GB) | dcabe74, R24e; 40e2710, R24h; 5fa7367, R24j; f4a8b1d, R24k (runs/top-route.rst) |
| Top gate-level simulation, both netlists, every test and seed | pass | 24 of 24 test items (met) | bdd46c6 on R33, recorded run; 1de98d7 on R24k (runs/top-route.rst) |
| Top, whole sign-off run with its record | SIGNOFF PASS | SIGNOFF FAIL (22 passed; routing, drc, lvs, levels and record fail, slack, clocks and electrical open); 21 figures recorded in runs/signoff.csv (miss); R24k: SIGNOFF OPEN, 26 passed | bdd46c6 on R33, `signoff run signoff/mtp.toml --record` (38 min at 14 threads); 1de98d7 on R24k (runs/top-route.rst) |
| Top slew and capacitance, both modes, SS, TT and FF | 320 ps, the kit's capacitance limits | 735 pins over the slew limit at SS (worst 459 ps, bank 1's write queue beside the unfinished channel), 224 at TT, 233 at FF (miss); R24k had 6, R24h 33, R24e 444 | bdd46c6 on R33, recorded run; 1de98d7 on R24k (runs/top-route.rst) |
| Top port skew and clock slew | 62.5 ps, 60 ps at TT | clk port skew 49.6 ps at SS, 35.8 ps at TT, 38.0 ps at FF (met); clock slew 129.0 ps at TT, 70 of 12,277 pins (miss); R24k 106.1 ps at SS and 167.8 ps | bdd46c6 on R33, recorded run; 1de98d7 on R24k (runs/top-route.rst; the earlier attempts in runs/clock-tree.rst) |
| Tile, release run | SIGNOFF PASS | SIGNOFF PASS (28 passed) | 815ac48 on R22t, `signoff run signoff/mtp_tile.toml --release` |
| Top, release run | SIGNOFF PASS | SIGNOFF FAIL (27 passed, the record 23 of 23; slack, clocks and electrical fail) (miss) | 0809c57 on R24k, `signoff run signoff/mtp.toml --release` (runs/top-route.rst); R24h the same at 8623fda |
| Flat setup and hold through the eight tiles | closed | setup -194.1 ps (SS), hold -15.6 ps (SS) and -27.7 ps (FF), both modes, on R33's unfinished routing (miss); R24k had +6.0, -1.0 and -0.5 ps | R33 and R30t, `make flat-timing` on the runs of bdd46c6 and 187d4b7 (runs/top-route.rst) |
| Tile static IR drop at virus power | 0.45% per rail (the tile's share) | 0.285% (1.79 mV) and 0.284% (1.79 mV), worst at `clkbuf_3_1__f_clk_regs` (met); 0.280% and 0.28% with the virus activity before the fetch turn | 187d4b7 on R30t, recorded run, ir; ad4cea9 |
| Top static IR drop at virus power | 1.95% per rail (the top's share) | VDD 1.23% (7.73 mV), VSS 1.58% (9.96 mV), worst at the cache tag SRAM `g_tag[0]` (244.05, 127.2), virus power 99.40 mW (met); R24k the same within 0.01 mV; R16 had 4.46% and 5.08% | bdd46c6 on R33, recorded run; 1de98d7 on R24k (runs/top-route.rst, runs/ir-hotspots.rst) |
| Top static IR drop at virus power, this commit's grid on R16's placement | 1.95% per rail | VSS 1.61%, VDD 1.26% in a trial of the sign-off solver (not a sign-off figure) | f1adb44, R18g (runs/top-route.rst) |
| Static IR drop at 1.25 times virus power, both levels | 3% per rail | VDD 1.890% (11.91 mV), VSS 2.332% (14.69 mV) (met); R22t and R24k had 1.98% and 2.35%, R16 5.98% and 6.76% | R30t and R33, `scripts/ir_total.py` on the recorded runs at 187d4b7 and bdd46c6 (runs/top-route.rst) |
| Skew per domain through the hierarchy | 100 ps | clk 160.3 ps at SS, 113.2 ps at FF (miss); aclk 3.1 and 5.6 ps (met); R24k had 206.1 and 173.8 ps, R16 260.2 ps | R33 and R30t, `make flat-timing` (runs/top-route.rst; the earlier attempts in runs/clock-tree.rst) |
| Tile aspect, pins | 1.6:1, all ports on one long edge | 1.598:1, 636 of 636 pins on the north edge on M5 | ad4cea9, R30t, `make check-final-tile` |
| Tile utilization | about 54% | 57.0% after routing (met, within 3 points) | ad4cea9, R30t, `make check-final-tile` |
| Tile's M6 left to the top | a third of its tracks | 363 of 1,088 tracks (33.4%), no tile wire in a band | ad4cea9, R30t, `make check-final-tile` |
| Top channels and macro halos | at most 12 um and 6 um | 11.96 um and 2 um, the full tile abstract in the routed top, no top wire on M1 to M5 over a tile away from its pins (met); 12 of 652 top M6 shapes over tile 1 lie outside its M6 bands (miss, the detoured nets over tile 1) | R33 at 187d4b7, `make check-final-top` (`scripts/check_floorplan.py`); R24k passed |
| SLVT share | at most 28% a level | tile 6.4%, top 7.4%, routed (met) | ad4cea9, R30t, `make check-final-tile`; R33 at 187d4b7, `make check-final-top` |
| Scan shift through every chain | every chain | tile: 4 of 4 chains, top: 41 of 41 chains, on the routed netlists (R30t's tile in R33's top; 253 s) (met); the same on R22t and R24k | R33 and R30t at 187d4b7, `make scan-shift`; R24k |
| RTL coverage, lines and branches | 90% each | mtp 99.11% and 98.43%; mtp_tile 100% and 100% | mtp: 932ee22, `make coverage-top`; mtp_tile: 0cc44d2, CI of a clean clone (`make coverage`) |
| Mutants caught | 26 of 30 and 14 of 20 | mtp 28 and 20 (survivors 10 and 24; the fetch reservation's mutant 5 is caught by `test=fetch_entry_one`); mtp_tile 30 and 19 | mtp: 932ee22, `make mutants-top`; mtp_tile: 81ff85a, CI of a clean clone (survivors in runs/bench.rst) |
| CI time (`.ci/run`, the flow's aim) | about 20 minutes | 9 min 29 s on a clean clone with an empty HOME, every job passing | ec354d0 |
| Tile DRC, LVS, routing | clean | DRC passed, LVS passed (metal traced to cell pins), 0 router violations | ad4cea9, R30t's sign-off run |
| Top LVS, routing | clean | LVS: 100 shorts; routing: 34 of 38 items fail, cut shorts on V2 to V6 among them, in the channel above bank 1 (miss); R24k passed both | bdd46c6 on R33, recorded run; 1de98d7 on R24k (runs/top-route.rst) |
| Top DRC | clean | 15 of 18 rule items fail in the channel above bank 1 (M4 may not bend 220, M4 spacing 144 and 128, M3 width 2 and more) (miss); passed on R24k, R24h, R24e and R24 (275 of 1,372 windows drawn by sign-off, no marker outside the rules that stock blocks break) | bdd46c6 on R33, recorded run; 1de98d7 on R24k (runs/top-route.rst) |

## Tools

The project needs these installed tools; CI checks that they are on the path:

- `signoff`, the sign-off command, which judges every level against the locked
  limits in `signoff/*.limits.toml`,
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and KLayout,
- Yosys with the built-in `read_slang` front end, Verilator 5 and Icarus Verilog,
- OpenSTA (`sta`) for the flat timing,
- Python 3,
- `rumur` (Debian package) for `make model` only.

## Building and checking

    make test               # what CI runs (.ci/run): bench, coverage, mutants, checks, tile to global placement, early sign-off
    make tile-final         # tile to GDS; make tile-views writes its LEF and one Liberty model per corner
    make top-final          # top to GDS (needs the tile's views); its final database is the layout that signoff/mtp.toml reads
    make top-eco            # post-route repair of the routed top into flow variant eco (not the signed layout)
    make signoff            # both levels to GDS, signoff run at each level, then the project's own checks
    make handoff            # after make signoff: both levels' GDS, LEF, Liberty, netlist, SPEF, SDC per mode, activity, IR maps
    make check-final        # floorplan, M6, layer and Vt checks on the routed databases
    make scan-shift         # scan shift simulation through every chain of the final netlists
    make flat-timing        # flat setup, hold and skew through the hierarchy, from the sign-off runs
    make top-clock-report   # where the top's clk arrivals spread on its global routes (SS), leaf nets and their stages
    make model              # Murphi models of the reference tracker (outside CI)
    make xcheck             # four-state simulation of the outputs after reset

Build products go to `build/`. Each flow step keeps a hash of its inputs and
reruns when their content changes. `make signoff` runs for hours and is not
part of CI.

`make top-eco` runs the post-route repair (`flow/top/eco.tcl`) on the
routed top into flow variant `eco`; on R33 it made setup worse (R33e),
so the signed layout is the flow's own final database, not the repair's.
The repair rounds and reroutes of the top before the fetch guard (R24e
to R24n, runs/top-route.rst) ran with the make rules of commit 165a326
(`make top-eco` there, `make top-clock-trial`); `flow/top/eco_reroute.tcl`
is not part of the present flow.

The project's own checks, each seen to fail once on a bad input: the scan
shift simulation (`scripts/scan_shift.py`), flat timing and skew
(`flow/scripts/flat_timing.tcl`), the floorplan, M6, layer and Vt checks
(`scripts/check_floorplan.py`), the summed IR drop at 1.25 times virus power
(`scripts/ir_total.py`), the four-state check (`scripts/xcheck.sh`) and the
IR maps (`scripts/ir_map.py`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, instruction set, interface, design review, integration notes, tracker models |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our behavioral models of the SRAM macros |
| `tb/` | self-checking top-level testbench with twelve runs, the four-state check and the scan shift bench |
| `model/` | reference model, assembler, case generator and the Murphi models |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `flow/` | constraints, OpenROAD-flow-scripts configurations and hooks, floorplan, pin, macro, grid, clock-tree and scan scripts, and probes of the routers (`flow/probes/`) that the run records cite |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, the top's bump feeds and the open items |
| `runs/` | table of runs, run records, layout pictures and IR maps |
