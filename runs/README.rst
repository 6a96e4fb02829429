Runs
====

The RTL is frozen at commit be9320e, after the last change that a run
called for (the clock gates on network inputs, runs/clock-tree.rst, R13).
Later RTL changes need a reason from a report, a review finding or a
failing test. One has followed: the tile's assertions wait for the first reset,
after the top's gate-level simulation from random start values stopped on
one (2a842a8, runs/top-route.rst); both netlists came out of synthesis
unchanged. Two more change the top's netlist, for the routed top's setup
misses in R16: a copy of the cache's word select for each data macro, and
an issue register for each half of the spine (R18s and R18f,
runs/top-setup.rst). Two change both netlists, for failing bench tests:
the fetch unit's guard of a just-filled cache index, and the tile's use of
a returned credit one cycle sooner (R27t and R27, runs/top-route.rst).
Two more change the top's netlist, for failing bench tests and then for
global routing's timing: the fetch turn and reservations (cfd18fb), and
the turn's validity as a register (932ee22, R32, runs/top-route.rst).

One row per run that decided something, newest last. WNS and TNS are setup
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps uncertainty,
read by ``flow/scripts/timing_report.tcl`` on the database named; hold is at
the same corner with an ideal clock unless a row says otherwise. From R12
on, routed figures are sign-off's own (extracted parasitics, propagated
clocks, setup at SS and hold at the worst corner, named in the cell).
Overflow and DRC columns stay empty until a run reaches global and
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - 8cd353e
     - mtp_tile
     - synthesis at MUL_STEP 8, 16, 32
     -
     -
     -
     -
     -
     - 3,474 / 3,682 / 4,125
     - synthesis-mul-step.rst
   * - R2
     - 8cd353e
     - mtp_tile
     - global placement, MUL_STEP 16
     -
     -
     -
     -
     -
     - 3,916
     - tile-place.rst
   * - R3
     - 0c62de0
     - mtp_tile
     - placement with repair, MUL_STEP 8
     - +93.4
     - 0
     - +6.0
     -
     -
     - 3,917
     - tile-place.rst
   * - R4
     - 0c62de0
     - mtp
     - synthesis, tile as a black box
     -
     -
     -
     -
     -
     - 6,442
     - synthesis-mul-step.rst
   * - R5
     - 650864b
     - mtp
     - global placement (failed: scan_en)
     -
     -
     -
     -
     -
     -
     - top-place.rst
   * - R6
     - 650864b
     - mtp_tile
     - placement with repair
     - +93.1
     - 0
     - +9.4
     -
     -
     - 3,913
     - tile-place.rst
   * - R7
     - 650864b
     - mtp
     - placement with repair
     - -13.7
     - -16.7
     - +9.7
     -
     -
     - 7,667
     - top-place.rst
   * - R8
     - dae74db
     - mtp
     - placement with repair, channels rounded down
     - -22.2
     - -71.7
     - +9.6
     -
     -
     - 7,657
     - top-place.rst
   * - R9
     - 327ab90
     - mtp
     - placement, straps to the die edge
     - -22.2
     - -71.7
     - +9.6
     -
     -
     - 7,657
     - top-place.rst
   * - R10
     - 8368a4b + clock-tree stage (not committed)
     - mtp_tile
     - clock tree (failed: hold buffers, RSZ-0060)
     - no violation
     - 0
     - +10.9 (FF, margin 15)
     -
     -
     -
     - clock-tree.rst
   * - R11
     - 748a0c1 (trial copy of R9)
     - mtp
     - clock tree on the placed-stage tile model (trial)
     -
     -
     -
     -
     -
     -
     - clock-tree.rst
   * - R12
     - 748a0c1, ee0e63a
     - mtp_tile
     - GDS and full sign-off
     - +40.7 (SS)
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 4,480
     - tile-route.rst
   * - R13
     - 2523664
     - mtp
     - clock tree (stopped: wrong scan_en exception, gate enable -98.2 ps)
     - -98.2
     - -163.6
     - -3,560 (flow only)
     -
     -
     -
     - clock-tree.rst
   * - R12b
     - 7b17e82
     - mtp_tile
     - full sign-off with --record: SIGNOFF PASS
     - +40.7 (SS)
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 4,480
     - tile-route.rst
   * - R14
     - be9320e
     - mtp
     - clock tree; global route not converged
     - +0.3 (placement parasitics)
     - 0
     - +8.0 (flow, FF)
     - see record
     -
     -
     - top-route.rst
   * - R14a
     - be9320e (trial copy)
     - mtp
     - global route of the placement, five iterations
     -
     -
     -
     - 5,058
     -
     -
     - top-route.rst
   * - R14b
     - be9320e (trial copy)
     - mtp
     - placed again at density 0.40, global route
     -
     -
     -
     - 4,772
     -
     -
     - top-route.rst
   * - R14c
     - be9320e (trial copy)
     - mtp
     - north pins on M7, global route
     -
     -
     -
     - 4,925
     -
     -
     - top-route.rst
   * - R14d
     - be9320e (trial copy)
     - mtp
     - global router's resources with the tile's M6 obstruction in the
       block, removed, and moved to the top: M7 2,213,446, 3,231,267 and
       3,231,267
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - R15
     - 1c4fc93 to 1d6643c
     - mtp
     - detailed routing, iteration 3 (stopped unfinished)
     - +0.3 after the tree (placement parasitics); -104.5 on R15a's routes
     -
     - -24.1 after the tree (flow, FF); -66.1 on R15a's routes (FF)
     - 0
     - 34,634, 7,658 and 6,850 after iterations 0 to 2
     -
     - top-route.rst, clock-tree.rst
   * - R15a
     - a8c8646 (trial copy)
     - mtp
     - global route of R15's tree, 0.15 adjustment, no clock rule, five
       iterations
     -
     -
     -
     - 150
     -
     -
     - top-route.rst
   * - R15b
     - a8c8646 (trial copy)
     - mtp
     - global route of R15's tree, 0.5 on M2 and 0.15 above, no clock
       rule, 15 iterations
     -
     -
     -
     - 505
     -
     -
     - top-route.rst
   * - R15c
     - R15's first tree (trial copy)
     - mtp
     - gates' clock pins moved onto the register tree (dropped: clk
       registers 513.0 to 711.5 ps at SS, against 463 to 578 ps before)
     -
     -
     -
     -
     -
     -
     - clock-tree.rst
   * - R15d
     - a7e4432
     - mtp
     - global route stage with its own timing repair, two corners in one
       session (stopped: read setup -343.8 and hold -240.2 ps, where one
       corner a session reads -104.5 and -66.1 ps)
     - -139.0 after 30 min of its repair
     -
     - -216.1 (stage's reading)
     - 0
     -
     -
     - top-route.rst
   * - R16
     - 840945c
     - mtp
     - detailed routing of R15's global routes, cut off after iteration 8;
       final report, GDS, sign-off without drc, drc alone, flat timing
     - -294.8 (sign-off, SS)
     - -23,440 (344 endpoints)
     - -202.7 (sign-off, FF)
     - 0
     - 41 router violations, 13 LVS shorts
     - 85,556 with the macros (65% of the core)
     - top-route.rst
   * - R16r
     - f976c3b
     - mtp
     - whole sign-off run with --record on R16's database (verdict FAIL on
       the stale record row alone; eight checks open)
     - -294.8 (sign-off, SS)
     - -23,440 (344 endpoints)
     - -202.7 (sign-off, FF)
     - 0
     - 41 router violations, 13 LVS shorts
     - 85,556 with the macros (65% of the core)
     - top-route.rst
   * - R17
     - 60eb8cd
     - mtp
     - post-route timing repair of R16 (``make top-eco``), four attempts:
       EST-0104 and GRT-0703 in the repair, then DRT-1231 in detailed
       routing's iteration 2 twice (2,884 violations after iteration 1
       in attempt 4); no routed result
     - -49.7 (repair's estimate, SS)
     - -550.4 (estimate)
     - -25.1 (repair's estimate, FF)
     - 0
     - 54,924 and 2,884 after iterations 0 and 1 (attempt 4)
     - not measured (2,209 hold buffers and 107 other buffers added)
     - top-route.rst
   * - R16a
     - 2ff1e95
     - mtp
     - R16's databases, nothing rerun: global routing alone on its tree
       with each tile abstract (M7 resources 2,500,864 with the flow's
       copy, 1,712,807 with the full abstract); the final check on R16
       and three edited copies (275 wire shapes in the tiles' 1.01 um
       outer strip, none at a pin)
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - R18g
     - f1adb44
     - mtp
     - grid trials on R16's clock-tree database: sign-off's solver with one
       layer group ideal at a time, then eight grids rebuilt and solved
       (worst VSS drop 32.0 mV as built, 10.1 mV with variant E)
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - R18c
     - f1adb44
     - mtp
     - global routing of R16's clock-tree database with the clock nets on
       M5 to M7, rule off (``clk`` registers 518.1 to 817.6 ps at SS) and
       rule kept (stopped after 22 extra iterations)
     -
     -
     -
     -
     -
     -
     - clock-tree.rst
   * - R18s
     - 855082e
     - mtp
     - placement with repair of the RTL with a word select copy for each
       cache macro and an issue register for each half of the spine
       (synthesis 44,022 cells)
     - +0.9
     - 0
     - +14.8
     -
     -
     - 7,768.5
     - top-setup.rst
   * - R18f
     - 87ad0d2 (fence as in 10216b5)
     - mtp
     - as R18s, both issue registers fenced between their tile columns
     - 0.0
     - 0
     - +14.0
     -
     -
     - 7,868.0
     - top-setup.rst
   * - R18
     - 34aa270
     - mtp
     - synthesis to global routing with the new grid, channels, setup RTL,
       full abstract, 30 um clock buffering and repair at global routing;
       stopped in that repair's setup pass
     - -291.2 (stage's repair, SS, when stopped)
     -
     - -30.5 (tree's repair, placement parasitics)
     - 0 after 24 extra iterations
     -
     - 7,775 placed (cells only)
     - top-route.rst
   * - R19
     - c8c4ed0
     - mtp
     - R18 with the issue register copies moved between their tiles after
       global placement; synthesis to global routing, which ended with
       overflow (GRT-0116, 1,769 mm of routes against R18's 1,467 mm)
     - -34.3 (tree's repair, placement parasitics)
     -
     - -23.7 (tree's repair, placement parasitics)
     - 1 after 30 extra iterations (GRT-0116)
     -
     - 7,932 placed (cells only)
     - top-route.rst
   * - R21t
     - 8a13837 (tile RTL and flow as ff1aca2)
     - mtp_tile
     - R20t rebuilt from synthesis at 10 threads on a new machine; global
       routing repaired 14 hold endpoints and found no setup miss;
       stopped by the session's end in detailed routing (iteration 0
       left 10,579 violations, as R18t's)
     - no setup miss (stage's repair, SS)
     -
     - 14 endpoints repaired (stage's repair)
     - 0
     - 1,073 in iteration 2, when stopped
     - not measured
     - tile-route.rst
   * - R20
     - ecec141
     - mtp
     - synthesis to global routing with the chains stitched on the built
       tree (2,728 hold buffers after the tree); the repair at global
       routing closed setup and stalled in hold; stopped by the session's
       end, no global-routing database written
     - +0.132 (stage's repair, SS)
     - 0
     - -130.7 (stage's repair, FF, when stopped)
     - 0 after 22 extra iterations
     -
     - not measured (63.5% utilization placed)
     - top-route.rst
   * - R20t
     - ff1aca2
     - mtp_tile
     - R18t's flow with the shared chain stitcher, from the floorplan to
       full sign-off with --record: SIGNOFF PASS (421 hold buffers)
     - +50.9 (SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - not measured
     - tile-route.rst
   * - R18t
     - ffeaa66, 1510794, 1e16e33
     - mtp_tile
     - GDS and full sign-off with --record: SIGNOFF PASS; scan chains
       stitched after the clock tree (hold buffers 3,742 to 435,
       utilization 61.5% to 56.8%)
     - +50.9 (SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 4,136
     - tile-route.rst
   * - R17e
     - ac2aaf1
     - mtp
     - the ECO stage on R16's routed database with the script's routing of
       nets whose wires are cut on a pin at a gcell edge (88 nets, both of
       R17's stop pins among them); detailed routing stopped for memory at
       10% of iteration 0 (18.6 GB at 4 threads); no routed result
     - -49.8 (repair's estimate, SS)
     - -551.1 (estimate)
     - -25.1 (repair's estimate, FF)
     -
     - 0 at 10% of iteration 0
     - not measured
     - top-route.rst
   * - R22t
     - 8a13837 (tile RTL and flow as ff1aca2)
     - mtp_tile
     - R20t rebuilt from synthesis at 8 threads on the present machine
       (43 minutes to the views) and signed off without --record:
       SIGNOFF PASS, every figure equal to R20t's
     - +50.9 (SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - not measured
     - tile-route.rst
   * - R22
     - trial (RTL as 219b852; flow of d50497e's stage in an earlier form)
     - mtp
     - the top to global routing on R22t's clock-tree views, with the first
       clock balance on the global routes (subtrees lined up on their
       latest sink, two passes) and the stock repair
     - -43.6 (stage's closing report, SS)
     - -352.7
     - -20.7 (FF)
     - 0 after 22 extra iterations
     -
     - not measured
     - clock-tree.rst
   * - R23
     - trial (RTL as 219b852; flow of d50497e's stage in an earlier form)
     - mtp
     - ``make top-grt`` on R22t's views with a top-down clock balance (two
       passes): clk spread 224.5 to 198.8 ps at SS on the global routes;
       the repair's hold cells then broke setup on one long wire
     - -341.2 (closing report, SS; -47.2 after the setup repair)
     - -82,535.6
     - -17.2 (closing report; -4.8 in the hold repair)
     - 0 after 22 extra iterations
     -
     - not measured
     - clock-tree.rst
   * - R24
     - d50497e (RTL as 219b852)
     - mtp
     - ``make top-grt FLOW_THREADS=8`` on R22t's views: the routes as
       built, then the clock balance (20 buffers at 14 subtrees; clk
       spread 224.5 to 190.8 ps at SS, 198.6 to 163.1 ps at FF) and the
       repair, with slew and setup repaired again after hold; the first
       complete global-routing database of the top since R16
     - -41.5 (stage's closing report, SS)
     - -670.5
     - -22.8 (closing report, FF; +7.7 after the hold repair)
     - 0 after 22 extra iterations
     -
     - not measured
     - clock-tree.rst, top-route.rst
   * - R24 routed
     - d50497e (RTL as 219b852)
     - mtp
     - R24 through ``make top-final FLOW_THREADS=14`` (detailed routing
       46 min, cut off after iteration 8), then two partial sign-off runs
       (slack, clocks, electrical, routing, lvs; ir) and flat timing:
       routing, LVS, the top's drop (1.22% / 1.58%) and the summed drop
       pass; flat setup -533.0 ps on the operand broadcast into a tile
     - -83.1 (sign-off, SS)
     - -2,418
     - -20.6 (sign-off, FF)
     - 0
     - 7 recheck markers (router); 0 in sign-off's routing check
     - not measured
     - top-route.rst, ir-hotspots.rst
   * - R24 drc
     - d50497e (RTL as 219b852)
     - mtp
     - ``signoff run signoff/mtp.toml --only drc -j 3`` on R24's GDS: passes
       (275 of 1,372 windows, 90 minutes)
     -
     -
     -
     -
     - 0 judged
     - not measured
     - top-route.rst
   * - R24e (first try)
     - 815ac48 (tile models with the input slew limit), ECO recipe run by
       hand on R24's final database
     - mtp
     - post-route repair; killed for memory in detailed routing's
       iteration 5 (89 violations after iteration 4) with a 12 GB flow run
       beside it
     - +5.2 (repair's estimate)
     -
     - +5.2 (repair's estimate)
     -
     -
     - not measured
     - top-route.rst
   * - R24e (no patches)
     - a0a5244 and 8bed488
     - mtp
     - post-route repair alone (38 min of detailed routing, 42.6 GB), then a
       whole sign-off run with ``--record``: routing and drc fail on the
       min-area patches that extraction dropped before the database was
       written; lvs passes once 905 end stubs are left out of the DEF
     - -72.0 (sign-off, SS)
     - -444
     - -3.9 (sign-off, FF)
     - 0
     - 0 (router); 30,354 Min_Area in sign-off's routing check
     - not measured
     - top-route.rst
   * - R24e
     - dcabe74
     - mtp
     - the same repair with the database written before extraction (34 min
       of detailed routing, 41.9 GB), then a whole sign-off run with
       ``--record`` and flat timing (-72.0 ps setup, -3.8 ps hold, skew
       205.9 ps)
     - -72.0 (sign-off, SS)
     - -444
     - -3.9 (sign-off, FF)
     - 0
     - 0 (router, sign-off routing check); DRC passes
     - 9,369.5 (sign-off's cell area, top cells)
     - top-route.rst
   * - R25 (stopped)
     - 815ac48
     - mtp and mtp_tile
     - ``make top-grt`` into a build folder of its own with a copy of the
       tile's build: the copy rebuilt from its floorplan, since the build
       stamps hold absolute paths; stopped in the tile's detailed routing
       to free memory for R24e
     -
     -
     -
     -
     -
     - not measured
     - top-route.rst
   * - R24f (stopped)
     - trial of 40e2710's second round, wire estimate not scaled
     - mtp
     - second repair round on R24e's extracted parasitics: 390 slew misses
       found, 28 buffers inserted, since the repair places buffers by its
       own estimate of the wire; stopped in detailed routing
     -
     -
     -
     -
     -
     - not measured
     - top-route.rst
   * - R24f
     - trial of 40e2710's second round (scale 3, swapped cells routed again)
     - mtp
     - 828 buffers, 1,531 nets routed again; detailed routing clean (28 min,
       34.9 GB); setup -168.2 ps on the stage's extraction, from a
       swapped cell whose net came back four times longer; 114 slew misses
     - -168.2 (stage's extraction, SS)
     - -1,902
     - -0.6 (stage's extraction)
     - 0
     - 0 (router)
     - not measured
     - top-route.rst
   * - R24g
     - trial of 40e2710's second round (without the hold buffers' setup margin)
     - mtp
     - swapped cells keep their wires: 1,331 nets routed again; detailed
       routing clean (34.5 min, 36.0 GB); setup -163.5 ps through a hold
       buffer on a net routed again at twice its length; 66 slew misses
     - -163.5 (stage's extraction, SS)
     - -784
     - -3.6 (stage's extraction)
     - 0
     - 0 (router)
     - not measured
     - top-route.rst
   * - R24h
     - 40e2710
     - mtp
     - third repair round on R24g (153 nets routed again; detailed routing
       clean, 26 min, 31.1 GB), then a whole sign-off run with
       ``--record``: SIGNOFF OPEN, 26 passed, hold passes, 33 slew misses;
       flat timing -59.3 ps setup, -0.4 ps hold at FF, skew 205.9 ps;
       hand-off written
     - -59.3 (sign-off, SS)
     - -376
     - +2.2 (sign-off, FF)
     - 0
     - 0 (router, sign-off routing check); DRC passes
     - 9,587.0 (sign-off's cell area, top cells)
     - top-route.rst
   * - R24h release
     - 8623fda
     - mtp
     - ``signoff run signoff/mtp.toml --release`` on R24h (41 min): SIGNOFF
       FAIL, 27 passed, slack, clocks and electrical fail
     - -59.3 (sign-off, SS)
     - -376
     - +2.2 (sign-off, FF)
     - 0
     - 0 (router); DRC passes
     - 9,587.0
     - top-route.rst
   * - R24i (crashed)
     - 4cd02e8 with a fourth round (not committed)
     - mtp
     - fourth repair round on R24h: 28 slew misses found, no buffer
       inserted at a wire scale of 3; crashed in its setup repair
       (signal 11 in the unbuffer move)
     -
     -
     -
     -
     -
     - not measured
     - top-route.rst
   * - R24j
     - 5fa7367
     - mtp
     - 40 detoured nets of R24h routed again on their own guides (9,725 to
       4,502 um of wire); detailed routing clean (28.6 min, 32.7 GB);
       sign-off's slack and electrical checks alone: 9 slew misses, one
       new hold miss on a scan link
     - -5.3 (sign-off, SS)
     - -5
     - -12.8 (sign-off, FF)
     - 0
     - 0 (router)
     - not measured
     - top-route.rst
   * - R24k
     - f4a8b1d
     - mtp
     - fourth repair round on R24j (55 nets routed again, detailed routing
       clean, 23.4 min, 31.1 GB); sign-off's slack and electrical checks
       alone: 6 slew misses, all clock leaf buffer inputs
     - -6.6 (sign-off, SS)
     - -7
     - -0.5 (sign-off, FF)
     - 0
     - 0 (router)
     - not measured
     - top-route.rst
   * - R24k whole
     - 1de98d7
     - mtp
     - ``signoff run signoff/mtp.toml --record`` on R24k (27 min): SIGNOFF
       OPEN, 26 passed; slack, electrical (6 clock leaf inputs) and clocks
       open; IR 1.23% VDD, 1.58% VSS; flat timing +6.0 ps setup, -1.0 ps
       hold (SS), skew 206.1 ps; views and hand-off written
     - -6.6 (sign-off, SS)
     - -7
     - -0.5 (sign-off, FF)
     - 0
     - 0 (router, sign-off routing check); DRC passes
     - 9,588.5 (sign-off's cell area, top cells)
     - top-route.rst
   * - R24k release
     - 0809c57
     - mtp
     - ``signoff run signoff/mtp.toml --release`` on R24k (38 min, 10
       threads): SIGNOFF FAIL, 27 passed (record 23 of 23), slack, clocks
       and electrical fail
     - -6.6 (sign-off, SS)
     - -7
     - -0.5 (sign-off, FF)
     - 0
     - 0 (router); DRC passes
     - 9,588.5
     - top-route.rst
   * - R24l
     - da1b21a
     - mtp
     - 36 detoured clock nets and 4 signal nets of R24k routed again (clock
       wire 4,422 to 2,876 um), detailed routing clean (30.2 min, 32.8 GB);
       sign-off's slack, electrical and clocks checks: no slew miss, port
       skew 85.1 ps at SS (TT, FF met), clock slew 128.2 ps
     - -106.9 (sign-off, SS)
     - -1,392
     - -25.6 (sign-off, FF)
     - 0
     - 0 (router)
     - not measured
     - top-route.rst
   * - R24m
     - da1b21a
     - mtp
     - fifth repair round on R24l; first two starts crashed in the setup
       repair (signal 11, grt::GlobalRouter::addDirtyNet), the third with
       global routes first ran: 420 delay cells, 920 nets routed again
       (29.4 min, 31.3 GB); 13 slew misses, 1 capacitance miss
     - -132.4 (sign-off, SS)
     - -246
     - -10.6 (sign-off, FF)
     - 0
     - 0 (router)
     - not measured
     - top-route.rst
   * - R24n
     - da1b21a
     - mtp
     - 7 detoured signal nets of R24m routed again (31.3 min, 32.9 GB);
       18 slew misses; clocks as R24l; not the signed layout
     - -22.2 (sign-off, SS)
     - -75
     - -10.6 (sign-off, FF)
     - 0
     - 0 (router)
     - not measured
     - top-route.rst
   * - R25t
     - 00619d4 (tile RTL and flow as ff1aca2)
     - mtp_tile
     - the tile rebuilt from synthesis on a replaced machine (55 minutes
       to the views) and signed off without --record: SIGNOFF PASS, 28
       passed, the record 22 of 22, every figure equal to R22t's
     - +50.9 (SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - not measured
     - tile-route.rst
   * - R25
     - 00619d4
     - mtp
     - the top rebuilt from synthesis with the committed flow on R25t's
       views (``make top-grt FLOW_THREADS=8``): tree stage 19.7 minutes,
       3,043 hold buffers; global routing stopped with GRT-0116 after 30
       extra iterations (2 h 19 min), total overflow 29
     - -29.4 (tree's repair, estimates)
     - -70.0
     - +8.0 (tree's repair, estimates)
     - 29 after 30 extra iterations (fail)
     -
     - not measured
     - top-route.rst
   * - R25b
     - trial (00619d4, layer adjustment 0.10 in a copy of
       grt_start.tcl)
     - mtp
     - R25's tree database routed globally at 0.10: 0 overflow after 20
       extra iterations (49 minutes); clk sinks 582.5 to 1020.0 ps at SS
       on the routes (437.5 ps; R24 224.5 ps), 449.3 ps after the
       balance; stopped in its slew repair
     - not measured
     -
     - not measured
     - 0 after 20 extra iterations
     -
     - not measured
     - top-route.rst
   * - R25c
     - 4e057db's first form (303 ruled clock nets routed first)
     - mtp
     - R25's tree database routed globally at 0.15 with the ruled clock
       nets wired first; stopped at its 18th extra iteration on R25's
       course (8,309, 5,335 and 778 overflowed gcells after iterations 5
       to 15)
     - not measured
     -
     - not measured
     - 778 after 15 extra iterations (stopped)
     -
     - not measured
     - top-route.rst
   * - R26a
     - trial (4e057db's first form, 303 ruled clock nets routed first)
     - mtp
     - global routing at 0.10: 0 overflow after 20 extra iterations;
       clk sinks 598.7 to 952.7 ps at SS on the routes (p1 611.9, p99
       858.2); the stage's balance and repair (85 min): 2,983 slew
       buffers, 1,819 hold buffers; detailed routing stopped in its
       first pass
     - -324.5 (stage's repair, global routes)
     - -320,547
     - -42.7 (stage's report)
     - 0 after 20 extra iterations
     -
     - not measured
     - top-route.rst
   * - R26
     - 4e057db
     - mtp
     - all 895 tree nets routed first (24,185 um, 0 violations, 28 min),
       global routing at 0.10: 0 overflow after 20 extra iterations;
       clk sinks 538.2 to 885.7 ps at SS on the routes (p1 555.4, p99
       638.5); hold misses on the routes at FF 61 endpoints (R26a
       1,967); the stage stopped in its slew repair (DPL-0036, the
       wired nets' cells locked)
     - -1,153.1 (routes as built, before repair)
     - -1,016,092
     - -190.3 (FF, routes as built)
     - 0 after 20 extra iterations
     -
     - not measured
     - top-route.rst
   * - R26c
     - trial (68309e0's clock routing, 0b0dec7's stage)
     - mtp
     - every clock net routed first (2,166 nets, 69,164 um, 0 violations,
       40 min), global routing at 0.10: 0 overflow after 21 extra
       iterations (58 min, 1,866,843 um); clk sinks 538.2 to 643.8 ps at
       SS (105.7 ps) and 323.3 to 402.7 ps at FF (79.4 ps) on the routes
       as built; the stage's repair not finished
     - not measured
     -
     - not measured
     - 0 after 21 extra iterations
     -
     - not measured
     - top-route.rst
   * - R27t
     - b2cacc3
     - mtp_tile
     - the tile of the mended RTL (credit used one cycle sooner) from an
       empty build folder, signed off without --record: SIGNOFF FAIL, 26
       passed, electrical (10 pins at FF up to 322.8 ps against 320 ps)
       and record (bench figures of the new RTL) failing
     - +26.6 (SS)
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 4,144.3
     - tile-route.rst
   * - R28t
     - fc50d7a
     - mtp_tile
     - R27t again from its tree with a slew margin of 10% in the repair:
       the repair found nothing, every figure equal to R27t's (margin
       reverted in c5d79ba)
     - +26.6 (SS)
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 4,144.3
     - tile-route.rst
   * - R30t
     - ad4cea9
     - mtp_tile
     - R27t again from its tree with the repair after global routing 30%
       below the slew limit (20 buffers in 14 nets): SIGNOFF PASS, 27
       passed, worst slew 254.3 ps at SS; run again with --record, which
       wrote the present RTL's figures
     - +19.4 (SS)
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 4,148.9
     - tile-route.rst
   * - R27
     - 87ab2c4
     - mtp
     - the top of the mended RTL and constraints (fetch guard, 20 ps
       between clk and aclk, no clock balance at global routing) on
       R27t's views: 45,921 cells; every clock net routed first (2,031
       nets, 52,155 um, 0 violations); global routing 0 overflow after 22
       extra iterations (1,583,584 um), clk sinks 100.4 ps at SS and
       73.8 ps at FF on the routes; 1,888 slew buffers; setup repair
       stalled at -360.9 ps on test_mode and rst_n paths that sign-off
       does not time, stopped
     - -360.9 (stage's repair, not a sign-off figure)
     - not measured
     - not measured
     - 0 after 22 extra iterations
     -
     - not measured
     - top-route.rst
   * - R29
     - d86c414
     - mtp
     - R27 again from synthesis with test_mode and the reset pins' direct
       paths at the shift period in the flow, on R28t's views: clock
       routing 2,134 nets, 0 violations; global routing 0 overflow after
       21 extra iterations (1,656,673 um), clk sinks 104.5 ps at SS and
       70.7 ps at FF on the routes; the stage's repair not finished
     - not measured
     - not measured
     - not measured
     - 0 after 21 extra iterations
     -
     -
     - top-route.rst
   * - R31
     - 22f9bac
     - mtp
     - the top from synthesis on R30t's views (the signed tile of the
       present RTL): clock routing 2,132 nets, 0 violations; global
       routing 0 overflow (1,664,069 um), clk sinks 104.6 ps at SS on the
       routes; the stage's repair met the reset and test-mode paths and
       stopped at setup -147.2 ps and hold -12.2 ps (its own figures);
       detailed routing 97,562 violations after iteration 0 and 22,724
       after iteration 1, not finished
     - -147.2 (stage's repair, not a sign-off figure)
     - -1,568.6
     - -12.2 (stage's repair)
     - 0
     - 22,724 after iteration 1
     -
     - top-route.rst
   * - R32
     - cfd18fb
     - mtp
     - the top with the fetch turn, from synthesis on R30t's views: 47,866
       cells; clock routing 1,931 nets, 0 violations; global routing 0
       overflow after 26 extra iterations (1,607,795 um), clk sinks 81.3
       ps at SS and 76.9 ps at FF on the routes; the stage's repair went
       from -415.9 ps (a new fetch path from the tiles' status through the
       turn) to setup -16.9 ps and hold -7.4 ps (its closing report);
       stopped as detailed routing began, to take in the registered turn
     - -16.9 (stage's repair, not a sign-off figure)
     - -89.3
     - -7.4 (stage's repair)
     - 0 after 26 extra iterations
     -
     -
     - top-route.rst
   * - R33
     - 932ee22
     - mtp
     - the top with the registered turn, from synthesis on R30t's views:
       47,904 cells; clock routing 1,931 nets, 0 violations; global
       routing 0 overflow after 24 extra iterations (1,692,707 um), clk
       sinks 89.2 ps at SS on the routes; the stage's repair closed at
       setup -64.2 ps and hold -1.3 ps (its closing report, first setup
       pass -16.9 ps); detailed routing, run again from the global routes
       in the next session, left 4,383 violations after its iteration 8,
       3,900 of them in the channel between bank 1's SRAM and tile 1;
       sign-off (bdd46c6, recorded): SIGNOFF FAIL, 22 passed, routing, drc
       and lvs (100 shorts) fail, clk port skew met (49.6 ps at SS), IR
       1.23% and 1.58%
     - -194.2 (sign-off, SS; the stage's repair -64.2)
     - -55,250
     - -9.9 (FF)
     - 0 after 24 extra iterations
     - 4,383 after iteration 8
     - 10,080 (the top's own cells, sign-off)
     - top-route.rst
   * - R30t again
     - 187d4b7
     - mtp_tile
     - R30t's layout signed again for the top's levels check, after the
       fetch turn: SIGNOFF FAIL on record alone (bench response rate
       0.612 against 0.626, virus power 4.287 against 4.189 mW, both
       moved by the top's RTL through the bench), then SIGNOFF PASS with
       ``--record`` (27 passed)
     - +19.4 (sign-off, SS)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0
     - 4,148.9
     - top-route.rst
   * - R33e
     - b7a606b
     - mtp
     - the post-route repair on R33 (``make top-eco``, 12 threads, 2 h 35
       min): 5,597 slew buffers, 977 cells resized, 199 hold cells, 8,953
       nets routed again; detailed routing left 1,595 violations after
       iteration 8 (R33 4,383), 992 of them in the 20 um square at
       bank 1's top edge; 396
       nets routed far round (103,389 um, R33 51 nets and 6,988 um), two
       of them on the worst path at 740 and 766 um; not the signed layout,
       no sign-off run
     - -3,128.7 (the stage's extracted figure, SS; its repair -134.2 on
       estimates)
     - -2,042,154
     - -71.0 (the stage's extracted figure, FF)
     -
     - 1,595 after iteration 8
     -
     - top-route.rst
   * - R33p
     - afd48a6
     - mtp
     - global placement of R33 with the scheduler's 597 cells held at the
       spine's centre (``flow/probes/sched_region.tcl``): the fetch unit
       left the centre and split in two; nets across the bank walls west
       687 to 491, east 513 to 694; x spans +15.5%, the placer's
       wirelength +10.1%; stopped at global placement
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - R34t
     - c062089
     - mtp_tile
     - the tile rebuilt from synthesis on a replaced machine with an empty
       build folder (``make tile-views FLOW_THREADS=8``, the tile RTL and
       flow of R30t), 45 minutes; whole sign-off run (``make signoff-tile
       THREADS=4``): SIGNOFF PASS, 28 passed, the record 22 of 22; IR
       0.271% and 0.267%
     - +34.3 (sign-off, SS)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 4,145.8
     - top-route.rst
   * - R34w
     - c062089
     - mtp
     - floorplan trial: the middle bank pairs 48 um clear of the centre
       cluster (a scratch copy of ``plan.tcl``), global placement only:
       nets across the middle pairs 491 and 337 (R33 687 and 513), the
       placer's wirelength 0.960e6 um; not taken on
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - R34
     - c062089, 2d870ba
     - mtp
     - the top from synthesis at 932ee22's RTL on R34t's views with the
       middle bank pairs 36 um clear of the centre cluster (design review
       A3), ``make top-final FLOW_THREADS=8``: global routing without
       overflow after 10 extra iterations (1,341,764 um; the stage's
       repair +0.7 and +8.0 ps, 13 minutes); detailed routing left 436
       violations after iteration 8 (2 h 20 min at 14 threads), at the top
       of bank 2 and in the strip above the centre's east side; sign-off
       (2d870ba, recorded): SIGNOFF OPEN, 23 passed, routing, drc, lvs
       (44 shorts), slack, clocks (80.1 ps) and electrical (240 pins) open;
       clk port skew 53.9 ps, IR 1.19% and 1.53%
     - -98.2 (sign-off, SS)
     - -7,727
     - -13.8 (FF)
     - 0 after 10 extra iterations
     - 436 after iteration 8
     - 9,388.4 (the top's own cells, sign-off)
     - top-route.rst
   * - R34c
     - c857df8
     - mtp
     - ``make top-clean`` on R34: 439 nets at the router's last
       violations routed again; detailed routing 13,307 violations after
       iteration 0 and 1,034 after iteration 1 (about 19 minutes each),
       stopped in iteration 2 at the end of the session; no database
     -
     -
     -
     -
     - 1,034 after iteration 1 (stopped)
     -
     - top-route.rst
