# Macros
# The tile's views come from its own run (TILE_LEF and TILE_LIB) and are
# needed from the netlist's database on; synthesis runs without them. The
# SRAMs have typical views only.
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(TILE_LEF) $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(TILE_LIB) $(SRAM_LIBS)

# Synthesis
# mtp_tile is a black box with the ports of its RTL. Slang also treats
# every cell of ADDITIONAL_LIBS as one, the SRAMs included.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mtp_tile
export SYNTH_CANONICALIZE_TCL = $(MTP_ROOT)/flow/top/synth_blackbox.tcl
export VERILOG_FILES ?= $(MTP_ROOT)/rtl/mtp_pkg.sv \
  $(filter-out $(MTP_ROOT)/rtl/mtp_pkg.sv,$(sort $(wildcard $(MTP_ROOT)/rtl/*.sv)))
export SDC_FILE = $(MTP_ROOT)/flow/sdc/mtp.sdc
export MTP_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
