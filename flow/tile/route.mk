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
# Repair after global routing aims 30% below the slew limit. The routed
# tile's extraction reads wire-dominated slews up to a quarter above the
# global-route estimate: on R27t the loads of net2291 (BUFx10, 103 loads)
# read 261 ps at FF on the estimate and 322.8 ps after routing, against
# 320 ps, while a margin of 10% (R28t) left that net as it was.
export SLEW_MARGIN = 30
export PRE_GLOBAL_ROUTE_TCL = $(MTP_ROOT)/flow/tile/grt_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(MTP_ROOT)/flow/scripts/connect_supplies.tcl
