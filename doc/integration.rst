=================
Integration notes
=================

Velvetleaf-MTP arrives as one hard block, ``mtp``, of 488.112 x 272.97 um
(133,240 um\ :sup:`2`, the present floorplan; R24k's was 488.304 um wide),
which the chip places 64 times, and the block's goal is a die area of at most
133,300 um\ :sup:`2`. Its network ports are on the north edge, the AXI4-Lite
ports on the west edge and the clock, reset and test ports on the south edge,
with ``clk`` at the centre. The ports and registers are specified in the
interface document; this note lists what the chip has to provide and what it
gets.

The block is not signed off. The hand-off views were last written from
the routed top of run R24k (flow variant ``eco4``, the layout of commit
f4a8b1d) on the tile of R22t, the last top layout routed clean. R24k and
R22t were made from the RTL before the fetch guard, turn and
reservations and before the tile used a returned credit one cycle
sooner, and R24k was not timed with the 20 ps between ``aclk`` and
``clk``, so their views do not match the present RTL: a block built
from them has the fetch livelock and the late credit. The top of the
present RTL, R34 (on the tile R34t, which is signed off), is routed with
436 router violations left, so its routing, DRC and LVS fail, its timing
has had no repair after routing, and no views have been written from it
(README, Targets and results; the open items in the sign-off's pending
list). The figures of the top below are those of R24k, except where a
row names R34.

.. list-table:: Pins of mtp (``flow/top/pins.tcl``)
   :header-rows: 1
   :widths: 30 12 12 46

   * - Ports
     - Side
     - Layer
     - Place
   * - ``req_*``, ``rsp_*`` (262 pins)
     - north
     - M5
     - over the north channel, requests west of responses
   * - ``s_axi_*``, ``aclk``, ``aresetn``
     - west
     - M4
     - along the spine, ``aclk`` and ``aresetn`` between the read and the
       write ports
   * - ``clk``
     - south
     - M5
     - at the centre of the edge, in the middle channel of the south row
   * - ``rst_n``, ``test_mode``, ``scan_en``, top chains 32 to 40
     - south
     - M5
     - beside ``clk`` in the same channel
   * - tile chains 0 to 31
     - south
     - M5
     - in the two outer channels of the south row, each with the chains of
       the four tiles in the columns beside it


Network
=======

The block expects the following of the chip network.

- Every request gets exactly one response, with ``rsp_tag`` and ``rsp_addr``
  equal to those of the request.
- Each request is one atomic access to a 64-bit word and its full/empty bit,
  with the effect and response data given in the interface document, section
  Memory semantics.
- Order is free. Responses may return in any order and after any latency, and
  requests of this block may be performed in any order.
- The network holds ``rsp_valid`` and the payload until the block takes the
  response.
- It keeps delivering responses while it holds off this block's requests. The
  block's ``rsp_ready`` never depends on ``req_ready``, so the two sides cannot
  deadlock through the block.

The block can have up to 1,040 requests outstanding. ``rsp_ready`` comes from
a flop. It drops for short stretches when one group's write queue is full,
because the response buffer releases strictly in order, and it comes back as
the bank writes. It is also low while the core is in reset.

Response latency does not affect correctness, but it sets performance. A
stream keeps at most 8 references in flight, so a stream that only loads
issues 8 references per round trip, and a synchronizing reference that fails
costs one round trip per retry. The network's longest response time must be
known to the chip team, because it bounds how soon a second core reset may
follow the first (see Resets).


Clocks
======

``clk`` runs at 800 MHz (1.25 ns) and ``aclk`` at 400 MHz (2.5 ns). The block
does not make ``aclk``. The chip divides the same ``clk`` by two outside the
block, so that each rising edge of ``aclk`` comes with every second rising
edge of ``clk``, and brings both to the block's pins.

The constraints (``flow/sdc/mtp.sdc``) define ``aclk`` as a clock generated
from the ``clk`` port, divided by two, on the ``aclk`` port, with no latency
between the two pins. Every path between the domains is therefore timed as a
synchronous path with one ``clk`` period in each direction, and the AXI4-Lite
slave passes its commands to the core without synchronizers. The chip must
deliver the two clocks with their rising edges in phase at the block's pins.
It may deliver ``aclk`` up to 20 ps early or late against ``clk`` there.
These 20 ps are the share of the specification's skew budget for the
alignment of ``aclk`` with ``clk`` at the block's pins (section Clock tree
and skew). The constraints time every path between the two clocks with
20 ps of clock-to-clock uncertainty on top of the 40 ps of setup and 10 ps
of hold uncertainty, in both modes.

