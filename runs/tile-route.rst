Tile to GDS and its sign-off (R12)
==================================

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
