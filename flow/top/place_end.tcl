# Chains, then the scan enable released and built into a tree

source $::env(MTP_ROOT)/flow/scripts/scan_stitch.tcl
unset_dont_touch [get_nets scan_en]
source $::env(MTP_ROOT)/flow/scripts/scan_enable_tree.tcl