Inside the block each clock has its own tree, and the ``aclk`` tree, which is
short, is delayed at its root by a chain of BUFx4 cells to match the ``clk``
tree. In the routed top (R24k, flat timing through the tiles) the ``clk``
sinks spread over 206.1 ps at SS and 173.8 ps at FF, a miss against the
100 ps skew limit, and the ``aclk`` sinks over 4.7 ps at SS. The block's
timing models carry the insertion delays in their port arcs, so the chip
times the ports from the pins.

In scan shift both pins take the same 100 MHz clock, in phase. The shift
mode of the constraints defines two 10 ns clocks at phase 0.


Resets
======

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite slave. Both are
active low and asynchronous at the pins. Each passes through a two-flop
synchronizer in its domain for both assertion and release, so the registers
of the domain enter and leave reset together, two to three cycles of its
clock after the pin changes. Each reset must be held for at least 4 cycles of
its domain's clock. No port accepts a transfer while the logic behind it is
in reset. The interface document, section Resets, gives the behaviour at the
ports cycle by cycle.

.. list-table:: Resets alone and together
   :header-rows: 1
   :widths: 16 48 36

   * - Reset
     - Effect
     - Rule for the chip
   * - ``rst_n`` alone
     - The core resets and the generation bit flips. ``req_valid`` and
       ``rsp_ready`` fall with the core's reset and stay low until it ends.
       The slave raises no ready signal meanwhile and ends an access that
       was with the core with ``SLVERR``. After release
       the cache tags are swept for 66 cycles before the first pick
       (``STATUS`` bit 0).
     - Allowed at any time, with traffic in the network, except shortly
       after ``aresetn`` rises (see the last row). A second one must
       not begin within the network's longest response time after the first.
   * - ``aresetn`` alone
     - The slave resets. The core and the network ports run on.
     - Allowed at any time.
   * - Both, or any overlap
     - Everything resets, and the generation bit is cleared.
     - Allowed only while the network also discards every outstanding
       request and response of this block. Otherwise the chip resets
       ``rst_n`` alone. ``rst_n`` must fall at least 3 ``aclk`` cycles after
       ``aresetn`` rises. Closer, the two count as a reset of both domains.

The two rules come from the generation bit, bit 0 of every tag. A reset of
``rst_n`` alone flips it, so the responses to references made before the
reset come back with the old generation and are dropped and counted in
``STALE``. One bit tells only two generations apart. A second reset of
``rst_n`` alone before the last response of the first generation has come
back would flip the bit back, and such a response would match a new
reference. A reset of both domains clears the bit rather than flipping it,
so it may leave the bit as it was, and an old response could then write a
register. The block cannot check either rule. The interface document states
both under Software rules.

The constraints bound each reset pin's path to its synchronizer to one
period of its domain (1.25 ns for ``rst_n``, 2.5 ns for ``aresetn``) without
a hold check. The core's reset reaches the tiles two cycles after the spine.
In ``test_mode`` each domain's reset comes straight from its pin, so the
tester controls both resets directly.


Port timing budgets
===================

The budgets below are those of the constraints and of the block's locked
sign-off limits. The outside delay is the part of the period that the chip
takes. Each delay counts from the mean arrival of the clock at the block's
registers, which is sign-off's rule for port budgets, and the block keeps
the rest of the period, less 40 ps of setup uncertainty. Every minimum delay
is 0 ps, with 10 ps of hold uncertainty. Sign-off drives the inputs with a
``BUFx2_ASAP7_75t_R`` and loads the outputs with 4 fF. For the chip this
means that its own port registers are expected to see the clock edge about
when the block's registers do. In the routed top that is 651.3 ps after the
``clk`` pin at SS, the mean over the ``clk`` port registers (R24k).

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - Ports
     - Clock
     - Outside, inputs
     - Outside, outputs
     - Left to the block
   * - ``req_*``, ``rsp_*``
     - ``clk``
     - 500 ps
     - 550 ps
     - 750 ps in, 700 ps out
   * - ``s_axi_*``
     - ``aclk``
     - 1.2 ns
     - 1.2 ns
     - 1.3 ns each way
   * - ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 40% (500 ps)
     - 40% (500 ps)
     - 750 ps each way
   * - ``scan_in[40]``, ``scan_out[40]``
     - ``aclk``
     - 40% (1 ns)
     - 40% (1 ns)
     - 1.5 ns each way
   * - ``rst_n``, ``aresetn``
     - none
     - one period of the domain to the synchronizer, no hold check
     -
     -

In the shift mode the network and AXI4-Lite ports keep these budgets, and the
scan ports get 40% of the 10 ns period (4 ns) each way. Sign-off holds
``test_mode`` and ``scan_en`` at 0 in the functional mode and at 1 in
shift.

