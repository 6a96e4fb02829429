# Chains and the scan enable tree, then the scan enable back to repair

source $::env(MTP_ROOT)/flow/scripts/scan_stitch.tcl
source $::env(MTP_ROOT)/flow/scripts/scan_enable_tree.tcl
unset_dont_touch [get_nets scan_en]
