Clock tree trials (R10, R11)
============================

R10: tile hold repair ran out of buffers
----------------------------------------

The first tile run with a clock tree (working tree on 8368a4b with the new
clock-tree stage, 8 threads) built the tree with 7 delay buffers and found no
setup violation after the SDC was read again. Hold repair at FF then stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 3625 endpoints with hold violations.
       final |       0 |    5661 |            0 |    +9.9% |  10.944 |   0.000 | u_reqq.credit_returned$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

Nearly every endpoint was a scan input. A scan link is a flop's ``QN`` wired
straight into its neighbour's ``SI``, a few microns of wire, and at FF its
clock to output is shorter than the scan input's hold time plus the 10 ps
uncertainty and the 15 ps margin we had set. BUFx2 is the only buffer the
platform leaves for hold, and it took two or three a link.

Fix (748a0c1): the kit's HB delay cells are freed for the repair after the
tree (``flow/scripts/cts_repair.tcl``), the buffer budget goes from a fifth
to 40% of the design, and the hold margin drops to 8 ps, which still covers
the few picoseconds that flat timing reads worse inside a tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R12 (748a0c1)
   * - hold endpoints repaired
     - 3,625, stopped
     - 3,625
   * - hold buffers
     - 5,661 (limit)
     - 3,466
   * - area growth in the repair
     - +9.9%
     - +8.5%
   * - worst hold slack after repair (FF)
     - +10.9 ps, short of 15
     - +8.0 ps

R11: top clock tree on the placed trial netlist
-----------------------------------------------

To try the top's clock-tree scripts while the tile was being routed, we ran
the top's clock-tree stage on a copy of the placement of R9, with the tile's
placement-stage model in place of routed views. These runs are not part of
the delivered flow, and their figures are only used for the decisions below.

The first run gave a tree whose registers sat at 3.1 ns, and TritonCTS
reported ``inserted 1649 delay buffers`` while balancing. Two causes showed up.

* The tile model from the placed tile has an ideal clock, so its ``clk`` pin
  carries the capacitance of all 5,268 flop clock pins (802 fF) and a
  ``max_clock_tree_path`` of 676 ps. The wire to the tile pin shared a net
  with a clock gate, whose output then took 1,943 ps. With the pin at 2 fF
  and the path at 250 ps, as a routed tile has them, the same tree reached
  the registers at 472 to 631 ps with 154 delay buffers. The top therefore
  builds its tree only on the routed tile's models (748a0c1); the
  placement-stage model serves its placement alone.
* TritonCTS puts clock gates on the macro tree with the tiles. Registers on
  the ungated tree spread over 536 to 596 ps, those behind the 113 clock
  gates over 472 to 631 ps, so the gated branches set the top's skew. Not
  fixed yet.

Two script faults were found and fixed on the way. The SRAM clock pins were
first hung on leaf nets behind clock gates, which would stop their clock with
the gate. They now join only leaves that lead back to the ``clk`` port
through buffers. The ``aclk`` delay chain was first grown one buffer and one
full timing update at a time, 30 s a step. It now sizes each batch from the
last step's gain and ends within 15 ps of ``clk``: 18 BUFx4 took ``aclk``
from 153 to 569 ps against ``clk``'s 562 ps.

Not checked in these trials: routing, and any figure that needs the routed
tile's models.

R13: top clock tree on a wrong flow exception
---------------------------------------------

The first top run of the delivered flow (commit 2523664) placed with WNS
-0.5 ps and hold +14.4 ps at the ideal clock, then stopped making sense
after the tree:

.. code-block:: text

   [INFO RSZ-0046] Found 11420 endpoints with hold violations.
       final |       5 |    8750 |            0 |    +1.2% | -3560.465 | -283453.406 | u_axi_slave.cmd_wdata[0]$_SDFF_PP0_/SE

