Static IR hot spots, before and after
=====================================

Requirement 8 of the requirements asks for the static drop under the power
virus per level and rail, its hot spots, what was added to clear them, and
timing before and after. The limits are the specification's shares at
virus power: 0.45% of 0.63 V (2.835 mV) a rail for the tile, 1.95%
(12.29 mV) for the top, and 3% (18.90 mV) for the two summed at 1.25 times
the virus power.

Each figure below comes from the voltage files of sign-off's ``ir`` check
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the run named), read
by ``scripts/ir_map.py``, which draws the map of a rail (red at the worst
drop, a black cross on the worst node) and, with ``--groups``, names the
worst node of each group of instances. Trial figures from our own runs of
the sign-off solver are marked as trials.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Before (run)
     - After (run)
     - Limit
   * - ``mtp_tile``, VDD
     - 2.03 mV, 0.322% (R12, ee0e63a)
     - 2.28 mV, 0.361% (R22t)
     - 2.835 mV, 0.45%
   * - ``mtp_tile``, VSS
     - 2.07 mV, 0.329% (R12)
     - 1.89 mV, 0.300% (R22t)
     - 2.835 mV, 0.45%
   * - ``mtp``, VDD
     - 28.1 mV, 4.46% (R16, 840945c)
     - 7.72 mV, 1.22% (R24, d50497e)
     - 12.29 mV, 1.95%
   * - ``mtp``, VSS
     - 32.0 mV, 5.08% (R16)
     - 9.96 mV, 1.58% (R24)
     - 12.29 mV, 1.95%
   * - both levels at 1.25 times, VDD
     - 37.7 mV, 5.98% (R16 and R12, ``scripts/ir_total.py``)
     - 12.49 mV, 1.98% (R22t and R24, ``scripts/ir_total.py``)
     - 18.90 mV, 3%
   * - both levels at 1.25 times, VSS
     - 42.6 mV, 6.76%
     - 14.82 mV, 2.35% (R22t and R24)
     - 18.90 mV, 3%

Every level and rail now passes its share. The top's figures come from
sign-off's ``ir`` check run alone on R24's routed database
(``signoff run signoff/mtp.toml --only ir``, a partial run), and the summed
drop from ``scripts/ir_total.py`` on that run and R22t's full run.

Tile
----

Before (R12). The worst node of each rail sat at a leaf clock buffer near
the port edge: VDD at (41.4, 59.1) um under ``clkbuf_leaf_32_clk_regs``,
VSS at (51.9, 61.0) um under ``clkbuf_leaf_34_clk_regs``
(``runs/img/mtp_tile_ir_vdd.png`` and ``mtp_tile_ir_vss.png``).

