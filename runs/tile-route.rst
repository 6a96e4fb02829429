Tile to GDS and its sign-off (R12, R18t)
========================================

The tile went from synthesis to GDS at commit 748a0c1 (the flow of that
commit, 8 threads, about 2 h 40 min), and the GDS merge and the views were
finished at ee0e63a after the merge had stopped on the tile's own abstract
in its results folder (``Duplicate MACRO name: mtp_tile``). The netlist is
the one of the session's first synthesis (RTL unchanged in the tile since).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan, placement with repair
     - 15 min
     - M6 bands of 121 tracks (7.74 um) at 7.73, 30.90 and 54.13 um
   * - clock tree and repair (SS and FF)
     - 4 min
     - 7 delay buffers, no setup violation, 3,466 hold buffers (3,625
       endpoints, almost all scan inputs), +8.5% area, hold +8.0 ps
   * - global route with repair
     - 6 min (pin access 276 s)
     - no overflow on M2 to M6 (M2 51%, M3 40%, M4 28%), 38 more hold
       buffers
   * - detailed route
     - 94 min
     - 0 violations after the 5th iteration (10,167 in the 1st)
   * - fill, final report, GDS
     - 8 min
     -

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              178593         91349           51.15%             0 /  0 /  0
   M3              263978        104327           39.52%             0 /  0 /  0
   M4              202890         55908           27.56%             0 /  0 /  0
   M5              194886          9855            5.06%             0 /  0 /  0
   M6               82676          5557            6.72%             0 /  0 /  0

Sign-off
--------

``signoff run signoff/mtp_tile.toml`` on this database (full run, 6 threads,
32 minutes) failed only on the rows of ``signoff/pending`` that no longer
had anything to fail, on two inputs that the tile never reads (now listed
under ``[[allow]]``: ``mrsp_full`` and ``test_mode``) and on the missing
record row. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func, SS / TT / FF
     - +40.7 / +171.4 / +206.6 ps
     - 0
   * - hold slack, func, SS / TT / FF
     - +12.7 / +10.8 / +4.4 ps
     - 0
   * - setup slack, shift, SS
     - +8,790.7 ps
     - 0
   * - clock latency at SS, skew, port skew, clock slew
     - 235 ps, 33 ps, 20 ps, 41 ps
     - slew 60 ps
   * - power at the virus (SS), of it clock
     - 4.72 mW, 1.31 mW
     -
   * - static IR drop, VDD / VSS
     - 0.322% (2.03 mV) / 0.329% (2.07 mV)
     - 0.6%
   * - DRC, router violations
     - 0, 0
     - 0
   * - placed cells, cell area, utilization (taps included)
     - 30,801, 4,479.9 um2, 61.9%
     -
   * - coverage, mutants
     - 100% lines and branches; 28 of 30 and 16 of 20
     - 90%; 26 and 14