Note that the constraints source the sign-off command's Tcl helpers for
the reference clock pin of these budgets, so they read only where that
command is installed. In the routed top (R24k) the ``clk`` port registers
spread 106.1 ps at SS, 79.6 ps at TT and 64.8 ps at FF against sign-off's
62.5 ps, a miss.


Power, supply pins and bumps
============================

The block has one supply, ``VDD`` and ``VSS``, with no power gating. Its
grid (``flow/top/pdn.tcl``) runs horizontal M8 and vertical M9 straps of
1.6 um in ``VDD`` and ``VSS`` pairs on a 25 um pitch over the whole die, a
pair under each bump row (M8) or column (M9) and one midway, and vertical
M7 straps of 0.544 um in pairs on a 10.8 um pitch. The M7 straps land on the
tiles' M6 supply pins. The spine and channels have M1/M2 rails and M5/M6
straps of their own, and the M5 straps cross the SRAMs' M4 supply pins.

The bumps form one array over the block on a 50 um pitch, with ``VDD`` and
``VSS`` alternating in a checkerboard. ``flow/top/bumps.tcl`` sets the
array and ``flow/top/pdn_finish.tcl`` writes the feed points that sign-off's
IR analysis uses, which are committed in ``signoff/mtp_bumps.toml``.

.. list-table:: Bump array of mtp
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Pitch, pad
     - 50 um, pads of 16 um
   * - Array
     - 10 columns by 6 rows, 60 bumps, 30 on each rail
   * - Centres, from the die's lower left corner
     - x = 19.152 + 50 i um (i = 0 to 9), y = 11.485 + 50 j um (j = 0 to 5),
       the array centred on the die
   * - Rail
     - ``VDD`` where i + j is even, ``VSS`` where it is odd; a rail's nearest
       bumps are 71 um apart on the diagonal
   * - Feed
     - each bump feeds the M9 strap of its own rail under its pad, at the
       pad's centre and 6 um either side

The chip's bumps must land on the block's M9 straps at these places. The
block's LEF (written from R24k's database, flow variant ``eco4``) obstructs
M1 to M9 over the whole die and shows the supply pins only where the M7, M8
and M9 straps meet the die edge, so it does not show the bump sites. The chip routes no signals over the
block.

The static drop is limited to 3% of the supply per rail at 1.25 times the
virus power, at the SS corner (0.63 V), measured from the bumps down. The
drops of the tile and the top add, so the limit is shared out between the
levels at the virus power as follows. Drop above the bumps, in the package
and the chip's own supply, is the chip's.

.. list-table:: IR share and measured drop, per rail at SS (0.63 V)
   :header-rows: 1
   :widths: 22 26 22 30

   * - Level
     - Share at virus power
     - At 1.25 times
     - Measured at virus power
   * - Tile, M6 pins to cells
     - 0.45% (2.8 mV)
     - 0.56%
     - 0.361% (VDD), 0.300% (VSS) (R22t)
   * - Top, bumps to tile pins and top cells
     - 1.95% (12.3 mV)
     - 2.44%
     - 1.23% (VDD), 1.58% (VSS) (R24k)
   * - Block
     - 2.4% (15.1 mV)
     - 3.0%
     - 1.98% (VDD), 2.35% (VSS) at 1.25 times (R22t and R24k,
       ``scripts/ir_total.py``)

