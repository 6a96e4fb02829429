# Top level: spine, 15 SRAMs and eight placed tiles
export PLATFORM = asap7
export DESIGN_NAME = mtp
export DESIGN_NICKNAME = mtp

MTP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MTP_ROOT
KIT_DIR = $(FLOW_HOME)/platforms/asap7

include $(MTP_ROOT)/flow/top/synth.mk

# Floorplan
export PRE_FLOORPLAN_TCL = $(MTP_ROOT)/flow/top/size.tcl
export FOOTPRINT_TCL = $(MTP_ROOT)/flow/top/pins.tcl
export POST_FLOORPLAN_TCL = $(MTP_ROOT)/flow/top/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MTP_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL = $(MTP_ROOT)/flow/top/pdn_finish.tcl
export MAX_ROUTING_LAYER = M7

# Scan: eight chains on clk and one on aclk, stitched once the clock tree
# is built; the tiles' chains reach their ports through the RTL. The first
# stage of each reset synchronizer is followed by its second stage on the
# chain.
export SCAN_CHAINS = clk:32-39 aclk:40
export SCAN_FIRST_STAGES = *meta_n*

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(MTP_ROOT)/flow/top/place_start.tcl
export POST_GLOBAL_PLACE_TCL = $(MTP_ROOT)/flow/top/place_end.tcl
export POST_RESIZE_TCL = $(MTP_ROOT)/flow/scripts/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(MTP_ROOT)/flow/scripts/connect_supplies.tcl
export TNS_END_PERCENT = 100

# Reports
# The stock per-stage metrics take minutes a stage at this size; the
# project's own timing report reads each database instead.
export SKIP_REPORT_METRICS = 1

# Corners
# From the clock tree on, repair sees SS for setup and FF for hold. The
# SRAMs have a typical view only, in both; each tile has a view a corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIBS)

include $(MTP_ROOT)/flow/top/route.mk