The cause was our own flow-only exception on ``scan_en`` (setup 8, hold 7),
written for ``clk``. For endpoints on ``aclk`` the setup multiplier counts
``aclk`` periods and the hold multiplier ``clk`` periods, which put the hold
edge 8.75 ns after launch. Placement's repair had already strung about
10 ns of hold buffers between ``scan_en`` and the slave's scan enables
(shortest arrival 10,600 ps), which shift mode at 10 ns cannot take. The
exception now comes in two pairs, setup 8 and hold 7 towards ``clk``, setup
4 and hold 3 with ``-end`` towards ``aclk``, and a check on the placed
database showed the capture edges at 10,000 ps and 0 for ``aclk``. The top
was rebuilt from synthesis, since the SDC is an input of every stage.

The same run gave the first setup figures on a built top tree. After repair
five endpoints still missed, the worst by 98.2 ps:

.. code-block:: text

       final |       5 |     128 |        6 |      0 |     6 |    +0.0% |  -98.193 |    -6921.3 |     -163.6 |      5 | u_req_arbiter.u_request_gate.u_icg/ENA

A clock gate sits at the top of its branch, so its clock arrives well
ahead of the registers' mean, while its enable here came from ``req_ready``
500 ps into the cycle through the arbiter's ``load`` term. The response
buffer's input gate had the same shape with ``rsp_valid``. Both gates were
removed from the RTL: the request register now loads with a flop enable,
and the response input register samples the port in every cycle, with
``input_valid`` marking a response. The bench passed on the change.

Top tree on the routed tile's models, gated registers delayed (R15)
-------------------------------------------------------------------

From 1c4fc93 the top's tree and routing use the routed tile's timing
models (tile clock insertion 169 to 175 ps at SS) in place of the models
of the tile with its tree built (134 to 140 ps), so that the top does not
balance its registers to a tile that clocks 35 ps later than planned.

The tree builder again put the 111 clock gates of ``clk`` (and the two of
``aclk``) with the tiles on its macro tree and balanced the gates' clock
pins, not the registers behind them. On the first tree of R15 (10 threads,
``4_1_cts.log``), read at SS with placement parasitics:

* ungated ``clk`` registers: mean 519.3 ps;
* registers behind each gate: group means from 463.1 to 572.1 ps.

A scan link from a register behind an early gate into an ungated one then
needs the difference as hold padding at FF: after the tree's repair,
7,543 hold buffers and still -35.8 ps (TNS -3,656 ps, RSZ-0064), for
example a path from ``u_issue.p6_pc[0]`` (clock 273.6 ps at FF, behind
``u_issue.u_p6_gate``) into ``u_sched.group_free[6]`` (372.7 ps).

Two cures were tried on that database in a session of its own (SS and FF
loaded, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Change after the tree
     - ``clk`` registers at SS
   * - none
     - 463 to 578 ps (group means 463.1 to 572.1)
   * - each gate's clock pin moved to the register-tree net whose arrival
       plus the gate's own delay comes nearest the ungated mean
       (0.1 ps per um of distance counted), idle tree buffers removed
     - 513.0 to 711.5 ps
   * - a chain of BUFx4 at each early gate's clock pin, sized at SS to
       half a buffer (``flow/top/cts_gates.tcl``)
     - 496.6 to 578.3 ps

Moving the pins put long wires on the few register-tree nets early
enough, and those branches came out late. The delay chains are in the flow
(a8c8646): 53 buffers at 47 gates, group means 509.3 to 572.1 ps. Gates
whose registers arrive late (up to 572 ps, deep gated branches) are not
touched, since nothing here makes a branch earlier. After the chains and
the ``aclk`` root delay (16 BUFx4, ``clk`` 527.4 ps, ``aclk`` 519.3 ps),
the tree's repair put in 9,927 hold buffers and ended at -24.1 ps (TNS
-434.8 ps, RSZ-0064); setup +0.3 ps (WNS 0.255 ps):