Every level and rail is within its share. The first split was 0.6% and
1.8%. After the first routed tile measured about 0.33%, 0.15% moved to the
top. The top's worst drop lies at the cache tag SRAM ``g_tag[0]`` at
(244.15, 127.2) um, in the middle of the spine. Sign-off puts the block's
virus power at 98.17 mW at SS (R24k), which includes the eight tiles
(4.25 mW each in the tile's own run, R22t) and the 15 SRAMs. At 0.63 V that
is about 156 mA, or 5.2 mA for each ``VDD`` bump on average. The figures
that depend on the SRAM power are estimates.


Tile abstract and the M6 bands
==============================

The tile's LEF (R22t) shows the outline (110.106 x 69.66 um), the 636 signal
pins on M5 along the north edge, and the horizontal M6 straps as supply pins,
nine ``VDD`` and nine ``VSS`` straps of 0.288 um across the core, in pairs on
a 5.4 um pitch outside the bands (``flow/tile/grid.tcl``). It obstructs M1 to
M5 over the whole tile and M6 except for three bands across the full width,
each centred in one third of the tile's height, which are left open for the
top's routing. Timing comes as a Liberty model of the routed tile for each
corner. Its setup and hold values at each input are single numbers, taken
with an ideal input edge, and each input pin carries the kit's slew limit
of 320 ps, so a wire that the level above leaves slower than that fails
its slew check rather than passing at no cost. Within the limit a slow
edge can still cost more than the model says, and only flat timing
measures that. The top places the tile in R0 in its south row and mirrored (MX) in
its north row.

.. list-table:: M6 bands of the tile, in its own coordinates (R0)
   :header-rows: 1
   :widths: 20 40 40

   * - Band
     - y (um)
     - Tracks at 0.064 um
   * - 1
     - 7.728 to 15.472
     - 121
   * - 2
     - 30.896 to 38.640
     - 121
   * - 3
     - 54.128 to 61.872
     - 121

The bands hold 363 of the 1,088 M6 tracks over the tile's 69.66 um, a third
(``flow/tile/grid.tcl``), and the routed tile has no wire in them
(``make check-final-tile``, R18t). Over a tile the top runs its east-west
buses (the operand broadcast and the network bus) on M6 in the bands, its
signals on M7, including the network bus that crosses the north row to the
north channel, its M7 straps onto the tile's M6 supply pins, and its M8 and
M9 straps. The routed top of R24k has 1,720 M6 shapes over the tiles, all in
the bands, and no top wire on M1 to M5 over a tile away from its pins (8,405
shapes lie on a tile pin of their own net) (``make check-final-top``).

OpenROAD's global router, given this abstract, counts no M7 track over the
tile, though the tile has nothing on M7 (runs/top-route.rst). The top's own
flow therefore reads a copy of the abstract without the M6 obstruction
(``mtp_tile_flow.lef``, written by ``flow/scripts/flow_lef.py``) and puts
the same M6 rectangles into its floorplan as routing obstructions over each
tile. A level above that routes with the same router needs the same
treatment; the hand-off and sign-off use the full abstract.

All functional tile ports are registered inside the tile. Its constraints
(``flow/sdc/mtp_tile.sdc``) give the spine 600 ps of each input and 900 ps of
each output, because the outputs feed spine logic in the same cycle.


Scan and test
=============

The block has 41 scan chains, all shifted by ``scan_en``, which also enables
every clock gate. ``test_mode`` is held high through scan test and low in
functional use, and while it is high each domain's reset comes straight from
its pin. Shift runs at 100 MHz with both clocks in phase.

.. list-table:: Scan chains (the tile of R22t, the top of R24k)
   :header-rows: 1
   :widths: 30 14 56

   * - Bits of ``scan_in`` and ``scan_out``
     - Clock
     - Chains
   * - ``4g + k`` (0 to 31)
     - ``clk``
     - chain ``k`` of tile ``g``, 1,317 flops each
   * - 32 to 39
     - ``clk``
     - the top's own ``clk`` flops, split evenly among the eight
   * - 40
     - ``aclk``
     - the top's ``aclk`` domain

Every flop is an ``SDFH`` with only a ``QN`` output, so a chain with an odd
number of flops inverts the data shifted through it. The test patterns must
allow for each chain's parity. ``make scan-shift`` shifts a pattern through
all 41 chains of the routed netlists and passes on R24k with R22t's tile.


What the block leaves to the chip
=================================

- Making ``aclk`` from ``clk`` by a divide by two, and delivering both clocks
  in phase at the pins, within 20 ps either way.
- Resetting under the two rules in Resets, and knowing the network's longest
  response time.
- A network that behaves as described under Network.
- Bumps on the 50 um array over the block, and the supply above them.
- Scan access to the 41 chains, with ``test_mode`` low in functional use.
- The layout of the SRAM macros. The kit gives them as abstracts only, so
  the 15 macros are empty cells in the block's GDS.
- No signal routing over the block.


Hand-off views
==============

``make handoff`` collects the views of both levels in
``build/handoff/mtp_tile`` and ``build/handoff/mtp``. GDS, netlists, LEF and
Liberty come from the flow's final databases. SPEF, the virus activity and
the IR maps come from the sign-off runs that ``make signoff`` writes
(``build/signoff-runs/mtp_tile.full`` and ``mtp.full``), since they are the
parasitics that sign-off timed and the activity and drop that it judged.
Before it copies anything, ``scripts/signoff_current.py`` compares the
run's record of its inputs with the build, and the hand-off stops when the
run read a database, tile view or SDC other than the one the build holds
now. The top's run must also have read the report of the tile's run, so
both runs are of the tile that the hand-off carries. The top's final
database is the flow's own (``make top-final``, flow variant ``base``).
The top's hand-off was last written from R24k, the last round of that
layout's post-route repair (flow variant ``eco4``, made with the rules of
commit 165a326, ``make top-eco``), and its whole sign-off run, with the
recipe's commands run by hand, and the tile's from R22t.