The worst drop of each rail sits at a leaf clock buffer near the port edge
(VDD at 41.4, 59.1 um under ``clkbuf_leaf_32_clk_regs``, VSS at 51.9,
61.0 um under ``clkbuf_leaf_34_clk_regs``), where the plan expected it.
The maps are ``runs/img/mtp_tile_ir_vdd.png`` and ``mtp_tile_ir_vss.png``
(``scripts/ir_map.py`` on the run's voltage files; red is the worst drop).

With those rows removed and the two inputs listed, the run was repeated
with ``--record`` at 7b17e82 (same database, 6 threads, 28 minutes), which
wrote the tile's row of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 154 s
   PASS  corners      11 of 11 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  crossings    2 of 2 items passed, 166 s
   PASS  routing      6 of 6 items passed, 583 s
   PASS  power        3 of 3 items passed, 1258 s
   PASS  clocks       10 of 10 items passed, 1449 s
   PASS  ir           2 of 2 items passed, 1524 s
   PASS  gatesim      24 of 24 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 1576 s
   PASS  mutants      2 of 2 items passed, 1680 s
   SIGNOFF PASS mtp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile is therefore signed off by the command at its own level. What the
command does not judge for a hardened block, flat timing through the top
and the tile's Liberty against its layout, waits for the routed top.

What misses
-----------

The project's final-database check (``make check-final-tile``) passes every
item but one: utilization is 61.5% against the specification's 54% within
3 points. The core was sized for 54% at placement, and the scan links' hold
buffers and the clock tree added about 8.5% of area after it. A larger core,
sized with the hold buffers counted, is the fix. It stands in
``signoff/pending`` as ``tile_utilization_final``.

The routed tile's clock insertion at SS is 169 to 175 ps in its model,
against 134 to 140 ps in the clock-tree model that the top's tree was built
on, so every tile register is clocked about 35 ps later than the top
planned for.

Scan chains stitched on the clock tree (R18t)
---------------------------------------------

R12 met every sign-off limit but filled 61.5% of the core after routing,
against the specification's 54% within 3 points. We read R12's final
database and clock-tree log first. The tile has 5,268 scan flops on four
chains of 1,317, so 5,264 scan links, and 3,742 hold cells: 3,704 HB4xp67
and 38 BUFx2. Of these, 238 came from the placement stage's repair, 3,466
from the repair after the clock tree and 38 from global routing. 3,371 of
them sit each alone on a scan link, and 331 between an input port and its
register, where the port budget's minimum input delay of 0 ps asks for
them. None sits on the clock tree itself, which adds 570 BUFx12f and 344
dummy loads (186 um2) of its own.

The scan links split cleanly by the clock leaf. Of the 1,325 links whose
two flops hang on one leaf, none had a buffer, and the worst of them kept
+10.4 ps of hold at FF on R12's extracted parasitics (our own reading of
the final database). Of the 3,939 links between two leaves, 3,371 had
one. The chains were stitched by position after global placement, before
the tree existed, and the tree's clustering then put neighbours on
different leaves three times in four.

