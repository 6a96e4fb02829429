# Top clock routing ahead of the signal nets
#
# Routed among the signal nets, the tree's upper nets went round the
# spine's macros (R25b: 11,918 um of route for 7,472 um of pins' span, and
# clk sinks spread over 437.5 ps at SS). The unruled upper nets and the
# long leaf nets detoured as well (R26a, R26). The global router leaves a
# wired net alone, so we route every clock net in detail here, leaves
# included, and the signal nets are routed round them in the next stage:
# the sinks then spread over 105.7 ps at SS on the routes (R26c).
#
# Reads 4_1_cts.odb and writes 4_cts.odb in place of the stock copy.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(MTP_ROOT)/flow/scripts/lengths.tcl
source $::env(MTP_ROOT)/flow/top/tile_abstract.tcl
source $::env(MTP_ROOT)/flow/scripts/clock_cells.tcl
set block [ord::get_db_block]

# Clock nets: every net from the clk and aclk ports down through the
# buffers and clock gates, the leaf nets included
set queue {}
foreach port {clk aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "clock_route.tcl: no port $port" }
  lappend queue [$bterm getNet]
}
set nets {}
set seen {}
set ruled 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [clock_cells::input $inst]
    if {$input eq "" || $input eq "NULL" || [$input getId] != [$iterm getId]} continue
    set output [clock_cells::output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend queue [$output getNet]
  }
  lappend nets $net
  grt::add_net_to_route $net
  if {[$net getNonDefaultRule] ne "NULL"} { incr ruled }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $seen [$net getName]]} {
    error "clock_route.tcl: ruled net [$net getName] is not reached from the clock ports"
  }
}
puts "Clock routing: [llength $nets] clock nets, $ruled of them with the tree's rule"

# Global routes of the clock nets alone
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M2-M7 0.15
tile_abstract::for_global_routing
global_route -verbose

proc lengths_of {nets what} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span 0.0
  set length 0.0
  set over 0
  foreach net $nets {
    set h [expr {[lengths::hpwl $net] / double($dbu)}]
    if {$what eq "guides"} {
      set l [expr {[lengths::guides $net] / double($dbu)}]
    } else {
      set l [expr {[lengths::wire [$net getWire]] / double($dbu)}]
    }
    set span [expr {$span + $h}]
    set length [expr {$length + $l}]
    if {$l > 1.5 * $h + 20} { incr over }
  }
  return [list $span $length $over]
}
lassign [lengths_of $nets guides] span length over
puts [format "Clock routing: global routes %.0f um for %.0f um of span, %d nets over 1.5 times plus 20 um" \
  $length $span $over]

# Detailed routes
tile_abstract::for_detailed_routing
set start [clock seconds]
detailed_route -droute_end_iter 8 -output_drc $::env(REPORTS_DIR)/4_2_clock_route_drc.rpt -verbose 1
set violations 0
if {[file exists $::env(REPORTS_DIR)/4_2_clock_route_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/4_2_clock_route_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set unwired {}
foreach net $nets {
  if {[$net getWire] eq "NULL"} { lappend unwired [$net getName] }
}
if {[llength $unwired]} {
  error "clock_route.tcl: [llength $unwired] clock nets without a wire: [lrange $unwired 0 9]"
}
lassign [lengths_of $nets wire] span length over
puts [format "Clock routing: detailed routes %.0f um for %.0f um of span, %d nets over 1.5 times plus 20 um, %d violations left, %d s" \
  $length $span $over $violations [expr {[clock seconds] - $start}]]

# Global routing's copy of the abstract for the next stage
tile_abstract::for_global_routing
write_db $::env(RESULTS_DIR)/4_cts.odb
