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

![Top level routed](runs/img/mtp_routed_r34.png)

The picture is the routed top of run R34 (932ee22's RTL, the present
one), drawn by `make flow-images` from its final database: M7 in red, M6
and the M9 straps in orange, M5 in blue. The eight tiles lie in two rows
with the spine between them, covered by the top's M6; the dense M7 over
the middle tiles of the north row carries the wires between the spine's
centre and the network ports on the north edge.

The design is **not signed off**.

The tile `mtp_tile` is signed off. R34t, built from synthesis with
`make tile-views FLOW_THREADS=8` at c062089 (the tile RTL of ad4cea9, the
present one), gives SIGNOFF PASS with 28 checks passed and its record
within tolerance: setup +34.3 ps at SS, hold +5.2 ps at FF, static IR
drop 0.271% (`make signoff-tile THREADS=4`; runs/top-route.rst, R34).

The top `mtp` is R34: synthesis of 932ee22's RTL, the floorplan of
c062089 and R34t's views (`make top-final FLOW_THREADS=8`). The floorplan
moves the bank pairs of the two middle columns 24 um outward, so that
the scheduler and the fetch unit have room at the spine's centre between
them (design review A3). Global routing had no overflow, and its repair
closed setup and hold on the global routes (+0.7 and +8.0 ps). Detailed
routing left 436 violations after its last iteration (R33 left 4,383),
most of them in the strip above bank 2 and the cache data macros of the
east side, below the port edges of the north row's middle tiles; so the
top is not yet routed clean. A stage that routes those nets again
(`make top-clean`, `flow/top/drt_clean.tcl`) is in the flow but has not
made the signed layout: its one start had 1,034 violations after its
second iteration when it was stopped (runs/top-route.rst, R34 and R34c).

R34's whole sign-off run with `--record` (at 2d870ba, 33 minutes at 14
threads) gives SIGNOFF OPEN with 23 checks passed; each open check has
its row in `signoff/pending`:

- routing, DRC and LVS on the router's leftover violations (381 as
  sign-off counts them, 87 DRC markers, 44 shorts in LVS),
- setup misses by 98.2 ps at SS (263 endpoints, most in the fetch unit
  and the request arbiter) and hold by 13.8 ps at FF (53 endpoints),
  with no repair after routing,
- 240 pins exceed the slew limit at SS (worst 450.9 ps),
- clock slew is 80.1 ps at TT against 60 ps (9 pins).

The paths between `clk` and `aclk` meet the 20 ps allowance (hold
+13.6 ps at FF, setup +581.0 ps at SS). The port skew of `clk` is met at
every corner (53.9 ps at SS against 62.5 ps), static IR passes (1.19% on
VDD and 1.53% on VSS against the top's 1.95%; 1.83% and 2.25% summed
with the tile at 1.25 times virus power, against 3%), and so do the
bench, gate-level simulation, equivalence, crossings, coverage, mutants
and the levels check. R34's misses are larger than those of the last
clean top (R24k: setup -6.6 ps, hold -0.5 ps, 6 slew pins), which had
four rounds of repair after routing; R34 has had none.

The last top layout routed clean, R24k (f4a8b1d on the tile R22t, signed
at 1de98d7: SIGNOFF OPEN with setup -6.6 ps, hold -0.5 ps and 6 slew
pins), is from the RTL before the fetch guard, turn and reservations and
the tile's credit mend, and was not timed with the 20 ps allowance
between `clk` and `aclk`; it lacks those mends. Every open item stands in
`signoff/pending` with its figure and cause.

## Release

Release 1.0 has not been made, because the top is not signed off. No
release run has been made of R34 or R34t; the last ones were the tile's
on R22t (815ac48, SIGNOFF PASS) and the top's on R24k (0809c57, SIGNOFF
FAIL). `make signoff` has not been run from a clean checkout at this
commit; the figures come from the runs named beside them.

## Hand-off views

`make handoff` puts each level's views in `build/handoff/mtp_tile` and
`build/handoff/mtp`: GDS, the LEF abstract (the tile's with its M6 bands
open), Liberty models at SS, TT and FF (each written in a session of its
own), the netlist, SPEF per corner, SDC for each mode and corner, the
virus activity that the power and IR checks read, and the per-rail IR
maps with the worst drop located. The integration notes list each view
with its source. Both levels' views were last written from R22t and
R24k (the top's with its make target's commands, by hand), which lack the
mends above; none has been written from R34t or R34, since R34 is not
routed clean. Figures and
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

Die and core as R34t's and R34's sign-off runs read them:

