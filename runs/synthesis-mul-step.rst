First synthesis and the multiplier step
=======================================

Run: ``make tile-synth MUL_STEP=8``, ``16`` and ``32`` on the tile RTL of
commit 8cd353e (the step reached synthesis through ``VERILOG_TOP_PARAMS``),
then ``make top-synth`` at step 8. ORFS synthesis at the slow corner
(``CORNER = WC``), LVT, RVT and SLVT cells allowed, an empty adder map,
``SYNTH_ARGS = -noabc``, ``DFFHQx4`` and the ICG cells kept out of mapping.
Counts are from ``flow/scripts/cell_count.tcl`` on ``1_synth.odb`` (every
standard cell, ties and clock gates included, before scan and placement).

.. list-table::
   :header-rows: 1

   * - Level
     - MUL_STEP
     - Cells
     - Flops
     - Area (um2)
     - LVT / RVT / SLVT (%)
   * - mtp_tile
     - 8
     - 25,607
     - 5,262
     - 3,473.6
     - 21.9 / 63.2 / 14.9
   * - mtp_tile
     - 16
     - 27,244
     - 5,230
     - 3,682.2
     - 21.5 / 60.1 / 18.3
   * - mtp_tile
     - 32
     - 31,086
     - 5,166
     - 4,125.0
     - 18.4 / 66.3 / 15.3
   * - mtp (own cells)
     - 8
     - 43,631
     - 11,678
     - 6,442.3
     - 28.9 / 58.4 / 12.7

Step 8 comes nearest the specification's 24,000 cells a tile (6.7% over),
so the step was set to 8 in the package (commit 0c62de0). A multiply then
takes eight cycles and the scheduler keeps the group's bank busy for eight,
so the multiplier ceiling in the power virus is (64/8)/8 = 1.0. The flops
are a fifth of the tile; the tracker's 16 x 8 slots and 16 retry registers
hold most of them.

The top's own 43,631 cells are 2.9 times the specification's estimate of
15,000. Its 11,678 flops are the bulk: the eight write queues (about 4,700),
the fetch line buffers (1,024), the scheduler's per-stream flags and the
request arbiter's two-entry buffers per tile (about 2,000). These are
registers that the plan asks for, so the estimate, not the design, is off.
The whole block comes to about 8 x 25,600 + 43,600 = 248,000 cells against
the planned 207,000 (+20%). The top stays under the size check's bar of 1.5
times the locked 30,000 (45,000), with little margin.
