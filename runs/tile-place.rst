Tile placement
==============

Runs R2, R3 and R6 of ``mtp_tile``: ``make tile-gpl``, then ``make
tile-place`` (timing-driven global placement, ``repair_design``, detailed
placement, ``repair_timing``), 8 threads. Timing comes from
``flow/scripts/timing_report.tcl``, which reads the project's SDC again on
``3_6_place_repair_timing.odb`` with the SS libraries, 5% derates and 40/10 ps
uncertainty, placement parasitics and an ideal clock.

Floorplan
---------

``flow/tile/size.tcl`` sizes the core from the synthesized area plus the
growth of the scan swap (5,268 ``DFFHQN`` to ``SDFH``, 384 um2) at 54% and
1.6:1, which gave a core of 108.0 x 67.5 um (die 110.16 x 69.66 um), larger
than the plan's estimate of 91 x 57 um because the tile has about 26,000
cells rather than 24,000 and a fifth of them are scan flops. All 636 pins
sit on the north edge on M5; the three M6 routing blockages of 7.6 um cover
a third of the core height, and the M6 straps lie only outside them. Four
chains of 1,317 flops are stitched by location after global placement.

Failures on the way
-------------------

* ORFS's pin placement step placed the pins again, since the floorplan hook
  is not sourced at that stage. The flow now copies the database past that
  step (``flow.mk``).
* ``flow_checks.tcl`` found 3,190 supply pins off the grid: the buffers of
  timing-driven placement and the port buffers. ``global_connect`` now
  follows stitching and every repair.
* ``check_power_grid`` stopped with PSM-0038 on unlegalized rails before
  detailed placement; it runs with ``-floorplanning`` there.
* The tile's ``mreq_op[7:3]`` bits were constant, so its timing model had no
  arc for them and the top's arbiter registers behind them were
  unconstrained (80 endpoints in the top's early run). The RTL now sends the
  three varying bits as ``mreq_kind`` (commit 650864b).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (MUL_STEP 8, ``mreq_op``)
     - R6 (MUL_STEP 8, ``mreq_kind``)
   * - synthesized cells / flops
     - 26,722 / 5,268
     - 26,684 / 5,268
   * - placed cells, cell area
     - 26,211, 3,916.5 um2
     - 26,164, 3,913.0 um2
   * - utilization, aspect
     - 53.7%, 1.600
     - 53.7%, 1.600
   * - setup WNS / TNS at SS
     - +93.4 / 0 ps
     - +93.1 / 0 ps
   * - worst register to register
     - +195.2 ps
     - +185.9 ps (``p8_op[4]`` to ``wb_reg_data[61]``)
   * - hold WNS, ideal clock
     - +6.0 ps
     - +9.4 ps
   * - SLVT share of placed cells
     - 7.6%
     - 8.9%

The worst endpoint is the ``sts_retry`` output against its 900 ps output
budget, the worst internal path the multiplier's operand select into
``wb_reg_data``. The target of this stage, WNS no worse than -62 ps, is met
with about 155 ps to spare, before any clock tree. ``flow_checks.tcl``
(placement legal, grid connected, SDC read clean, ``check_setup`` clean) and
``scripts/check_floorplan.py`` passed on R6. The check was seen to fail on
a copy of the database with ``mreq_tag[0]`` moved to the west edge::

    FAIL tile pins on the north edge on M5: 640 of 641; off: ['mreq_tag[0]']
    check_floorplan: 1 failed: tile pins on the north edge on M5

Not checked here: clock tree, routing, hold at FF, IR drop.
