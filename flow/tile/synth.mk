# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(MTP_ROOT)/rtl/mtp_pkg.sv $(MTP_ROOT)/rtl/mtp_clock_gate.sv \
  $(sort $(wildcard $(MTP_ROOT)/rtl/mtp_tile*.sv))
export SDC_FILE = $(MTP_ROOT)/flow/sdc/mtp_tile.sdc
export MTP_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock adder map builds adders from FAx1 and HAxp5 cells, too slow for
# 1.25 ns at this size, so ABC maps the adders for delay instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
