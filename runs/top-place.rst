Top placement
=============

Runs R5 and R7 of ``mtp``: ``make top-place``, 8 threads, with the tile's
abstract from R6 (LEF and a Liberty view written at SS from the placed tile,
ideal clock, an early estimate). Timing is read as for the tile
(``flow/scripts/timing_report.tcl``: SS libraries, 5% derates, 40/10 ps
uncertainty, placement parasitics, ideal clocks).

Floorplan
---------

``flow/top/plan.tcl`` derives the die from the tile's outline and the bands
of the specification: 4 x 110.16 um of tiles, three 12 um channels and 6 um
at each edge give 488.64 um; the rows 69.66 + 12 + 96 + 12 + 69.66 + 12 um
give 271.35 um (R7). From R8 on, bands are rounded down to whole rows and
the core sits 1.08 um inside the die: 488.30 x 272.97 um. The north row is mirrored (MX) so that every port edge faces
the spine. ``flow/top/macros.tcl`` finds the 15 macros by name and puts each
tile column's two banks under it, pins facing the logic between them, and
the scheduler SRAM, the tags and the cache data at the centre of the spine,
with 6 um halos. The bump array is 10 x 6 on 50 um, 30 bumps a rail.

Failures on the way (R5)
------------------------

* Timing-driven global placement stopped while rebuffering ``scan_en``,
  which has 11,794 loads::

      [CRITICAL RSZ-2008] buffering pin input301/Y: wire step options empty

  ``scan_en`` is now ``dont_touch`` during global placement
  (``flow/top/place_start.tcl``) and released after it.
* ``repair_design`` then strung ``scan_en`` into a chain of about 60 slew
  buffers, and ``repair_timing`` started at WNS -2,689.7 ps with all
  11,651 endpoints failing. ``flow/scripts/scan_enable_tree.tcl`` now builds
  the ``scan_en`` tree by recursive bisection after stitching (three levels,
  24 loads a leaf buffer).
* ``check_power_grid`` failed (PSM-0069) on 39 cells of row 0, whose rail lay
  on the die edge because the core was the whole die. The core now sits
  1.08 um inside the die.

Results (R7)
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS at SS
     - -13.7 ps / -16.7 ps, 3 endpoints
   * - worst path
     - ``scan_en`` port through its tree to ``g_tile[2].u_tile/scan_en``
   * - worst register to register
     - +58.1 ps, ``u_req_arbiter.g_tile_buffer[4].entry_valid[0]`` to
       ``u_req_arbiter.req_addr[3]``, 17 cells
   * - worst ``aclk`` path
     - +35.9 ps
   * - hold WNS, ideal clocks
     - +9.7 ps
   * - placed cells / scan flops (top's own)
     - 47,014 / 11,594
   * - cell area, utilization (cells and macros over the core)
     - 7,666.7 um2, 63.3%
   * - SLVT share
     - 6.8%
   * - scan chains
     - 8 on ``clk`` (1,438 or 1,439 flops), 1 on ``aclk`` (87)

The three failing endpoints are the ``scan_en`` pins of the tiles. The flow
leaves ``scan_en`` free so that shift paths get hold repair; at sign-off it is
0 by case analysis in the functional mode and times at 10 ns in shift, so
this miss is the flow's view only. The target of this stage, WNS no worse
than -62 ps, is met. ``flow_checks.tcl`` and ``scripts/check_floorplan.py``
passed, except that the widest channel was 12.19 um because band heights were
rounded up to whole rows; ``flow/top/plan.tcl`` now rounds them down
(11.88 um), which the next run checks.

R8 (commit dae74db) repeats R7 with the band heights rounded down. All
channels are now 11.96 um or less, and ``scripts/check_floorplan.py`` passed
every item (tile rows and orientation, 15 SRAMs in the spine, halos, pin
sides with ``clk`` 0.04 um from the centre, M7 as the top routing layer, nine
chains in one domain each, no chain ending on a synchronizer's first stage,
64 tile chain ports reaching the top's ports). Setup WNS is -22.2 ps, TNS
-71.7 ps and hold +9.6 ps, on 46,985 cells (7,656.8 um2, 63.4%, SLVT 6.8%).
The worst path now runs from ``rst_n`` through the ``test_mode`` reset
bypass into ``u_rsp_buffer.tile_rsp_valid[5]`` under its one-period
``set_max_delay``; with ``test_mode`` at 0 in the functional mode at
sign-off this path does not exist, and in shift it has 10 ns.

R9 (commit 327ab90) extends the M7, M8 and M9 straps to the die edge so
that every bump has a strap under it; placement and timing came out the same
as R8, and both checks passed again.

Not checked here: the tile's timing inside the top (the abstract is a
placement-stage estimate), clock trees, routing, IR drop.