| Level | Die (um) | Core (um, lower left to upper right) |
|---|---|---|
| `mtp_tile` | 110.052 x 69.66 | (1.08, 1.08) to (108.972, 68.58), 107.892 x 67.5 |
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
| --- | --- | --- | --- |
| Sustained issue, 16 streams two per group (`issue_rate`) | 1.0 | 1.000 (met) | c062089 (932ee22's RTL), R34t's sign-off run, bench |
| Power virus length | under 50,000 cycles | 24,050 cycles (met) | same run, `test=virus` |
| Multiplier duty in the virus | ceiling (64/MUL_STEP)/8 = 1.0 at step 8 | 0.977 | same run |
| Request and response port duty in the virus | ports full | 1.000 and 1.000 (met) | same run |
| Tile cells | about 26,700 (first estimate 24,000) | 26,698 synthesized, 27,554 placed after routing | c062089, R34t's sign-off run |
| Top's own cells | about 44,000 (first estimate 15,000) | 47,904 synthesized (the fetch turn and reservations added about 2,000), 59,009 placed after routing | c062089, R34's sign-off run |
| Tile setup and hold, routed, both modes, SS, TT and FF | closed | setup +34.3 ps (SS), hold +5.2 ps (FF) (met) | c062089, R34t, `make signoff-tile THREADS=4` |
| Tile, whole sign-off run with its record | SIGNOFF PASS | SIGNOFF PASS, 28 passed, the record 22 of 22 (met) | c062089, R34t, `make signoff-tile THREADS=4` (runs/top-route.rst, R34) |
| Top global routing and its repair (the flow's own aim) | no overflow; setup and hold closed | 0 overflow after 10 extra iterations, 1,341,764 um; setup +0.7 ps (SS) and hold +8.0 ps (FF) after the stage's repair, on the global routes (met, the stage's figures) | c062089, R34, `make top-final FLOW_THREADS=8` (runs/top-route.rst) |
| Top detailed routing | no router violations | 436 violations after iteration 8, the stage's cap (52,157 after iteration 0; 2 h 20 min at 14 threads), most at the top of bank 2 and in the strip above the centre's east side (miss) | c062089, R34 |
| Top setup and hold after routing, both modes, SS, TT and FF | closed | setup -98.2 ps (SS, 263 of 28,846 endpoints, -7.73 ns in all; 146 of them in the fetch unit, 69 in the request arbiter) and hold -13.8 ps (FF, 53 endpoints: two `scan_in` ports into the fetch unit's scan inputs, the rest SRAM inputs of banks and bank writes from tile outputs, from -7.0 ps), on routing with 436 violations left and no repair after routing (miss); R24k, the last top routed clean (the RTL before the mends, four repair rounds after routing), -6.6 and -0.5 ps | 2d870ba on R34, `signoff run signoff/mtp.toml --record`; 1de98d7 on R24k (runs/top-route.rst) |
| Paths between `clk` and `aclk` with 20 ps of phase error (60 ps setup, 30 ps hold between the clocks) | closed at both levels, both modes | top: hold +13.6 ps at FF from `u_axi_slave.cmd_wdata[10]` to the scheduler's command register, setup +581.0 ps at SS (met) | 2d870ba on R34, recorded run |
| Fetch forward progress (design review A2) | every stream issues within the specification's bound W (399,502 to 424,462 cycles an instruction at the bench's latencies) | longest wait per instruction between two events at the ports: `fetch_two_indexes` 72, 87 and 103 cycles, `fetch_third_line` 72, 130 and 115 cycles and `fetch_entry_one` 212, 201 and 132 cycles at latencies of 1, 5 and 20, `fetch_livelock` 100, `fetch_livelock_128` 1,371 to 1,434 (met); the RTL of 53388df fails `fetch_two_indexes` at 1 and 20 cycles and `fetch_third_line` and `fetch_entry_one` at all three (no store in about 0.8 to 1.2 million cycles), and passes `fetch_two_indexes` at 5 | 932ee22, the bench's cache run (`+test=cache,...,fetch_entry_one`); the tests as at 13e713d (runs/bench.rst) |
| One tile's request rate with its retries waiting | 2 requests per 4 cycles | 0.500 (2,004 of 4,009 cycles), every credit used 2 cycles after it came back (old RTL 0.400) | bd2ea37, `test=credit_rate`, bench at both levels |
| Top gate-level simulation, both netlists, every test and seed | pass | 24 of 24 test items (met) | 2d870ba on R34, recorded run |
| Top, whole sign-off run with its record | SIGNOFF PASS | SIGNOFF OPEN (23 passed; routing, drc, lvs, slack, clocks and electrical open, each with its pending row); 21 figures recorded in runs/signoff.csv (miss) | 2d870ba on R34, `signoff run signoff/mtp.toml -j 14 --record` (33 min at 14 threads) |
| Top slew and capacitance, both modes, SS, TT and FF | 320 ps, the kit's capacitance limits | 240 pins over the slew limit at SS (worst 450.9 ps at `place15819/A`), 30 at TT, 25 at FF (miss); R24k had 6 | 2d870ba on R34, recorded run |
| Top port skew and clock slew | 62.5 ps, 60 ps at TT | clk port skew 53.9 ps at SS, 43.7 ps at TT, 47.1 ps at FF; aclk 2.9, 3.6 and 4.3 ps (met); clock slew 80.1 ps at TT, 9 of 12,277 pins, worst `u_req_arbiter.g_tile_buffer[5].entry[201]` (miss); R24k 106.1 ps of port skew and 167.8 ps of clock slew | 2d870ba on R34, recorded run |
| Tile, release run | SIGNOFF PASS | none on R34t; SIGNOFF PASS on R22t (28 passed) | 815ac48 on R22t, `signoff run signoff/mtp_tile.toml --release` |
| Top, release run | SIGNOFF PASS | none on R34; SIGNOFF FAIL on R24k (slack, clocks and electrical) | 0809c57 on R24k |
| Flat setup and hold through the eight tiles | closed | setup -98.2 ps (SS), hold -55.9 ps (SS) and -33.9 ps (FF), both modes, worst on the `scan_in` ports into the fetch unit; between the levels hold -15.1 ps (SS) and -10.1 ps (FF); on routing with 436 violations left and no repair after routing (miss); R24k had +6.0, -1.0 and -0.5 ps | R34 and R34t, `make flat-timing` on the two sign-off runs (runs/top-route.rst) |
| Skew per domain through the hierarchy | 100 ps | clk 147.2 ps at SS (miss), 95.6 ps at FF; aclk 5.6 and 7.0 ps (met); R24k had 206.1 and 173.8 ps | R34 and R34t, `make flat-timing` on the two sign-off runs (runs/top-route.rst) |
| Tile static IR drop at virus power | 0.45% per rail (the tile's share) | VDD 0.271% (1.71 mV), VSS 0.267% (1.68 mV) (met) | c062089, R34t, recorded run |
| Top static IR drop at virus power | 1.95% per rail (the top's share) | VDD 1.19% (7.53 mV), VSS 1.53% (9.67 mV), worst at the cache tag SRAM `g_tag[0]` (244.05, 127.2), virus power 98.81 mW (met) | 2d870ba on R34, recorded run |
| Static IR drop at 1.25 times virus power, both levels | 3% per rail | VDD 1.831% (11.54 mV), VSS 2.253% (14.19 mV) (met) | R34t and R34, `scripts/ir_total.py` on the two sign-off runs |
| Tile aspect, pins | 1.6:1, all ports on one long edge | 1.598:1, 636 of 636 pins on the north edge on M5 (met) | c062089, R34t, `make check-final-tile` |
| Tile utilization | about 54% | 56.9% after routing (met, within 3 points) | c062089, R34t, `make check-final-tile` |
| Tile's M6 left to the top | a third of its tracks | 363 of 1,088 tracks (33.4%), no tile wire in a band (met) | c062089, R34t, `make check-final-tile` |
| Top channels and macro halos | at most 12 um and 6 um | 11.96 um and 2 um, the full tile abstract in the routed top, no top wire on M1 to M5 over a tile away from its pins, no top M6 over a tile outside its bands (met) | c062089, R34, `make check-final-top` (`scripts/check_floorplan.py`) |
| SLVT share | at most 28% a level | tile 6.5%, top 7.1%, routed (met) | c062089, R34t and R34, `make check-final-tile`, `make check-final-top` |
| Scan shift through every chain | every chain | tile: 4 of 4 chains, top: 41 of 41 chains, on the routed netlists (R34t's tile in R34's top; 202 s) (met) | c062089, R34t and R34, `make scan-shift` |
| RTL coverage, lines and branches | 90% each | mtp 99.11% and 98.43%; mtp_tile 100% and 100% | mtp: 932ee22, `make coverage-top`; mtp_tile: 0cc44d2, CI of a clean clone (`make coverage`) |
| Mutants caught | 26 of 30 and 14 of 20 | mtp 28 and 20 (survivors 10 and 24; the fetch reservation's mutant 5 is caught by `test=fetch_entry_one`); mtp_tile 30 and 19 | mtp: 932ee22, `make mutants-top`; mtp_tile: 81ff85a, CI of a clean clone (survivors in runs/bench.rst) |
| CI time (`.ci/run`, the flow's aim) | about 20 minutes | 12 min 37 s on a clean clone with an empty HOME, every job passing (met) | e2a4751 (the commits after it change only the docs and run records) |
| Tile DRC, LVS, routing | clean | DRC passed, LVS passed (metal traced to cell pins), 0 router violations (met) | c062089, R34t's sign-off run |
| Top LVS, routing | clean | LVS: 44 shorts, VDD and VSS to signal nets among them; routing: 21 of 25 items fail on the router's 381 leftover violations as sign-off counts them (miss) | 2d870ba on R34, recorded run |
| Top DRC | clean | 8 of 11 items fail, 87 markers at the top of bank 2 and in the strip above the centre's east side (M4 may not bend 44, M4 spacing 28 and 8, M5 spacing 2, V3, V4 and V5 spacing) (miss) | 2d870ba on R34, recorded run |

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
    make top-clean          # the router's last violations routed again into flow variant clean (not the signed layout)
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
routed top into flow variant `eco`, and `make top-clean` routes again
the nets at the router's last violations (`flow/top/drt_clean.tcl`) into
flow variant `clean`. Neither has made the signed layout, which is the
flow's own final database (`make top-final`).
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