Trials on R12's own tree showed which leaf changes cost a buffer. Each
took R12's database after the clock tree, removed its hold buffers and
chains, stitched the chains again and ran the stage's repair. With the
chains leaf by leaf in falling order of leaf arrival, a link between two
leaves under one clock gate mostly kept its slack (6 of 114 below the
repair's 8 ps margin), while a link between the trees of two gates lost
it to the derates on their separate clock paths (295 of 333 below,
median +2.3 ps). Position alone within steps of arrival did not help.

.. list-table::
   :header-rows: 1

   * - Chain order on R12's tree
     - Scan links with a hold buffer
     - Link length, flop to flop
   * - by position after global placement (R12 as built)
     - 3,371
     - 7.6 mm
   * - by position, within steps of 4 ps of leaf arrival
     - 2,993
     - 10.5 mm
   * - leaf by leaf, leaves in falling arrival, in four strips
     - 301
     - 20.0 mm
   * - gate by gate, then leaf by leaf (taken)
     - 48
     - 21.2 mm

The fix
~~~~~~~

The tile's chains are now stitched in the clock-tree stage, after the
tree is built and the SDC is read on it, and before the repair
(``flow/tile/cts_scan.tcl``, sourced from ``flow/tile/cts_end.tcl``). The
flops are taken one gate's tree at a time, in falling order of the tree's
clock arrival at FF, and within a tree leaf by leaf, nearest first. The
sequence is cut into the four chains of 1,317 flops, so the chain lengths,
their ports and the one clock domain stay as they were. Placement no
longer stitches anything, and its flow check sets the open scan inputs
aside while no chain is stitched at all.

The repair after the tree already frees the HB cells
(``flow/scripts/cts_repair.tcl``) and pads each miss with HB4xp67. The
tile's stage now brings each hold buffer down to the smallest HB cell
that keeps the margin at its output, and repairs hold once more for the
few endpoints that a lighter load moved. The repair at global routing
sets the flow's don't-use list just before it runs, so the tile hands it
the list as cells, without the HB cells (``flow/tile/grt_start.tcl``).
Every HB cell in the database is then one that a hold repair placed.

The tile was rebuilt from synthesis in a build of its own at ffeaa66
with 5 threads, from a netlist equal to R12's. In that build the placer's
buffers joined the supplies only at the resize step, which the flow check
of the globally placed tile would fail, so 1510794 joins them right after
global placement again. A placement rebuilt at 1510794 gave the same
instances, places, orientations and nets as the one routed here.

.. code-block:: text

   R12, 4_1_cts.log
   [INFO RSZ-0046] Found 3625 endpoints with hold violations.
       final |       0 |    3466 |            0 |    +8.5% |   8.011 |   0.000 | u_reqq.u_queue.g_entry[4].value[54]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3466 hold buffers.

   R18t, 4_1_cts.log
   Scan chain 0 on clk: 1317 flops, 86 links to another leaf, 3 to another gate
   Scan chain 1 on clk: 1317 flops, 84 links to another leaf, 7 to another gate
   Scan chain 2 on clk: 1317 flops, 104 links to another leaf, 11 to another gate
   Scan chain 3 on clk: 1317 flops, 171 links to another leaf, 10 to another gate
   [INFO RSZ-0046] Found 185 endpoints with hold violations.
       final |       0 |     180 |            0 |    +0.4% |   8.100 |   0.000 | u_reqq.u_queue.g_entry[6].value[26]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 180 hold buffers.
   Hold buffers: {HB3 162} {HB4 154} {HB2 13} {HB1 92}
   [INFO RSZ-0033] No hold violations found.

Run and results
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage (5 threads)
     - Time
     - Result
   * - synthesis
     - 2 min
     - netlist equal to R12's
   * - floorplan, placement with repair
     - 16 min
     - 241 hold buffers at placement (ideal clock), as R12's 238
   * - clock tree, chains, repair
     - 4 min
     - 180 hold buffers, 48 of them alone on a scan link, setup met
   * - global route with repair
     - 10 min (pin access 412 s)
     - no overflow (M2 53.9%, M3 41.2%), 14 more hold buffers, all HB
   * - detailed route
     - 107 min
     - 0 violations after the 3rd iteration (10,579 in the 1st)
   * - fill, final report, GDS, views
     - 5 min
     - abstract LEF equal to the one the committed script writes from
       R12's placed tile
   * - sign-off, whole run, ``-j 5``
     - 37 min, then 39 min with ``--record``
     - every check passed but ``record``, whose figures R12's recorded
       run had set, then SIGNOFF PASS

The whole sign-off run (``signoff run signoff/mtp_tile.toml -j 5``) at
1510794, whose tree held only document edits beyond it, passed 27 checks
and failed one:

.. code-block:: text

   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 4136.2, recorded as 4479.9 (within 89.6)
           fail wire_length_um: 1.6373e+05, recorded as 1.5427e+05 (within 3.09e+03)

Both figures moved by the change itself, so the run was repeated with
``--record`` at 1e16e33 (same database, 5 threads, 39 minutes), which
renewed the tile's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 145 s
   PASS  slack        30 of 30 items passed, 191 s
   PASS  routing      6 of 6 items passed, 1400 s
   PASS  clocks       10 of 10 items passed, 1412 s
   PASS  ir           2 of 2 items passed, 1784 s
   PASS  gatesim      24 of 24 items passed, 2090 s
   PASS  drc          3 of 3 items passed, 2218 s
   PASS  mutants      2 of 2 items passed, 2346 s
   SIGNOFF PASS mtp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (748a0c1, ee0e63a)
     - R18t (ffeaa66, 1510794)
   * - hold cells in the routed tile
     - 3,742 (238 at placement, 3,466 after the tree, 38 at global route)
     - 435 (241, 180, 14)
   * - of them alone on a scan link, at an input port, elsewhere
     - 3,371, 331, 40
     - 60, 332, 43
   * - their cells, their area
     - 3,704 HB4xp67 and 38 BUFx2, 380.8 um2
     - 92 HB1, 13 HB2, 162 HB3 and 168 HB4xp67, 37.6 um2
   * - utilization after routing (``check_floorplan.py``, final)
     - 61.5% (miss)
     - 56.8% (met, 54% within 3 points)
   * - placed cells, cell area (sign-off)
     - 30,801, 4,479.9 um2
     - 27,490, 4,136.2 um2
   * - scan links, flop to flop
     - 7.6 mm
     - 21.2 mm, longest 103.8 um
   * - global route wire, routed wire (sign-off)
     - 206,218 um, 154,266 um
     - 212,610 um, 163,732 um
   * - setup slack, func, SS / TT / FF
     - +40.7 / +171.4 / +206.6 ps
     - +50.9 / +150.1 / +192.8 ps
   * - hold slack, both modes, SS / TT / FF
     - +12.7 / +10.8 / +4.4 ps
     - +21.2 / +15.2 / +3.8 ps
   * - setup slack, shift, SS
     - +8,790.7 ps
     - +8,800.9 ps
   * - clock latency at SS, skew, port skew, clock slew
     - 235 ps, 33 ps, 20 ps, 41 ps
     - 233 ps, 33 ps, 16 ps, 44 ps
   * - power at the virus (SS), of it clock
     - 4.72 mW, 1.31 mW
     - 4.69 mW, 1.28 mW
   * - static IR drop, VDD / VSS (limit now 0.45%)
     - 0.322% / 0.329%
     - 0.361% (2.28 mV) / 0.300% (1.89 mV)
   * - DRC, router violations, LVS
     - 0, 0, passed
     - 0, 0, passed

The worst hold path at FF is functional, from
``u_tracker.response_addr[4]`` to ``u_tracker.u_fifo.g_entry[0].value[20]``,
and the worst at TT is a scan link into ``u_tracker.slot_load[123]``
(+15.2 ps). The worst
drop of both rails now sits under ``clkbuf_3_1__f_clk_regs`` at
(31.05, 14.3 um). The project's final-database check passes every item,
and the scan shift simulation passes all four chains of 1,317 flops on
the routed netlist. With this tile's netlist and R16's top netlist it
also passes all 41 chains of the top.

The tile still fills 2.8 points more than the 54% it was sized for at
placement. The clock tree accounts for about 2.6 of them (569 BUFx12f, 7
delay buffers and 341 dummy loads, 187 um2), and the hold cells for half a
point, most of them at input ports, where the port budget's minimum input
delay of 0 ps requires them.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The top was not rebuilt on this tile's views. The tile's clock insertion
  at SS moved from 235 to 233 ps and its Liberty changed, so the top's
  tree, its sign-off and flat timing have yet to be run on them. The
  tile's hold at FF (+3.8 ps) is 0.6 ps below R12's, and flat timing has
  read hold inside a tile 4 to 6 ps worse than the tile alone.
* ``make check-final-tile`` and ``make scan-shift`` were run as their
  commands on the database and netlist, not through make: after
  1510794's change to ``flow/tile/config.mk`` make would first rebuild
  the tile from its floorplan. The top's part of the scan shift read R16's
  top netlist from the main build.
* The HB cells are brought down with the estimates of placement. Nothing
  but the sign-off hold figures checks that choice on the routed tile.
* No check holds the chain order itself to its aim. The stage's log gives
  the leaf and gate changes on each chain.
* The chains are three times as long in wire as R12's. Detailed routing
  took 107 min at 5 threads against 94 min at 8, and its first iteration
  left 10,579 violations against 10,167. How much of that is the scan wire
  was not measured.

The shared chain stitcher on the tile (R20t)
--------------------------------------------

R20t rebuilt the tile from its floorplan at ff1aca2, where the tile's
clock-tree stitcher became the script that both levels share
(``flow/scripts/cts_scan.tcl``), at 10 threads. It gave the same four
chains of 1,317 flops, 421 hold buffers after the tree (162 HB3, 154 HB4,
92 HB1 and 13 HB2, against 435 in R18t) and no violation after detailed
routing. The whole sign-off run with ``--record`` gave SIGNOFF PASS with
the setup and hold figures of R18t (+50.9 ps at SS, +3.8 ps at FF); the
record changed only in the bench's response rate (0.647 against 0.645)
and the tile's power (4.248 mW), both in ``runs/signoff.csv``.

The databases of R20t were lost with the machine that held them. A
rebuild from synthesis at ecec141 with the same thread count (R21t) had
passed global routing (zero overflow, 212,610 um of wire, no setup miss
and 14 hold endpoints repaired) and was in iteration 2 of detailed
routing (1,073 violations) when the session ended. Its iteration 0 left
10,579 violations, the figure of R18t. It was not carried to sign-off,
so that R20t's identity with its rebuild is not shown.

The tile rebuilt and signed off on the present machine (R22t)
-------------------------------------------------------------

The machine that held R20t's and R21t's databases was replaced again, so
the tile was rebuilt from synthesis with the committed flow
(``make tile-views FLOW_THREADS=8``, RTL and tile flow as ff1aca2, the
build folder empty). On this machine the whole run took 43 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (minutes from the start)
     - Result
   * - synthesis, floorplan, placement with repair
     - 7
     - 26,684 cells synthesized
   * - clock tree, chains stitched on the tree, repair
     - 8
     - 241 and 180 hold buffers in the tree stage's two repairs
   * - global routing with repair
     - 11
     - zero overflow (30.6% of the resources used), 14 hold buffers
   * - detailed routing
     - 40
     - 10,579 violations after iteration 0, 1,349, 894, 13, 2, 2, and 0
       after the 6th (29 minutes at 8 threads, 12 GB)
   * - fill, final report, GDS, views
     - 43
     -

``make signoff-tile THREADS=4`` (``signoff run signoff/mtp_tile.toml``
without ``--record``, 25 minutes) gave SIGNOFF PASS, 28 passed. Its
figures equal R20t's to the last digit: setup +50.9 ps (SS), hold +3.8 ps
(FF), +15.2 ps (TT) and +21.2 ps (SS), clock latency 232.9 ps at SS, skew
33.5 ps, port skew 16.2 ps, clock slew 43.5 ps, static drop 0.361% (VDD)
and 0.300% (VSS), both at ``clkbuf_3_1__f_clk_regs`` (31.05, 14.3) um.
The flow therefore repeats exactly from a clean build at a pinned thread
count on a new machine. The mutant draw of this run left one survivor,
105, which ``runs/bench.rst`` shows to be equivalent. The tile's drop and
its hot spots are read in ``runs/ir-hotspots.rst``.

The routed tile's clock insertion, measured on its SPEF in a session of
one corner each (``flow/scripts/clock_insertion.tcl``, new for the top's
clock balance), is 232.9 ps at SS and 134.2 ps at FF.

``make handoff-tile`` then ran on R22t's databases and sign-off run
(GDS, netlist, LEF, Liberty per corner, SPEF per corner, the virus
activity, the IR maps, and an SDC for each mode and corner, six sessions)
and passed its check that the sign-off run read the build's databases.

R22t's record and release runs
------------------------------

Two more whole runs of sign-off on R22t's tile, at 3 threads each:
``signoff run signoff/mtp_tile.toml --record`` (SIGNOFF PASS, 27 passed,
its 20 figures equal to those in ``runs/signoff.csv``, which did not
change) and ``--release`` at 815ac48 (SIGNOFF PASS, 28 passed, ``record``
among them). The tile's timing models were written again at 815ac48
with the input slew limit (``flow/scripts/model_slew_limit.tcl``); its
layout, netlist and sign-off figures are unchanged by that.

The tile rebuilt on a replaced machine (R25t)
---------------------------------------------

The machine that held R22t's databases was replaced, and the build folder
started empty. ``make tile-views FLOW_THREADS=8`` at 00619d4
(the tile's RTL and flow as ff1aca2) rebuilt the tile in 55 minutes, with
the top's placement running beside it at 6 threads. Detailed routing
repeated R22t's counts (10,579 violations after iteration 0, then 1,349,
894, 13, 2, 2 and 0). ``make signoff-tile THREADS=4`` (25 minutes) gave:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mtp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +50.9 ps (SS) and hold +3.8 ps (FF), the same figures as R20t
and R22t, and ``make handoff-tile`` wrote the tile's views with the same
drop (VDD 2.275 mV, VSS 1.892 mV at ``clkbuf_3_1__f_clk_regs``). The tile
flow therefore repeats on a third machine of the same kind.

The tile on the mended RTL (R27t, R28t)
---------------------------------------

The tile's request port now counts a returned credit in the cycle after
its pulse (the send tests the registered credit as well as the counter),
so the tile was built again from an empty build folder at b2cacc3
(``make signoff-tile FLOW_THREADS=8 THREADS=4``, 56 minutes to the
views with the top's synthesis and placement beside it, 26 minutes of
sign-off). Synthesis gave 26,698 cells. Sign-off failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 10 pins over; worst _38345_/A 0.3228 ns (at most 0.32), _37191_/A1 0.3227 ns (at most 0.32)
   FAIL  record       20 of 22 items passed
           fail bench_rsp_rate: 0.626, recorded as 0.647 (within 0.0129)
           fail bench_virus_cycles: 24058, recorded as 23554 (within 471)
   SIGNOFF FAIL mtp_tile (not signed off): 26 passed; failed: electrical, record

The 10 pins over the slew limit at FF (0.1 to 2.8 ps over 320 ps, both
modes) are all loads of one net, ``net2291``, driven by the placement
buffer ``place2292`` (BUFx10) into 104 pins; at SS the worst of them reads
308.6 ps. The record fails because the bench figures moved with the RTL
(the virus takes 24,058 cycles against 23,554, the response rate 0.626
against 0.647); they are recorded again once a layout of the present RTL
is signed. Setup is +26.6 ps at SS and hold +5.2 ps at FF (R25t +50.9 and
+3.8 ps), power 4.186 mW, wire 165,230 um; gate-level simulation (24 of
24), DRC, LVS, IR, equivalence, crossings, coverage and the mutants pass.

R28t repeated the tile from its clock tree with a slew margin of 10% in
the repair (fc50d7a). The repair at global routing found no net to mend,
and every sign-off figure, the 10 slew pins included, came out equal to
R27t's, so the margin was taken out again (c5d79ba). Why the flow's
repair sees no miss on that net, while sign-off finds one at FF on the
extracted routes, was not traced. The slew miss stands in
``signoff/pending``.

The slew margin after global routing (R30t)
-------------------------------------------

The cause of R27t's slew miss, read in OpenROAD on R27t's own databases
(FF Liberty): on the global routes, with the platform's wire estimate,
the loads of ``net2291`` read 261 ps at FF and 257 ps at SS, while the
driver's output (``place2292/Y``) reads 28 ps. In sign-off, on the
extracted detailed routes, the same pins read 322.8 ps at FF and 308.6 ps
at SS. The driver's own slew is about the same (18 ps at FF), and the
105 ps of wire delay to ``_38340_/A`` shows that the resistance of the
routed net, not the buffer, makes the slew: the detailed routes of this
net come out about a quarter slower than the estimate, more than R28t's
10% margin allowed for.

R30t (ad4cea9) repeats the tile from its clock tree with the repair after
global routing aiming 30% below the limit (``SLEW_MARGIN = 30``). The
repair found 15 slew misses against that margin and inserted 20 buffers
in 14 nets (``5_1_grt.log``). Sign-off (``signoff run
signoff/mtp_tile.toml -j 4``, the command that ``make signoff-tile``
runs, without ``--record``; 49 minutes beside the top's clock routing):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row mtp_tile:electrical: remove the row
   OPEN  record       19 of 22 items passed
           fail bench_rsp_rate: 0.626, recorded as 0.647 (within 0.0129)
           fail bench_virus_cycles: 24058, recorded as 23554 (within 471)
           fail setup_slack_ns: 0.019425, recorded as 0.050904 (within 0.025)
   SIGNOFF FAIL mtp_tile (not signed off): 26 passed; failed: electrical; open: record

Every slew item passes: the worst pin reads 254.3 ps at SS and 244.3 ps
at FF (0 pins over 320 ps in both modes). The only failure is the pending
row of the slew miss, which no longer fails and was removed. Setup is
+19.4 ps at SS (R27t +26.6 ps), hold +6.2 ps at FF, power 4.189 mW,
27,583 placed cells, wire 165,256 um, static IR drop 1.77 mV (0.28%),
clock skew 32.0 ps, port skew 12.2 ps; bench, gate-level simulation (24
of 24), DRC, LVS, equivalence, crossings, coverage and the mutants pass.
The record fails on the bench figures of the present RTL and on the
setup slack, which moved with the new layout.

With the row removed, the whole sign-off run was repeated on R30t with
``--record`` (``signoff run signoff/mtp_tile.toml -j 4 --record``, 49
minutes beside the top's global routing), which wrote the figures of the
present RTL and layout to ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mtp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The recorded figures: bench cycles 29,718, virus 24,058 cycles, response
rate 0.626, 26,698 synthesized cells, cell area 4,148.9 um2, wire
165,256 um, power 4.1886 mW, setup +19.4 ps, hold +6.2 ps, 21,730 timed
endpoints.
