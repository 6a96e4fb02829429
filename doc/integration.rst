=================
Integration notes
=================

Velvetleaf-MTP arrives as one hard block, ``mtp``, of 488.30 x 272.97 um,
which the chip places 64 times. Its network ports are on the north edge, the
AXI4-Lite ports on the west edge and the clock, reset and test ports on the
south edge, with ``clk`` at the centre. The ports and registers are specified
in the interface document; this note lists what the chip has to provide and
what it gets.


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

``clk`` runs at 800 MHz (1.25 ns). ``aclk`` runs at 400 MHz and must be made
outside the block by dividing the same ``clk`` by two, so that its rising
edges fall on alternate rising edges of ``clk``. The block's constraints treat
``aclk`` as a clock generated from ``clk`` on the ``aclk`` port, and all paths
between the two are timed as synchronous. The chip must therefore deliver both
clocks to the block's pins with their rising edges aligned within 20 ps, which
is the share of the block's skew budget set aside for it (the specification,
section Clock tree and skew). In scan shift both clocks run at 100 MHz, in
phase.


Resets
======

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite slave. Both are active
low and may be asserted and released at any time, since each passes through a
synchronizer in its domain. Each must be held for at least 4 cycles of its
domain's clock. The interface document, section Resets, gives the latency and
the behaviour at the ports.

Two rules bind the chip.

- The core may be reset alone at any time, and its references still in the
  network are then dropped on return. A second reset of ``rst_n`` alone must
  not begin within the network's longest response time after the first.
- The two domains may be reset together, or with any overlap, only while the
  chip network also discards every outstanding request and response of this
  block. Otherwise a response from before the reset can match a new
  reference. If the network cannot discard them, the chip resets ``rst_n``
  alone.

``aresetn`` alone can be used at any time. It leaves the core running.


Scan and test
=============

The block has 41 scan chains: four in each tile (``scan_in[4g+k]``), eight in
the top on ``clk`` (bits 39 to 32) and one on ``aclk`` (bit 40). ``scan_en``
shifts all of them and also enables all clock gates. ``test_mode`` is held
high through scan test and low in functional use; while it is high each
domain's reset comes straight from its pin. Shift runs at 100 MHz with both
clocks in phase.

Every flop is an ``SDFH`` with only a ``QN`` output, so a chain with an odd
number of flops inverts the data shifted through it. The chain lengths come
with the netlist, and the test patterns must allow for each chain's parity.


Tile abstract
=============

The tile's LEF shows the outline (110.16 x 69.66 um), the signal pins on M5
along the north edge, and the horizontal M6 straps as supply pins. It
obstructs M1 to M5 over the whole tile and M6 except for three bands across
the full width, each centred in one third of the tile's height, which are
left open for the top's routing. Timing comes as a Liberty model of the
routed tile for each corner. The top places the tile in R0 in its south row
and mirrored (MX) in its north row.

OpenROAD's global router, given this abstract, counts no M7 track over the
tile, though the tile has nothing on M7 (runs/top-route.rst). The top's own
flow therefore reads a copy of the abstract without the M6 obstruction
(``mtp_tile_flow.lef``, written by ``flow/scripts/flow_lef.py``) and puts
the same M6 rectangles into its floorplan as routing obstructions over each
tile. A level above that routes with the same router needs the same
treatment; the hand-off and sign-off use the full abstract.

The block itself routes signals on M1 to M7 and carries power on M8 and M9,
with the bumps on a 50 um array over the whole block, VDD and VSS alternating.
The chip routes no signals over the block.


Hand-off views
==============

``make handoff`` builds the views from the routed databases of both levels
into ``build/handoff/mtp`` and ``build/handoff/mtp_tile``. Each timing model
is written in a session with only its own corner loaded, from the SDC
without its driving cell, which the model writer would otherwise count
into every arc. The activity of the power virus and the IR maps come from
the sign-off runs (``make signoff``), and runs/ keeps the IR maps as small
pictures with their figures.

.. list-table:: Views
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - ``mtp`` and ``mtp_tile``
   * - LEF
     - the block abstract of ``mtp`` and the tile abstract
   * - Liberty
     - timing models of ``mtp`` and ``mtp_tile`` at SS (0.63 V, 100 C), TT
       and FF
   * - Netlist
     - both levels, with scan chains and clock trees
   * - SPEF
     - both levels, from the kit's one set of extraction rules
   * - SDC
     - both levels, for the modes ``func`` and ``shift``
   * - Activity
     - the switching activity of the power virus
   * - IR maps
     - worst static drop per rail with its location, for the tile and the top

Figures that depend on the SRAM macros' timing or power are estimates,
because the macros come with typical-corner models only.


Power virus activity
====================

The power virus is the block's worst-case workload. Each issue slot carries
a multiply on random operands, all banks are busy, and streams that spin on
synchronizing references keep both network ports full. It runs under 50,000
cycles, and its activity is taken over the counting window of ``test=virus``.
The chip's IR analysis should use this activity for the block. The
block's static IR limit is 3% per rail at 1.25 times the virus power, split
between tile and top as the specification, section Power grid and IR drop,
describes. The measured power and the figures of the virus run are recorded
in runs/.