.. code-block:: text

       final |       5 |    9927 |            0 |    +1.2% | -24.062 | -434.770 | u_req_arbiter.g_tile_buffer[5].entry[199]$_DFF_P_/SI

The worst path left is a scan link whose capture register hangs on a
gated leaf buffer with 68 ps of delay (slew 63 ps at the register at FF);
the repair stops there with one HB4xp67 already in the link. These
figures use placement parasitics; global routing repairs again.

Not done: the late gated groups (up to 53 ps after the ungated mean) set
the top's register spread of 82 ps at SS, which leaves 18 ps of the
specification's 100 ps through the hierarchy for the tiles and the
routed parasitics.

After routing (R16)
-------------------

On the routed top with sign-off's extracted parasitics, the same tree
spreads the ``clk`` sinks over 260.2 ps at SS (flat timing through the
tiles, 496.1 to 756.3 ps), against 82 ps for the top's registers on
placement parasitics. The latest registers sit behind the issue stage's
clock gate (``u_issue.u_p6_gate``): on the way to ``u_issue.p6_a[54]``
the root net ``clknet_0_clk`` (341 um) gives the next buffer 146 ps, the
gate's root net 121 ps and the last leaf wire 52 ps (157 ps slew at the
register). The tree was built on M5 wire estimates and with the
non-default rule that global routing takes off (runs/top-route.rst,
R15a), so the routed wires are not what the tree was balanced for. This
skew sets most of the top's hold misses (-202.7 ps at FF) and part of its
setup misses. Not yet done: routing the clock nets first and on the
layers that the tree assumed, then repairing skew on the routed tree.

A second reading of the same database (SS, one corner) compares the
tree on the estimates it was built with (placement parasitics, clock
wires as M5) against the extracted SPEF. With estimates the top's 11,594
registers are clocked from 531.9 to 620.4 ps (88.4 ps of spread); with
the SPEF, from 546.0 to 810.0 ps (263.9 ps). The median register moves
by 63.5 ps and the latest by 244.4 ps, and the growth sits on a few long
nets high in the tree:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire capacitance, estimate (fF)
     - Wire capacitance, extracted (fF)
   * - ``clknet_0_clk`` (root, 3 pins)
     - 20.4
     - 61.8
   * - ``delaynet_109_clk`` (3 pins)
     - 21.1
     - 42.1
   * - ``clknet_0_u_issue.p6_clock`` (9 pins)
     - 27.7
     - 45.2