After (R22t, the tile rebuilt from synthesis on this machine with the flow
of R18t and R20t; its sign-off figures equal R20t's to the last digit).
Nothing was added to the tile's grid between R12 and R22t. What changed is
the clock tree's load: the scan chains are stitched after the tree, ordered
by clock leaf, which took the tile's hold buffers from 3,466 to 421
(runs/tile-route.rst, R18t and R20t). The port edge no longer holds the
worst node:

.. code-block:: text

   scripts/ir_map.py build/signoff-runs/mtp_tile.full/ir/VDD.voltage.csv --rail VDD --groups 8
   ir_map: VDD worst 2.275 mV (0.361% of 0.63 V) at (31.05, 14.31) um M1 clkbuf_3_1__f_clk_regs; 60984 nodes
   ir_map: VDD group clkload: worst 2.275 mV at (30.97, 14.31) um clkload1; 341 nodes
   ir_map: VDD group clkbuf: worst 2.275 mV at (31.05, 14.31) um clkbuf_3_1__f_clk_regs; 569 nodes
   ir_map: VDD group FILLER: worst 2.052 mV at (30.54, 14.31) um FILLER_48_545; 32490 nodes
   ir_map: VDD group unnamed cells: worst 1.962 mV at (31.54, 14.31) um _47070_; 19328 nodes
   ir_map: VDD group top-level registers: worst 1.782 mV at (41.66, 61.29) um wb_reg_data\[62\]$_DFFE_PP_; 321 nodes
   ir_map: VDD group delaybuf: worst 1.646 mV at (52.87, 61.29) um delaybuf_4_clk; 7 nodes
   ir_map: VDD group place: worst 1.553 mV at (44.01, 61.29) um place2393; 878 nodes
   ir_map: VDD group TAP: worst 1.457 mV at (51.03, 61.29) um TAP_TAPCELL_ROW_223_948; 504 nodes
   scripts/ir_map.py build/signoff-runs/mtp_tile.full/ir/VSS.voltage.csv --rail VSS --groups 8
   ir_map: VSS worst 1.892 mV (0.300% of 0.63 V) at (31.05, 14.04) um M1 clkbuf_3_1__f_clk_regs; 60984 nodes
   ir_map: VSS group clkbuf: worst 1.892 mV at (31.05, 14.04) um clkbuf_3_1__f_clk_regs; 569 nodes
   ir_map: VSS group unnamed cells: worst 1.793 mV at (31.21, 14.04) um _46524_; 19328 nodes
   ir_map: VSS group FILLER: worst 1.734 mV at (30.54, 14.04) um FILLER_48_545; 32490 nodes
   ir_map: VSS group u_tracker: worst 1.668 mV at (30.38, 14.04) um u_tracker.slot_load\[79\]$_DFFE_PP_; 3571 nodes
   ir_map: VSS group u_mul: worst 1.611 mV at (42.20, 61.56) um u_mul.product_q\[54\]$_DFF_P_; 305 nodes
   ir_map: VSS group clkload: worst 1.535 mV at (41.36, 61.56) um clkload50; 341 nodes
   ir_map: VSS group top-level registers: worst 1.311 mV at (41.66, 61.02) um wb_reg_data\[62\]$_DFFE_PP_; 321 nodes
   ir_map: VSS group TAP: worst 1.310 mV at (51.03, 61.56) um TAP_TAPCELL_ROW_223_948; 504 nodes

The two places that the requirements expect are both there, and neither is
the worst: the multiplier's registers (``u_mul``, 1.61 mV on VSS) and the
clock tree's delay buffers and dummy loads along the port edge
(``delaybuf_4_clk`` 1.65 mV on VDD, ``clkload50`` 1.54 mV on VSS), all in
the row at y = 61 um under the port edge. The worst node of both rails is a
mid-level clock buffer of the register tree, ``clkbuf_3_1__f_clk_regs`` at
(31.05, 14.3) um, beside one of the tree's dummy loads, in the tracker's
area in the south half. It does not stand out from its surroundings: the
filler cells beside it read 2.05 mV on VDD and 1.73 mV on VSS, within
0.23 mV of it, and the same rows hold the tracker's registers at 1.67 mV
on VSS. The drop there is a broad rise over the tile's densest rows, not a
point, and it is 80% of the tile's share on VDD and 67% on VSS, so nothing
was changed in the tile and its SIGNOFF PASS stands. The maps are
``runs/img/mtp_tile_ir_r22t_vdd.png`` and ``mtp_tile_ir_r22t_vss.png``.

Timing of the tile, sign-off's figures, before (R12) and after (R22t):

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R22t
   * - setup at SS, func
     - +40.7 ps
     - +50.9 ps
   * - hold at FF, func / at TT
     - +4.4 / +10.8 ps
     - +3.8 / +15.2 ps
   * - clock latency at SS, skew, port skew, clock slew
     - 235, 33, 20, 41 ps
     - 233, 33, 16, 44 ps

Hold at FF lost 0.6 ps, within the tile's own margin; it was not moved by
anything done for the drop.

Top
---

Before (R16, 840945c, the sign-off run R16r). The drop rises over the
spine's dense centre, and its worst nodes are the supply points of the
cache tag SRAM ``g_tag[0]`` at (244.1, 127.2) um (28.1 mV on VDD, 32.0 mV on
VSS), with the scheduler's register file next. The standard cells around
them are not far behind: 20.7 mV on VDD at ``clkload106`` (260.0, 141.2)
and 25.9 mV on VSS at the root buffer of ``u_issue.p4_clock``
(243.4, 118.8). Maps: ``runs/img/mtp_ir_vdd.png``, ``mtp_ir_vss.png``.

Where the drop builds up was measured by making one group of layers nearly
ideal at a time in sign-off's own solver input (runs/top-route.rst, grid
trials): the straps of M5 to M9 carry it, not the vias or the M1/M2 rails.

What was added (f1adb44, in the flow from R18 on):

