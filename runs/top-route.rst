Top to global routing (R14)
===========================

The top was rebuilt from synthesis at be9320e (8 threads), after the RTL
change and the scan-enable exception fix, with the tile's clock-tree models.
Its placement and clock tree came out clean, and global routing did not
converge.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 43,855 cells, 11,594 flops, 6,435.6 um2, SLVT 11.8%
   * - global placement (density 0.55)
     - 23 min
     -
   * - repair after placement
     - 2 min
     - 49 setup endpoints repaired (+12.8 ps), 456 hold buffers
   * - clock tree
     - 25 s
     - 86 delay buffers; 119 sinks on the macro tree (tiles and clock
       gates), 2,150 on the register tree; 16 SRAM clock pins hung on
       register leaves 4 to 50 um from their buffers
   * - ``aclk`` root delay
     -
     - 14 BUFx4: ``clk`` 471.1 ps, ``aclk`` 471.6 ps mean register arrival
       at SS
   * - repair after the tree (SS and FF)
     - 7.5 min
     - setup: 336 endpoints, final WNS +0.3 ps; hold: 9,940 endpoints,
       9,479 buffers, final +8.0 ps

.. code-block:: text

       final |       2 |      35 |        3 |      0 |     5 |    +0.0% |    0.324 |    -6823.1 |        0.0 |      0 | u_sched.u_command.response_count\[31\]$_SDFFE_PP
       final |       4 |    9479 |            0 |    +1.2% |   8.003 |   0.000 | u_issue.p6_imm[15]$_DFF_P_/SI

These figures use placement parasitics and the tile's clock-tree model.

Global routing
--------------

Pin access took 369 s. The router then found overflow and was still
removing it after 18 of its 30 extra iterations, one to eight minutes each,
when this record was written. The picture of the placed top
(``runs/img/mtp_placed.png``) shows why: the top's own cells sit in one
dense cluster around the centre of the spine, between the middle banks and
around the scheduler and cache macros, while the spine's east and west ends
stay almost empty. The pick logic, the fetch unit, the request arbiter and
the operand broadcast to all eight tiles meet there, and the clock-tree
stage added 9,479 hold buffers to the same cells.