The estimate of ``clknet_0_clk`` stands for about 119 um of wire, and
the router drew 341 um (6.45 kOhm extracted), so the long clock nets
were routed with detours of two to three times their Steiner length
rather than on costlier layers. The clock gates high in the tree see it
first: ``u_issue.u_p6_gate`` is clocked 127.3 ps later than estimated,
and the buffers under it 200 ps later. The detours are already in the
global routes (R16's ``5_1_grt.odb``): the three pins of
``clknet_0_clk`` lie on one row (y = 134.1 um, x = 166.9 to 285.7 um,
118.8 um apart), yet its guides add up to 458 um over six layers, 264 um
of it on the vertical layers M5 and M7. That points at crowded
horizontal tracks along that row, though the congestion map there was
not read. Routing the tree's nets before the signal nets,
or buffering the tree so that no net is that long, is the next thing to
try; either reruns the top from the tree or from global routing.

Clock routes at global routing (R18 trials)
-------------------------------------------

Global routing's parasitics show the routed spread, so a clock change can
be judged there. On R16's own global routes (``5_1_grt.odb``, SS alone)
the top's 11,507 ``clk`` registers are clocked from 537.7 to 820.9 ps
(283 ps); sign-off's extracted SPEF of the routed top gives 512.0 to
756.3 ps (244 ps), and the placement estimates 497.1 to 578.3 ps (81 ps).

We routed R16's clock-tree database (``4_cts.odb``) globally twice more,
at four threads each, with the clock nets held to M5 to M7
(``set_routing_layers -clock M5-M7``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Global routing
     - ``clk`` registers at SS
   * - R16 as built
     - rule off, clock nets on M2 to M7, 13 extra iterations
     - 537.7 to 820.9 ps (283 ps)
   * - g1
     - rule off, clock nets on M5 to M7, 15 extra iterations
     - 518.1 to 817.6 ps (300 ps)
   * - g2
     - rule kept, clock nets on M5 to M7
     - stopped after 22 extra iterations with overflow left

Neither helps. The late branch's clock path on g1 shows where the time
goes: the root buffer ``clkbuf_0_clk`` drives 66.8 fF, and the next
buffer on the late side sees it 211.5 ps later (114.4 ps on the other
side). The tree builder's delay buffers that balance the macro tree
against the register tree (``delaybuf_104`` to ``_121``) add about 20 ps
each, and the gated leaves behind ``u_issue.u_p5_gate`` and
``u_p6_gate`` come last. The root net joins two branches 118.8 um apart,
under the 60 um buffer distance, so one wire crosses the spine's centre,
where the cache and scheduler macros leave only M5 to M7 and the router
goes round them.

R18 therefore builds the tree with a buffer every 30 um (route.mk), so
that no single net spans the centre, and keeps global routing as it was.
A trunk and spine distribution of our own, with the tree's nets routed
before the signal nets, is not written yet.

The tree balanced on its global routes (R22 to R24)
---------------------------------------------------

R20's hold repair at global routing stalled at -130.7 ps on skew that the
global routes had added to a tree balanced on estimates. The global
routing stage now runs in two steps (``flow/flow.mk``): the stock step
only routes, and its hook after routing (``flow/top/grt_balance.tcl``), in
the same session, measures every ``clk`` sink on the global routes at SS
and FF (the top's registers, the SRAMs' clock pins, and each tile's
``clk`` pin plus the routed tile's own insertion, 232.9 ps at SS and
134.2 ps at FF from ``flow/scripts/clock_insertion.tcl``), delays early
branches with BUFx4 chains at their clock inputs, routes the changed nets
again incrementally, tops up ``aclk``'s root delay to ``clk``'s new mean,
and then repairs as the stock step would. Every figure below is sign-off's
measure of a sink (midway between early and late arrival) on global-routing
parasitics.

Where the spread comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

R23 (the top at this commit's RTL on R22t's views, ``make top-grt
FLOW_THREADS=7``) routed with zero overflow after 22 extra iterations
(26 minutes). Its routes as built clock the 11,752 sinks from 545.5 to
770.0 ps at SS (224.5 ps; p1 558.0, p99 736.3) and from 328.8 to 527.4 ps
at FF (198.6 ps). ``flow/scripts/clock_report.tcl`` (``make top-clock-report``) on the same database
(SS alone) ranks the 1,254 leaf nets: 565 of them within 560 to 600 ps,
and a tail to 769 ps. The latest fifteen are all gated: six leaves of
``u_issue.g_half[0]`` (the issue registers of the spine's west half,
747 to 769 ps) and nine of one entry of register bank 1. The path to
``clknet_leaf_17_u_issue.g_half[0].clock`` shows why:

.. code-block:: text

   stage                                   in (ps)  out (ps)  fanout  pins' box (um)  at (um)
   clkbuf_0_clk                            110.7    134.4     2        59.3           (229.8, 138.5)
   clkbuf_1_0_2_clk                        222.0    257.6     2        49.0           (136.7, 126.1)
   clkbuf_2_1_0_clk                        262.4    289.0     3        93.5           (136.7, 161.2)
   delaybuf_87_clk .. delaybuf_89_clk      318.3    392.3     1,1,2    94.3 (last)    (158.7 .. 177.4, 156-160)
   clkbuf_leaf_7_clk                       423.2    456.8     3        10.9           (236.5, 145.3)
   gate_delay_0/1 (cts_gates.tcl)          458.0    511.3     1         0.8           (228.6, 143.6)
   u_issue.g_half[0].u_gate.u_icg          511.7    544.1     1         1.7           (228.1, 143.4)
   clkbuf_0_u_issue.g_half[0].clock        544.5    574.4     2        59.0           (228.1, 142.6)
   clkbuf_1_0_0_u_issue.g_half[0].clock    587.4    618.8     10      101.3           (204.1, 135.3)
   clkbuf_leaf_17_u_issue.g_half[0].clock  715.7    763.5     17       12.2           (166.3, 112.9)

The issue stage's clock gate sits in the spine's centre, but the tree
builder treats it as a sink of the register tree: its branch runs 90 um
west, through three of the builder's delay buffers, and back to the
centre, and then the gate's own tree spreads the west half's issue
registers over 101 um with one buffer driving ten leaves (97 ps of wire
at SS on its global route). The two delay buffers that
``flow/top/cts_gates.tcl`` put before the gate on placement estimates add
53 ps more. The spread is therefore set by the structure of the gated
branches, not by a few detours that a delay chain could answer.

Balancing by delay
~~~~~~~~~~~~~~~~~~

Each variant below was run on the same routes (R23's ``5_0_grt_routes``
database, loaded in a session of both corners, or in the stage itself):

.. list-table::
   :header-rows: 1

   * - Variant
     - Buffers
     - ``clk`` sinks at SS after it
     - At FF
   * - routes as built (R23)
     - 0
     - 545.5 to 770.0 ps (224.5)
     - 328.8 to 527.4 ps (198.6)
   * - top-down (each subtree gets the delay all its sinks still need),
       two passes, the second on a misread step of 82 ps (R23's stage)
     - 27 + 6
     - 622.6 to 821.4 ps (198.8)
     - 381.4 to 544.3 ps (162.9)
   * - the tree stage's padding taken out of late branches
       (``remove_buffers``), then top-down, three passes (trial)
     - 9 out, 33 + 31 + 4 in
     - 791.4 to 1,003.7 ps (212.3)
     - 478.5 to 643.0 ps (164.5)
   * - top-down, one pass (trial)
     - 35
     - 630.8 to 821.2 ps (190.5)
     - 381.5 to 544.3 ps (162.8)
   * - each net's subtrees lined up on their latest sink, one pass
       (trial, then R24's stage)
     - 20
     - 572.7 to 763.5 ps (190.8)
     - 349.8 to 512.9 ps (163.1)

Taking padding out with the database's own calls read 518 to 669 ps, but
that session's parasitics were inconsistent (the next ``insert_buffer``
stopped with EST-0104), so that figure is not counted; through the
resizer the same nine removals made the tree later, not earlier (547.1
to 891.8 ps), since each removed BUFx12f leaves its loads to the buffer
before it. Every pass moves the latest sink too: the incremental router
routes each changed net again round the same macros, and a net whose
pins changed on a branch above the latest sinks moved them by up to
80 ps (from 6.5 ps earlier in R24's pass to 79 ps later in the third
pass of the padding trial). A chain of BUFx4 adds 30 to 35 ps a buffer at SS on these routes.
The stage keeps the last variant (fewest buffers, no later latest sink,
mean latency 671 ps against 716 to 875 for the others). On an earlier
trial database (R22, the top's tree built on the tile's clock-tree views)
the same variant, in two passes, took 486.0 to 738.9 ps (252.9) to 558.3
to 712.1 ps (153.8).

No variant reaches the 100 ps that the specification allows for a domain,
so this is the third attempt that misses it, after holding the clock
nets to M5 to M7 (R18c) and buffering the tree every 30 um (R18 to
R20). The spread stays open in ``signoff/pending`` (``mtp:clocks``,
``hierarchy_skew``) with R24's figure. What the data point at instead is
the structure of the gated branches: the issue stage's gates fed from
the root's trunk at the spine's centre rather than from a leaf of the
register tree, their trees split into clusters of a few leaves each, and
no padding before a gate that the routes do not need. That changes the
tree stage and was not tried.

The repair after the balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R23's repair (the stock order: slew and capacitance, then setup at SS and
hold at FF with the kit's HB delay cells freed) took setup from -364.3 to
-47.2 ps and hold from -101.3 to -4.8 ps within its margin. Its closing
report then read -341.2 ps of setup: a hold cell (HB4xp67) inserted at
the driver's end of a long wire drove 31 fF with 743 ps of slew and
412 ps of delay on ``g_bank[4].u_bank.head[1]`` to ``u_issue.iss_b[51]``,
and the stock order never looks at setup again after hold. The input
ports' paths (``rst_n``, -162.0 ps) also lost slack, since the port
budgets follow the mean arrival, which the balance raised by about
100 ps. The stage now repairs slew and setup once more after hold (R24).
On R22's trial database, whose balance left 153.8 ps, the same repair
ended at -43.6 ps setup and -20.7 ps hold.

Two notes on the stage as committed (d50497e): besides the stock repair
that its header names, it repairs slew and setup once more after the hold
repair (the R23 fault above); and its stop on more than
``BALANCE_MAX_BUFFERS`` buffers in a pass was seen to fire once, on the
tile's global routes in a trial whose plan gave every subtree without
sinks a chain (1.5e12 buffers, mended by skipping such subtrees).

Clock slew on the routed top (R24)
----------------------------------

Sign-off's clock slew check fails on R24 at TT (160.7 ps against 60 ps,
229 of 11,815 clock pins). A session of our own on sign-off's netlist and
SS parasitics of R24 listed the drivers of clock nets with more than
100 ps at a buffer's or gate's input. The leaf nets are short (the worst,
behind ``u_fetch.g_fill[0].g_word[2]``'s gate, spans 28 x 8 um for 11
registers and has about 1 kohm of wire), so their slew comes from above:

.. list-table::
   :header-rows: 1

   * - Net (driver BUFx12f)
     - Loads
     - Span (um)
     - Slew at SS (ps)
   * - ``clknet_2_0_0_clk``
     - 3
     - 106 x 30
     - 396.0
   * - ``clknet_1_0_0_u_issue.g_half[0].clock``
     - 10
     - 38 x 63
     - 323.9
   * - ``clknet_1_0_0_u_issue.g_half[1].clock``
     - 8
     - 82 x 28
     - 296.3
   * - ``clknet_4_10_0_clk_regs``
     - 7
     - 58 x 34
     - 184.2
   * - ``clknet_1_1_0_u_issue.g_half[0].clock``
     - 9
     - 79 x 80
     - 183.6
   * - ``delaynet_54_clk``
     - 2
     - 81 x 9
     - 144.8

These are the upper nets of the register tree and of the issue stage's
gated trees, the same nets that set the spread above: one BUFx12f drives
80 to 110 um of routed wire, which the router took round the spine's
macros. The post-route repair leaves clock nets alone, so the ECO does
not change this. It is one more reason for the restructured tree named
above and stays open under ``mtp:clocks``.

A fourth attempt: the detoured clock nets routed again (R24l to R24n)
---------------------------------------------------------------------

On R24k the reroute stage (``flow/top/eco_reroute.tcl`` with
``ECO_REROUTE_CLOCKS=1``) took the wires off the 36 clock nets longer than
1.5 times their pins' span plus 20 um and routed them globally on their
own and then in detail: 4,422 um of clock wire became 2,876 um
(``clknet_2_0_0_clk`` 283 to 179 um, the issue stage's half-tree nets 259
to 154 um and 240 to 142 um, the fetch stage's gated leaves 90-124 um to
34-78 um). Port skew of ``clk`` fell from 106.1 to 85.1 ps at SS and met
the 62.5 ps limit at TT and FF, and clock slew at TT fell from 167.8 to
128.2 ps (222 to 96 pins over 60 ps). The shorter nets clock the issue
stage earlier, which cost -106.9 ps of setup and 225 hold endpoints; a
repair round and a signal-net reroute after it came back to setup
-22.2 ps, hold -10.6 ps and 18 slew misses (R24n), so the signed layout
stays R24k and ``mtp:clocks`` stays open. The figures and the stages are
in runs/top-route.rst (sections R24l to R24n). The spread through the
hierarchy was not measured on R24n, since no whole sign-off run was made
on it.

The tree's upper nets routed first (probe on R25)
-------------------------------------------------

On the top rebuilt from synthesis (R25's tree database) the 303 nets that
carry the tree's non-default rule were routed globally on their own, rule
kept, before any signal net: 8,538 um for 7,472 um of pins' span, one net
over 1.5 times its span plus 20 um. In the trial R25b's global routes,
where they were routed with every other net and without the rule, the
same nets took 11,918 um and 23 of them were over that length, the root
net ``clknet_0_clk`` 161.3 um for 45.1 um of span. R25b's registers spread
582.5 to 1,020.0 ps at SS on those routes, against 96.6 ps on placement
estimates. Routed in detail right after, on their own, the same nets took
8,600 um with no router violation (23 minutes at 8 threads), and the
global router then routed the other 57,987 nets around their wires. The
measured gain backs the remedy that the fourth attempt pointed to, the
clock nets routed before the signal nets; it has not yet been built into
the flow (runs/top-route.rst, R25).

The tree routed before the signal nets (R26a, R26)
--------------------------------------------------

The tree stage now ends by routing the tree's nets on their own, first
globally and then in detail (``make top-clock-route``), and global routing
takes the signal nets round those wires (runs/top-route.rst). On R25's
tree, with the global routing at a layer adjustment of 0.10:

.. list-table::
   :header-rows: 1

   * - clk at SS on the global routes as built
     - R25b (none first)
     - R26a (303 ruled nets first)
     - R26 (895 tree nets first)
     - R26c (every clock net first)
   * - every clk sink, min to max (the stage's balance report)
     - 582.5 to 1020.0 ps
     - 598.7 to 952.7 ps
     - 538.2 to 885.7 ps
     - 538.2 to 643.8 ps (105.7 ps; 79.4 ps at FF)
   * - every clk sink, p1 to p99 (the same)
     - 595.6 to 985.4 ps
     - 611.9 to 858.2 ps
     - 555.4 to 638.5 ps
     - 554.5 to 637.2 ps
   * - leaf nets by mean, min to max (``make top-clock-report``'s script)
     - not read
     - 582.0 to 891.5 ps
     - 548.0 to 669.9 ps
     - not read

R26a's balance report read its wired nets with the platform's clock
wire setting, since the stage did not yet set the clock's M5 wires; R26's
stage (4e057db) and the report script set them.

R26a's latest branch, the west issue half, lost 104.5 ps on one unruled
75 um net at the end of a delay chain, which is why R26 routes every tree
net first. R26's late registers (five after 680 ps) are at the far ends
of long leaf nets, ``clknet_4_5_0_u_rsp_buffer.release_clk`` (a 106.4 um
box, two registers at 885 ps) and a 79.3 um leaf net of the response
buffer's entry 7 (795 ps), which are still routed with the signal nets.
The tiles' clk pins came at 305.3 to 342.7 ps, to which each tile adds its
own insertion. R26c routes the leaf nets first as well, and its sinks
come within 105.7 ps at SS and 79.4 ps at FF on the routes as built; the
flow's clock routing now does the same (68309e0). The specification's
100 ps is a limit through the hierarchy, which flat timing measures on
the routed top, so these figures only say that the routes no longer
spread the tree.
