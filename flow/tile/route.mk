# Clock tree and routing of the tile, from the placed database on

# Hold
# Flat timing reads hold inside the tile a few picoseconds worse than the
# tile alone, so repair keeps 8 ps beyond the SDC's uncertainty.
export HOLD_SLACK_MARGIN = 8

# Clock tree
# Repair waits for the SDC to be read again on the built tree, so the
# port budgets count from the registers' mean clock arrival.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(MTP_ROOT)/flow/scripts/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MTP_ROOT)/flow/tile/cts_end.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(MTP_ROOT)/flow/tile/grt_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(MTP_ROOT)/flow/scripts/connect_supplies.tcl
