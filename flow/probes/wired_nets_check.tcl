# Probe: flow/top/wired_nets.tcl on a database whose tree nets are wired
#
# On PROBE_ODB (the clock routing's 4_cts.odb): the signal nets routed
# globally with no extra iterations, one tree buffer moved by 0.54 um
# inside an incremental routing, then the routed check on
# the guides as written and on a copy without the first net's guides,
# which must fail. Guides are written to PROBE_OUT and PROBE_OUT.bad.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
source $::env(MTP_ROOT)/flow/sdc/mtp.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M2-M7 0.10
source $::env(MTP_ROOT)/flow/top/tile_abstract.tcl
tile_abstract::for_global_routing
global_route -allow_congestion -congestion_iterations 0
source $::env(MTP_ROOT)/flow/top/wired_nets.tcl
wired_nets::hold

# A moved tree buffer
set block [ord::get_db_block]
set buffer [$block findInst clkbuf_1_0_0_clk]
lassign [$buffer getLocation] x y
global_route -start_incremental
$buffer setLocation [expr {$x + 540}] $y
wired_nets::unwire_changed
global_route -end_incremental -allow_congestion
write_guides $::env(PROBE_OUT)
wired_nets::check_routed $::env(PROBE_OUT)
foreach pin {A Y} {
  set net [[$buffer findITerm $pin] getNet]
  puts "PROBE: [$net getName] wire [expr {[$net getWire] eq "NULL" ? "none" : "kept"}]"
}

# A guide file without its first net
set channel [open $::env(PROBE_OUT) r]
set lines [split [read $channel] "\n"]
close $channel
set end [lsearch -exact $lines ")"]
set channel [open $::env(PROBE_OUT).bad w]
puts -nonewline $channel [join [lrange $lines [expr {$end + 1}] end] "\n"]
close $channel
if {[catch {wired_nets::check_routed $::env(PROBE_OUT).bad} message]} {
  puts "PROBE: the check fails on the cut guide file: $message"
} else {
  error "wired_nets_check.tcl: the check passed a guide file without [lindex $lines 0]"
}