.. list-table:: Views that make handoff builds, in build/handoff/LEVEL
   :header-rows: 1
   :widths: 12 24 36 16 12

   * - View
     - Files
     - Made from
     - Corner, mode
     - Estimate
   * - GDS
     - ``mtp_tile.gds``, ``mtp.gds``
     - The final databases. The top's GDS holds the tile's routed layout and
       the 15 SRAMs as empty cells.
     -
     - no
   * - Abstract
     - ``mtp_tile.lef``, ``mtp.lef``
     - The tile's is written from the placed tile with its three M6 bands
       open and checked equal to the routed tile's. The top's is written
       from the routed top.
     -
     - no
   * - Timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - The final databases with their extracted parasitics and propagated
       clocks, each corner in a session of its own, from the SDC without
       the driving cell. The top's models use the tile's model of the same
       corner.
     - SS (0.63 V, 100 C), TT, FF, functional clocks
     - top only
   * - Netlist
     - ``mtp_tile.v``, ``mtp.v``
     - The final databases, with scan chains and clock trees. The hand-off
       checks that each equals the netlist that sign-off exported, whose
       nets the SPEF names.
     -
     - no
   * - SPEF
     - ``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``
     - Sign-off's extraction of the final database. The kit has one set of
       extraction rules, so the three files hold the same parasitics.
     - SS, TT, FF
     - no
   * - SDC
     - ``sdc/LEVEL_MODE_CORNER.sdc``, six a level
     - The committed constraints, read as sign-off reads them and written
       out by ``flow/scripts/handoff_sdc.tcl``.
     - func and shift, each at SS, TT and FF
     - no
   * - Virus activity
     - ``activity/LEVEL_virus.tcl``
     - Sign-off's power check, from the bench's ``test=virus`` run on the
       final netlist. The tile's is that of ``g_tile[0]``. It is made by
       ``make signoff`` and never committed.
     - func
     - no
   * - IR maps
     - ``ir/LEVEL_ir_vdd.png``, ``ir/LEVEL_ir_vss.png``, ``ir/LEVEL_ir.txt``
     - ``scripts/ir_map.py`` on the voltage files of sign-off's IR check.
       The text file gives each rail's worst drop and its place, which the
       maps mark with a cross.
     - SS, virus power
     - top only

The committed SDC files take their mode from ``SIGNOFF_MODE`` and source the
sign-off command's Tcl helpers, so the chip gets them written out. Each mode
is read at each corner in an OpenROAD session on the final database and the
run's SPEF, with the clock tree taken as built, and written with
``write_sdc``. The port delays count from the register whose clock arrives
nearest the mean arrival of the corner that is loaded, and that register
can change from corner to corner, so each mode has one file per corner.
The three files of a mode differ only in that reference pin. They keep the
``BUFx2_ASAP7_75t_R`` driving cell on the inputs, as sign-off timed them,
and their times are in ps and capacitances in fF, the units of the kit's
Liberty files. On R18t's tile the six files match, line by line, the
constraints that sign-off wrote out in its own sessions. Note that with the
kit's sequential libraries as they are, OpenSTA passes no clock through a
clock gate that ``scan_en`` holds open, and the registers behind the gates
go untimed in shift. The session reads copies without the condition on the
gate's falling arc, as sign-off does, and a timing run of the shift mode at
the chip needs the same copies.

The activity file is sign-off's annotation as written, a Tcl array with
the transitions a second and the fraction of time high of each pin,
followed by the loop that applies it in OpenSTA. The hand-off adds the
line that creates its namespace, so it can be sourced on its own once the
netlist is linked. The tile's file names the pins of the tile's cells, and
the top's those of the top's own cells and of its macros, the tiles among
them.

The top's timing models and IR maps are estimates, because the SRAM macros
come with typical-corner models only and their power is what those models
state. The same holds for every other figure that depends on the SRAMs'
timing or power.


Power virus activity
====================

The power virus is the block's worst-case workload. Each issue slot carries
a multiply on random operands, all banks are busy, and streams that spin on
synchronizing references keep both network ports full. It runs under 50,000
cycles (23,554 in the bench, with an issue rate of 1.000, a multiplier duty
of 0.977 and both ports at 1.000, at 79fcfd7 in runs/bench.rst), and its
activity is taken
over the counting window of ``test=virus``. The chip's IR analysis should use
this activity for the block (``activity/mtp_virus.tcl`` of the hand-off),
with the share of the IR limit given under Power, supply pins and bumps.
