# Implementation flow of mtp_tile and mtp on OpenROAD-flow-scripts
#
# Each step keeps a stamp with the SHA-256 of its inputs and settings, and
# reruns when that content changes or when the step before it reran. The
# checks and reports read the results and run every time.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MTP_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(MTP_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_THREADS ?= 8
STAMP := $(FLOW_PYTHON) $(FLOW_DIR)/scripts/stamp.py

# ORFS's run target pipes the tool through tee: pipefail keeps a failing
# script from passing. Its make runs with -j1, since the do- targets named
# together on one command line are steps in order, with no dependencies
# between them, and a parent make's job slots would run them at once.
ORFS_RUN := SHELL=/bin/bash .SHELLFLAGS='-eo pipefail -c' run

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 is the only flop with a Q output and has no scan twin.
# The *xp* cells include the kit's HB delay cells, which the hold repairs
# after the clock tree free again (flow/scripts/cts_repair.tcl, and the
# tile's flow/tile/grt_start.tcl at global routing).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# A trial multiplier step reaches synthesis through VERILOG_TOP_PARAMS
# (make tile-synth MUL_STEP=8); the committed RTL default is used otherwise.
MUL_STEP ?=

RTL_SOURCES := $(sort $(wildcard $(MTP_ROOT)/rtl/*.sv))
TILE_SOURCES := $(MTP_ROOT)/rtl/mtp_pkg.sv $(MTP_ROOT)/rtl/mtp_clock_gate.sv $(sort $(wildcard $(MTP_ROOT)/rtl/mtp_tile*.sv))
FLOORPLAN_SCRIPTS := $(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/scripts/pin_row.tcl
TILE_PLACE_SCRIPTS := $(FLOW_DIR)/scripts/connect_supplies.tcl
TOP_PLACE_SCRIPTS := $(FLOW_DIR)/scripts/connect_supplies.tcl $(FLOW_DIR)/scripts/scan_enable_tree.tcl $(wildcard $(FLOW_DIR)/top/place_*.tcl)

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-final tile-abstract tile-cts-views tile-views
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-final top-eco top-clean top-views check-floorplan placed-images flow-images
.PHONY: check-final check-final-tile check-final-top
.PHONY: FORCE
FORCE:

# The floorplan scripts place every pin, so ORFS's pin placement step is
# replaced by a copy of the database before it.
define skip_pin_placement
	cp $(1)/3_1_place_gp_skip_io.odb $(1)/3_2_place_iop.odb
endef

# The clock tree starts from 3_place.odb, which ORFS copies from before
# the placement's timing repair: the repaired database takes its place.
define use_repaired_placement
	cp $(1)/3_6_place_repair_timing.odb $(1)/3_place.odb
endef

# Tile
TILE_BUILD := $(FLOW_BUILD)/tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/mtp_tile/base
TILE_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/tile/config.mk WORK_HOME=$(TILE_BUILD) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(MUL_STEP),VERILOG_TOP_PARAMS='MUL_STEP $(MUL_STEP)')
TILE_EARLY_DB := $(TILE_RESULTS)/3_3_place_gp.odb
TILE_PLACED_DB := $(TILE_RESULTS)/3_6_place_repair_timing.odb

$(TILE_BUILD)/synth.sha256: FORCE
	@$(STAMP) $@ $(TILE_SOURCES) $(FLOW_DIR)/sdc/mtp_tile.sdc $(FLOW_DIR)/tile/synth.mk \
	  DONT_USE='$(FLOW_DONT_USE)' MUL_STEP=$(MUL_STEP)

$(TILE_BUILD)/synth.done: $(TILE_BUILD)/synth.sha256
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	$(TILE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count
	touch $@

$(TILE_BUILD)/floorplan.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/tile/config.mk \
	  $(filter-out $(FLOW_DIR)/tile/cts_%.tcl $(FLOW_DIR)/tile/grt_%.tcl,$(wildcard $(FLOW_DIR)/tile/*.tcl)) \
	  $(FLOORPLAN_SCRIPTS)

# The layout follows the netlist's content, without the source attributes
# that synthesis writes (file names and line numbers), so that an RTL change
# that leaves the logic as it was, such as a new assertion, reruns synthesis
# and stops there.
$(TILE_BUILD)/netlist.sha256: FORCE | $(TILE_BUILD)/synth.done
	@$(STAMP) --netlist $@ $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc

$(TILE_BUILD)/floorplan.done: $(TILE_BUILD)/netlist.sha256 $(TILE_BUILD)/floorplan.sha256
	$(TILE_ORFS) do-floorplan
	touch $@

$(TILE_BUILD)/place.sha256: FORCE
	@$(STAMP) $@ $(TILE_PLACE_SCRIPTS)

$(TILE_BUILD)/gpl.done: $(TILE_BUILD)/floorplan.done $(TILE_BUILD)/place.sha256
	$(TILE_ORFS) do-3_1_place_gp_skip_io
	$(call skip_pin_placement,$(TILE_RESULTS))
	$(TILE_ORFS) do-3_3_place_gp
	touch $@

$(TILE_BUILD)/place.done: $(TILE_BUILD)/gpl.done
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	$(call use_repaired_placement,$(TILE_RESULTS))
	touch $@

# Clock tree, routing and GDS
ROUTE_SCRIPTS := $(FLOW_DIR)/scripts/clock_wires.tcl $(FLOW_DIR)/scripts/cts_repair.tcl \
  $(FLOW_DIR)/scripts/connect_supplies.tcl $(FLOW_DIR)/scripts/cts_scan.tcl $(FLOW_DIR)/scripts/scan_chain.tcl
TILE_ROUTE_SCRIPTS := $(ROUTE_SCRIPTS) $(FLOW_DIR)/tile/route.mk $(FLOW_DIR)/tile/cts_end.tcl \
  $(FLOW_DIR)/tile/grt_start.tcl
TILE_FINAL_DB := $(TILE_RESULTS)/6_final.odb

$(TILE_BUILD)/route.sha256: FORCE
	@$(STAMP) $@ $(TILE_ROUTE_SCRIPTS)

$(TILE_BUILD)/cts.done: $(TILE_BUILD)/place.done $(TILE_BUILD)/route.sha256
	$(TILE_ORFS) do-cts
	touch $@

$(TILE_BUILD)/grt.done: $(TILE_BUILD)/cts.done
	$(TILE_ORFS) do-5_1_grt
	touch $@

$(TILE_BUILD)/route.done: $(TILE_BUILD)/grt.done
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TILE_BUILD)/final.done: $(TILE_BUILD)/route.done
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	touch $@

# Views for the top. The abstract LEF (M6 bands open) is fixed by the
# floorplan, so it is written from the placed tile together with an early
# timing model (ideal clock, placement parasitics) for the top's
# placement. The top's clock tree, routing and sign-off use the routed
# tile's models: the models of the tile with its tree built (placement
# parasitics, make tile-cts-views) put the tile's clock insertion 35 ps
# below the routed tile's, and a top balanced to them would have clocked
# the tiles' registers late (runs/clock-tree.rst). Each model is
# written in a session of its own corner, since with several corners
# loaded the fast model gets the slow clock to output. The routed tile's
# LEF must equal the placed one. Views go outside the results folder,
# because KLayout reads every LEF beside the DEF when it writes the GDS.
TILE_VIEWS := $(TILE_BUILD)/views
VIEW = $(TILE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl MTP_ABSTRACT_VIEW=1 CORNERS= \
  VIEW_DIR=$(TILE_VIEWS)

$(TILE_BUILD)/views.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/model_slew_limit.tcl

$(TILE_BUILD)/abstract.done: $(TILE_BUILD)/place.done $(TILE_BUILD)/views.sha256
	$(VIEW) RUN_LOG_NAME_STEM=3_8_abstract CORNER=WC ABSTRACT_ODB=$(TILE_PLACED_DB) \
	  VIEW_NAME=place VIEW_CLOCK=ideal VIEW_LEF=mtp_tile.lef
	touch $@

$(TILE_BUILD)/cts_views.done: $(TILE_BUILD)/cts.done $(TILE_BUILD)/abstract.done
	$(VIEW) RUN_LOG_NAME_STEM=4_2_view_slow CORNER=WC ABSTRACT_ODB=$(TILE_RESULTS)/4_cts.odb \
	  VIEW_NAME=cts_slow VIEW_CLOCK=propagated VIEW_LEF=mtp_tile_cts.lef
	$(VIEW) RUN_LOG_NAME_STEM=4_3_view_fast CORNER=BC ABSTRACT_ODB=$(TILE_RESULTS)/4_cts.odb \
	  VIEW_NAME=cts_fast VIEW_CLOCK=propagated VIEW_LEF=mtp_tile_cts.lef
	cmp $(TILE_VIEWS)/mtp_tile.lef $(TILE_VIEWS)/mtp_tile_cts.lef
	touch $@

$(TILE_BUILD)/views.done: $(TILE_BUILD)/final.done $(TILE_BUILD)/abstract.done
	$(VIEW) RUN_LOG_NAME_STEM=7_1_view_slow CORNER=WC ABSTRACT_ODB=$(TILE_FINAL_DB) \
	  VIEW_NAME=slow VIEW_CLOCK=propagated VIEW_LEF=mtp_tile_routed.lef
	cmp $(TILE_VIEWS)/mtp_tile.lef $(TILE_VIEWS)/mtp_tile_routed.lef
	$(VIEW) RUN_LOG_NAME_STEM=7_2_view_fast CORNER=BC ABSTRACT_ODB=$(TILE_FINAL_DB) \
	  VIEW_NAME=fast VIEW_CLOCK=propagated VIEW_LEF=mtp_tile_routed.lef
	$(VIEW) RUN_LOG_NAME_STEM=7_3_view_typical CORNER=TC ABSTRACT_ODB=$(TILE_FINAL_DB) \
	  VIEW_NAME=typical VIEW_CLOCK=propagated VIEW_LEF=mtp_tile_routed.lef
	touch $@

# The routed tile's clock insertion at SS and FF, one corner a session
# (flow/scripts/clock_insertion.tcl), for the top's clock balance. A file
# is replaced only when its figure changes, so the top's global routing,
# which reads it, does not run again on a new checkout.
TILE_INSERTION := $(TILE_VIEWS)/insertion_slow.txt $(TILE_VIEWS)/insertion_fast.txt
INSERTION_CORNER_slow := WC
INSERTION_CORNER_fast := BC
$(TILE_BUILD)/insertion.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/scripts/clock_insertion.tcl

$(TILE_VIEWS)/insertion_%.txt: $(TILE_BUILD)/views.done $(TILE_BUILD)/insertion.sha256
	$(TILE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/clock_insertion.tcl RUN_LOG_NAME_STEM=7_4_insertion_$* \
	  CORNERS= CORNER=$(INSERTION_CORNER_$*) ABSTRACT_ODB=$(TILE_FINAL_DB) INSERTION_FILE=$@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

tile-synth: $(TILE_BUILD)/synth.done
tile-floorplan: $(TILE_BUILD)/floorplan.done
tile-cts: $(TILE_BUILD)/cts.done
tile-grt: $(TILE_BUILD)/grt.done
tile-final: $(TILE_BUILD)/final.done
tile-views: $(TILE_BUILD)/views.done
tile-abstract: $(TILE_BUILD)/abstract.done
tile-cts-views: $(TILE_BUILD)/cts_views.done

# CI stops here: constraints, supplies and macros of the globally placed tile
tile-gpl: $(TILE_BUILD)/gpl.done
	$(TILE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=3_3_flow_checks \
	  CHECK_ODB=$(TILE_EARLY_DB) CHECK_LEGAL=0

tile-place: $(TILE_BUILD)/place.done
	$(TILE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=3_6_flow_checks \
	  CHECK_ODB=$(TILE_PLACED_DB) CHECK_LEGAL=1
	$(TILE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=3_7_timing \
	  REPORT_ODB=$(TILE_PLACED_DB)

# Top
TOP_BUILD := $(FLOW_BUILD)/top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/mtp/base
TILE_LEF := $(TILE_VIEWS)/mtp_tile.lef
TILE_FLOW_LEF := $(TILE_VIEWS)/mtp_tile_flow.lef
TILE_PLACE_LIB := $(TILE_VIEWS)/mtp_tile_place.lib
TILE_CTS_LIB := $(TILE_VIEWS)/mtp_tile_cts_slow.lib
TILE_CTS_FAST_LIB := $(TILE_VIEWS)/mtp_tile_cts_fast.lib
TILE_LIB := $(TILE_VIEWS)/mtp_tile_slow.lib
TILE_FAST_LIB := $(TILE_VIEWS)/mtp_tile_fast.lib
TOP_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/top/config.mk WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' TILE_LEF=$(TILE_FLOW_LEF) TILE_ABSTRACT_LEF=$(TILE_LEF)
TOP_PLACE_ORFS = $(TOP_ORFS) TILE_LIB=$(TILE_PLACE_LIB) TILE_FAST_LIB=$(TILE_PLACE_LIB)
TOP_ROUTE_ORFS = $(TOP_ORFS) TILE_LIB=$(TILE_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB)
TOP_EARLY_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_DB := $(TOP_RESULTS)/3_6_place_repair_timing.odb

$(TOP_BUILD)/synth.sha256: FORCE
	@$(STAMP) $@ $(RTL_SOURCES) $(FLOW_DIR)/sdc/mtp.sdc $(FLOW_DIR)/top/synth.mk $(FLOW_DIR)/top/synth_blackbox.tcl \
	  DONT_USE='$(FLOW_DONT_USE)'

# The netlist needs no tile views, so CI can synthesize the top without
# the tile's placement.
$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.sha256
	$(TOP_ORFS) TILE_LEF= TILE_LIB= clean_synth
	$(TOP_ORFS) TILE_LEF= TILE_LIB= do-yosys-canonicalize do-yosys
	touch $@

# The floorplan's hooks and what they source
TOP_FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/top/,bumps.tcl floorplan.tcl macros.tcl pdn.tcl pdn_finish.tcl \
  pins.tcl plan.tcl size.tcl synth_blackbox.tcl tile_abstract.tcl)
$(TOP_BUILD)/floorplan.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/top/config.mk $(TOP_FLOORPLAN_SCRIPTS) $(FLOORPLAN_SCRIPTS)

# The top's flow reads the tile's abstract without its M6 obstruction up to
# global routing, and its floorplan blocks M6 over each tile from the full
# abstract: the global router gives a block's obstruction on M6 to M7, the
# top routing layer, as well, and counted no M7 track over a tile with the
# obstruction in the block. Detailed routing goes back to the full abstract
# (flow/top/tile_abstract.tcl, runs/top-route.rst).
$(TILE_FLOW_LEF): $(TILE_BUILD)/abstract.done $(FLOW_DIR)/scripts/flow_lef.py
	$(FLOW_PYTHON) $(FLOW_DIR)/scripts/flow_lef.py $(TILE_LEF) $@

# The tile's LEFs and early model by content, so that rewriting them
# unchanged does not move the top
$(TOP_BUILD)/tile_views.sha256: FORCE | $(TILE_FLOW_LEF)
	@$(STAMP) $@ $(TILE_LEF) $(TILE_FLOW_LEF) $(TILE_PLACE_LIB)

$(TOP_BUILD)/netlist.sha256: FORCE | $(TOP_BUILD)/synth.done
	@$(STAMP) --netlist $@ $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/netlist.sha256 $(TOP_BUILD)/tile_views.sha256 $(TOP_BUILD)/floorplan.sha256
	$(TOP_PLACE_ORFS) do-1_synth
	$(TOP_PLACE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count
	$(TOP_PLACE_ORFS) do-floorplan
	touch $@

$(TOP_BUILD)/place.sha256: FORCE
	@$(STAMP) $@ $(TOP_PLACE_SCRIPTS)

$(TOP_BUILD)/gpl.done: $(TOP_BUILD)/floorplan.done $(TOP_BUILD)/place.sha256
	$(TOP_PLACE_ORFS) do-3_1_place_gp_skip_io
	$(call skip_pin_placement,$(TOP_RESULTS))
	$(TOP_PLACE_ORFS) do-3_3_place_gp
	touch $@

$(TOP_BUILD)/place.done: $(TOP_BUILD)/gpl.done
	$(TOP_PLACE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	$(call use_repaired_placement,$(TOP_RESULTS))
	touch $@

TOP_ROUTE_SCRIPTS := $(ROUTE_SCRIPTS) $(FLOW_DIR)/top/route.mk $(wildcard $(FLOW_DIR)/top/cts_*.tcl)
TOP_FINAL_DB := $(TOP_RESULTS)/6_final.odb

$(TOP_BUILD)/route.sha256: FORCE
	@$(STAMP) $@ $(TOP_ROUTE_SCRIPTS)

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/place.done $(TILE_BUILD)/views.done $(TOP_BUILD)/route.sha256
	$(TOP_ROUTE_ORFS) do-cts
	touch $@

# Every clock net routed in detail on its own, before any signal net
# (flow/top/clock_route.tcl): the stage reads the tree's 4_1_cts.odb
# and writes 4_cts.odb in place of the stock copy. Detailed routing's
# result depends on its thread count, so the count is fixed at 8 (every
# clock net, 40 minutes in R26c).
TOP_CLOCK_ROUTE_THREADS := 8
$(TOP_BUILD)/clock_route.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/top/clock_route.tcl $(FLOW_DIR)/top/tile_abstract.tcl $(FLOW_DIR)/scripts/lengths.tcl \
	  $(FLOW_DIR)/scripts/clock_cells.tcl \
	  THREADS=$(TOP_CLOCK_ROUTE_THREADS)

$(TOP_BUILD)/clock_route.done: $(TOP_BUILD)/cts.done $(TOP_BUILD)/clock_route.sha256
	$(TOP_ROUTE_ORFS) NUM_CORES=$(TOP_CLOCK_ROUTE_THREADS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/top/clock_route.tcl \
	  RUN_LOG_NAME_STEM=4_2_clock_route
	touch $@

# Global routing's own settings (flow/top/grt_start.tcl) move only the
# steps from global routing on. The stage repairs slew, capacitance, setup
# at SS and hold at FF on the global routes, in its session of both
# corners. R16 skipped that repair, because the same session read hold at
# FF 180 ps below a session of the fast corner alone (-216 against -35.4 ps
# at u_issue.p6_a[54]/SI); sign-off then measured -202.7 ps at that
# endpoint on R16's routed top, so the two-corner reading was the right one
# (runs/top-route.rst, R17).
#
# The stock step only routes (its repair and antenna repair are skipped).
# Its hook after routing, in the same session (flow/top/grt_balance.tcl),
# keeps the routes as 5_0_grt_routes.odb, measures the clk tree on them
# (the tiles with the routed tile's own clock insertion at each corner),
# and then repairs as the stock step would. The hook takes the place of
# route.mk's, whose supply connection it sources at its end.
TOP_GRT_SETTINGS := SKIP_INCREMENTAL_REPAIR=1 SKIP_ANTENNA_REPAIR=1 POST_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/top/grt_balance.tcl
$(TOP_BUILD)/grt.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/top/grt_start.tcl $(FLOW_DIR)/top/grt_balance.tcl $(FLOW_DIR)/top/wired_nets.tcl $(FLOW_DIR)/scripts/clock_wires.tcl \
	  $(TOP_GRT_SETTINGS)

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/clock_route.done $(TOP_BUILD)/grt.sha256 $(TILE_INSERTION)
	$(TOP_ROUTE_ORFS) PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/top/grt_start.tcl $(TOP_GRT_SETTINGS) \
	  TILE_INSERTION_SLOW=$$(cat $(TILE_VIEWS)/insertion_slow.txt) TILE_INSERTION_FAST=$$(cat $(TILE_VIEWS)/insertion_fast.txt) \
	  do-5_1_grt
	touch $@

# Where the clk tree's arrivals spread, at SS on the global routes as
# built (CLOCK_REPORT_ODB names another database)
CLOCK_REPORT_ODB ?= $(TOP_RESULTS)/5_0_grt_routes.odb
.PHONY: top-clock-report
top-clock-report: $(TOP_BUILD)/grt.done
	$(TOP_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=5_3_clock_report \
	  CORNERS= CORNER=WC TILE_LIB=$(TILE_LIB) REPORT_ODB=$(CLOCK_REPORT_ODB) REPORT_FILE=$(TOP_BUILD)/clock_report_ss.rpt

# Detailed routing of the top is cut off after its iteration 8, so that
# the stage ends within a working session: at 14 threads it took 2 h 48 min
# and left 41 violations, still falling (R16, runs/top-route.rst). Most of
# them crowd the channel under tile 1, where the scheduler's registers meet
# the tile's port edge, so the cap stands in for a floorplan fix there.
# What is left stands as a miss in the sign-off run. The stage first puts
# the tile's full abstract back in place of global routing's copy.
# Detailed routing's result depends on its thread count, so the count is
# fixed at the one that R24 ran with (30 GB, 46 minutes). Each iteration
# writes its violations to a report of its own, so that a run stopped
# early still shows where they lie.
TOP_DRT_THREADS := 14
TOP_DRT_SETTINGS := DETAILED_ROUTE_ARGS='-droute_end_iter 8 -verbose 1 -drc_report_iter_step 1' \
  PRE_DETAIL_ROUTE_TCL=$(FLOW_DIR)/top/drt_start.tcl
$(TOP_BUILD)/drt.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/top/drt_start.tcl $(FLOW_DIR)/top/tile_abstract.tcl $(TOP_DRT_SETTINGS)

$(TOP_BUILD)/route.done: $(TOP_BUILD)/grt.done $(TOP_BUILD)/drt.sha256
	$(TOP_ROUTE_ORFS) NUM_CORES=$(TOP_DRT_THREADS) $(TOP_DRT_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The GDS takes the routed tile's layout. The SRAMs are abstracts alone,
# the scheduler's register file among them.
TOP_FINAL_SETTINGS := PRE_FINAL_REPORT_TCL=$(FLOW_DIR)/top/final_start.tcl
TOP_GDS_SETTINGS := ADDITIONAL_GDS=$(TILE_RESULTS)/6_final.gds GDS_ALLOW_EMPTY='fake.*'
$(TOP_BUILD)/final.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/top/final_start.tcl $(TOP_GDS_SETTINGS)

$(TOP_BUILD)/final.done: $(TOP_BUILD)/route.done $(TOP_BUILD)/final.sha256 $(TILE_BUILD)/final.done
	$(TOP_ROUTE_ORFS) $(TOP_FINAL_SETTINGS) do-finish
	$(TOP_ROUTE_ORFS) $(TOP_GDS_SETTINGS) do-gds
	touch $@

# Timing repair of the routed top, as an ECO on its final database
# (flow/top/eco.tcl): slew, setup at SS and hold at FF in one session on
# the extracted parasitics, then the final report and the GDS again in
# flow variant eco. Its settings are those of R24's last repair round
# (runs/top-route.rst, R24j and R24m): slew buffering with the wire
# estimate scaled by 3, since nets routed round the channels carry about
# twice their estimated wire; 100 ps of setup slack kept where a hold
# buffer goes in; no buffer removal and global routes set up before the
# first move, to avoid the two crashes that R24h and R24l hit. It peaked
# at 42.6 GB on R24 and took 2 h 35 min on R33 at 12 threads (R33e), so it
# needs the machine to itself, and its result depends on the thread count,
# which is fixed. On R33 it left setup far worse than it found it (R33e,
# runs/top-route.rst), so its result is not the signed layout. The
# reroute rounds of R24 (flow/top/eco_reroute.tcl) are not part of this
# flow and run with the rules of commit 165a326 (make top-clock-trial).
TOP_ECO_SETTINGS := ECO_WIRE_SCALE=3 ECO_HOLD_SETUP_MARGIN=100 ECO_SKIP_BUFFER_REMOVAL=1 \
  ECO_GLOBAL_ROUTE_FIRST=1 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_DRT_ITERATIONS=8
TOP_ECO_THREADS := 12
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/mtp/eco
$(TOP_BUILD)/eco.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/top/eco.tcl $(FLOW_DIR)/top/tile_abstract.tcl $(FLOW_DIR)/top/grt_start.tcl \
	  $(FLOW_DIR)/scripts/clock_wires.tcl $(TOP_ECO_SETTINGS)

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/final.done $(TOP_BUILD)/eco.sha256
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ROUTE_ORFS) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_THREADS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/top/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_OUT=$(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_SETTINGS)
	$(TOP_ROUTE_ORFS) FLOW_VARIANT=eco $(TOP_FINAL_SETTINGS) do-6_final.sdc do-6_report
	$(TOP_ROUTE_ORFS) FLOW_VARIANT=eco $(TOP_GDS_SETTINGS) do-gds
	touch $@

top-eco: $(TOP_BUILD)/eco.done

# The router's last violations routed again, as an ECO on the top's final
# database (flow/top/drt_clean.tcl): the nets that the router's last report
# names, and the signal nets with wire in a violation's box, lose their
# wires and are routed again, globally and in detail, with every other
# wire kept; then the final report and the GDS again in flow variant
# clean. It is not the signed layout (runs/top-route.rst, R34c). Its
# result depends on the thread count, which is fixed.
TOP_CLEAN_SETTINGS := CLEAN_MARGIN=0 CLEAN_DRT_ITERATIONS=16
TOP_CLEAN_THREADS := 14
TOP_CLEAN_RESULTS := $(TOP_BUILD)/results/asap7/mtp/clean
$(TOP_BUILD)/clean.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/top/drt_clean.tcl $(FLOW_DIR)/top/tile_abstract.tcl $(FLOW_DIR)/top/grt_start.tcl \
	  $(TOP_CLEAN_SETTINGS)

$(TOP_BUILD)/clean.done: $(TOP_BUILD)/final.done $(TOP_BUILD)/clean.sha256
	mkdir -p $(TOP_CLEAN_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_CLEAN_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_CLEAN_RESULTS)/6_1_fill.sdc
	$(TOP_ROUTE_ORFS) FLOW_VARIANT=clean NUM_CORES=$(TOP_CLEAN_THREADS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/top/drt_clean.tcl \
	  RUN_LOG_NAME_STEM=6_0_clean CLEAN_ODB=$(TOP_RESULTS)/6_final.odb \
	  CLEAN_DRC=$(TOP_BUILD)/reports/asap7/mtp/base/5_route_drc.rpt \
	  CLEAN_OUT=$(TOP_CLEAN_RESULTS)/6_1_fill.odb $(TOP_CLEAN_SETTINGS)
	$(TOP_ROUTE_ORFS) FLOW_VARIANT=clean $(TOP_FINAL_SETTINGS) do-6_final.sdc do-6_report
	$(TOP_ROUTE_ORFS) FLOW_VARIANT=clean $(TOP_GDS_SETTINGS) do-gds
	touch $@

top-clean: $(TOP_BUILD)/clean.done

# The routed top's own final database is its signed layout: the views,
# checks, pictures, sign-off and hand-off read it.

TOP_SIGNED_DONE := $(TOP_BUILD)/final.done
TOP_SIGNED_RESULTS := $(TOP_RESULTS)
TOP_SIGNED_DB := $(TOP_SIGNED_RESULTS)/6_final.odb

# Block views for the chip, one corner a session, on the routed tile's
# models; the SDC is read without the driving cell, as for the tile
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW = $(TOP_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/top_views.tcl MTP_ABSTRACT_VIEW=1 CORNERS= \
  VIEW_ODB=$(TOP_SIGNED_DB) VIEW_DIR=$(TOP_VIEWS)

$(TOP_BUILD)/views.done: $(TOP_SIGNED_DONE) $(TILE_BUILD)/views.done $(FLOW_DIR)/scripts/top_views.tcl \
  $(FLOW_DIR)/scripts/model_slew_limit.tcl
	$(TOP_VIEW) RUN_LOG_NAME_STEM=7_1_view_slow CORNER=WC TILE_LIB=$(TILE_LIB) VIEW_NAME=slow
	$(TOP_VIEW) RUN_LOG_NAME_STEM=7_2_view_fast CORNER=BC TILE_LIB=$(TILE_FAST_LIB) VIEW_NAME=fast
	$(TOP_VIEW) RUN_LOG_NAME_STEM=7_3_view_typical CORNER=TC TILE_LIB=$(TILE_VIEWS)/mtp_tile_typical.lib \
	  VIEW_NAME=typical
	touch $@

top-synth: $(TOP_BUILD)/synth.done
top-floorplan: $(TOP_BUILD)/floorplan.done
top-cts: $(TOP_BUILD)/cts.done
top-clock-route: $(TOP_BUILD)/clock_route.done
top-grt: $(TOP_BUILD)/grt.done
top-final: $(TOP_BUILD)/final.done
top-views: $(TOP_BUILD)/views.done

top-place: $(TOP_BUILD)/place.done
	$(TOP_PLACE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=3_6_flow_checks \
	  CHECK_ODB=$(TOP_PLACED_DB) CHECK_LEGAL=1
	$(TOP_PLACE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(FLOW_DIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=3_7_timing \
	  REPORT_ODB=$(TOP_PLACED_DB)

# Floorplan and scan targets: the tile after global placement, as CI has
# it, and the top once it is placed
check-floorplan: $(TILE_BUILD)/gpl.done
	$(TILE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(MTP_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_LEVEL=mtp_tile CHECK_ODB=$(TILE_EARLY_DB)
	$(if $(wildcard $(TOP_BUILD)/place.done), \
	  $(TOP_PLACE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(MTP_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_LEVEL=mtp CHECK_ODB=$(TOP_PLACED_DB))

# The same targets on the routed databases, with the wires in the M6
# bands, the routing layers and the Vt mix. make -k check-final reports
# both levels.
check-final: check-final-tile check-final-top

check-final-tile: $(TILE_BUILD)/final.done
	$(TILE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(MTP_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_final \
	  CHECK_LEVEL=mtp_tile CHECK_STAGE=final CHECK_ODB=$(TILE_FINAL_DB)

check-final-top: $(TOP_SIGNED_DONE)
	$(TOP_ROUTE_ORFS) $(ORFS_RUN) RUN_SCRIPT=$(MTP_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_final \
	  CHECK_LEVEL=mtp CHECK_STAGE=final CHECK_ODB=$(TOP_SIGNED_DB)

# Layout pictures of the routed levels
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TILE_LEF) $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64,$(KIT_LEF)/$(sram).lef)
comma := ,
empty :=
space := $(empty) $(empty)
define layout_image
	ODB_FILE=$(1) DEF_FILE=$(FLOW_BUILD)/$(2).def openroad -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_BUILD)/$(2).def -rd lefs=$(subst $(space),$(comma),$(strip $(IMAGE_LEFS))) \
	  -rd out=$(FLOW_BUILD)/$(2).png -rd width=$(3) -rd height=$(4) -rd show=$(5) -r $(FLOW_DIR)/scripts/layout_image.py
endef

# The placed tile and the top with its clock tree (runs/img/mtp_placed.png)
placed-images: $(TILE_BUILD)/place.done $(TOP_BUILD)/cts.done
	$(call layout_image,$(TILE_PLACED_DB),mtp_tile_placed,640,420,)
	$(call layout_image,$(TOP_RESULTS)/4_cts.odb,mtp_placed,800,450,)

flow-images: $(TILE_BUILD)/final.done $(TOP_SIGNED_DONE)
	$(call layout_image,$(TILE_FINAL_DB),mtp_tile_routed,640,420,M4$(comma)M5$(comma)M6)
	$(call layout_image,$(TOP_SIGNED_DB),mtp_routed,800,450,M5$(comma)M6$(comma)M7)
