# Tile clock tree: constraints on the built tree, then repair
#
# The SDC is read again with the tree in place, so the port budgets count
# from the registers' mean clock arrival.

set ::clock_tree_built 1
source $::env(MTP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(MTP_ROOT)/flow/scripts/cts_repair.tcl