* M8 and M9: eight strap pairs a bump pitch in place of two (1.8 um
  wide, the kit's limit being 2 um);
* M5 and M6 over the spine at a 2.7 um pitch in place of 5.4 um;
* M5 straps at 1.08 um over each small SRAM (tags, register file), whose
  supply pins had been reached by one strap a rail;
* the clock tree buffered every 30 um (R18), which spreads the tree's
  buffers out of the spine's centre, and the channels under the tiles'
  port edges placed at half density.

The denser M5 and M6 straps take about 11% of M5 and 25% of M6 over the
spine, against half that before.

The grid trial on R16's placed database (R18g, variant E solved with
sign-off's own solver set-up) read 10.1 mV (1.60%) on VSS and 7.9 mV
(1.26%) on VDD, with maps on R16's red scale in
``runs/img/mtp_ir_grid_e_vdd.png`` and ``mtp_ir_grid_e_vss.png``.

After (R24, d50497e, routed; sign-off's ``ir`` check): 7.72 mV (1.22%) on
VDD and 9.96 mV (1.58%) on VSS, within 0.2 mV of the trial, still worst at
the supply points of the tag SRAM ``g_tag[0]`` (244.15, 127.2) um:

.. code-block:: text

   scripts/ir_map.py build/signoff-runs/mtp.r24ir/ir/VDD.voltage.csv --rail VDD --groups 6
   ir_map: VDD worst 7.715 mV (1.225% of 0.63 V) at (244.15, 127.20) um M1 g_tag\[0\].u_ram.u_ram; 243571 nodes
   ir_map: VDD group clkbuf: worst 6.745 mV at (259.69, 139.59) um clkbuf_2_2_0_u_issue.p6_clock; 1577 nodes
   ir_map: VDD group g_tag\[1\]: worst 6.680 mV at (244.15, 109.92) um g_tag\[1\].u_ram.u_ram; 1 nodes
   ir_map: VDD group u_sched_ram: worst 6.612 mV at (244.13, 156.00) um u_sched_ram.u_ram; 99 nodes
   scripts/ir_map.py build/signoff-runs/mtp.r24ir/ir/VSS.voltage.csv --rail VSS --groups 6
   ir_map: VSS worst 9.960 mV (1.581% of 0.63 V) at (244.15, 127.20) um M1 g_tag\[0\].u_ram.u_ram; 243571 nodes
   ir_map: VSS group g_tag\[1\]: worst 9.405 mV at (244.15, 109.92) um g_tag\[1\].u_ram.u_ram; 1 nodes
   ir_map: VSS group clkbuf: worst 8.653 mV at (259.69, 139.32) um clkbuf_4_10_0_clk_regs; 1577 nodes
   ir_map: VSS group clkload: worst 8.486 mV at (259.42, 139.32) um clkload28; 1056 nodes

(Lines for the row-end cells beside the clock buffers are left out.) The
tag SRAMs and the scheduler's register file are still the top's worst
nodes, now 1.6 to 2.3 mV under the share, and next come the clock buffers
of the issue stage's gated tree and the register tree at (259.7, 139.5)
um, east of the tags. Maps: ``runs/img/mtp_ir_r24_vdd.png`` and
``mtp_ir_r24_vss.png``.

Timing before and after, sign-off's figures on the routed top: setup at
SS -294.8 ps in R16 and -83.1 ps in R24, hold at FF -202.7 and -20.6 ps,
in both modes (runs/top-route.rst). No timing was lost to the denser
grid in that comparison, but the two runs differ in much more than the
grid (the repair at global routing, the chains stitched on the tree, the
clock balance and two RTL changes), so the comparison does not isolate
the grid's cost, and R24's remaining misses were not traced to the
straps.

The signed layout is now R24h (40e2710), R24's database after three rounds
of post-route repair. Its recorded sign-off run reads the same drop as R24
(7.72 mV, 1.225% on VDD and 9.96 mV, 1.582% on VSS at ``g_tag[0]``), and
the summed drop at 1.25 times the virus power stays at 1.98% and 2.35%.
The hand-off's maps (``make handoff``'s recipe, run by hand on R24h) have
the same worst points. Its timing is setup -59.3 ps at SS and hold
+2.2 ps at FF in both modes.

The signed layout is now R24k, R24h's database with its detoured nets
routed again and a fourth repair round; no supply shape moved. Its
recorded sign-off run (at 1de98d7) reads the same drop to the hundredth
of a percent (7.72 mV, 1.225% on VDD and 9.96 mV, 1.582% on VSS at
``g_tag[0]``), the summed drop at 1.25 times the virus power is again
1.98% and 2.35% (``scripts/ir_total.py`` on R24k's and R22t's runs), and
the hand-off's maps, written from R24k by ``make handoff``'s recipe run by
hand, have the same worst points. Its timing is setup -6.6 ps at SS and
hold -0.5 ps at FF in both modes.
