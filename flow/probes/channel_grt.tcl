# Probe: global routing of the top with the channel above bank 1 derated
#
# Routes the signal nets of the clock-routed top (4_cts.odb, as the global
# routing stage starts) without the stage's repairs, with the channel
# between bank 1's SRAM and tile 1 (PROBE_WINDOW, um) derated by
# PROBE_ADJUST on M2 to M7 on top of the flow's 0.10, and counts the
# global-route guides that cross the window. PROBE_ADJUST of 0 is the
# flow as it stands.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(MTP_ROOT)/flow/top/grt_start.tcl

set window $::env(PROBE_WINDOW)
set adjust $::env(PROBE_ADJUST)
if {$adjust > 0} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $window -layer $layer -adjustment $adjust
  }
}
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/probe_channel_congestion_$adjust.rpt

# Guides in the window, per layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $window x0 y0 x1 y1
set x0 [expr {round($x0 * $dbu)}]
set y0 [expr {round($y0 * $dbu)}]
set x1 [expr {round($x1 * $dbu)}]
set y1 [expr {round($y1 * $dbu)}]
array set per_layer {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set inside 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set layer [[$guide getLayer] getName]
    if {![info exists per_layer($layer)]} { set per_layer($layer) 0 }
    incr per_layer($layer)
    set inside 1
  }
  incr nets $inside
}
puts "Probe: adjustment $adjust in ($window): $nets nets with guides in the window"
foreach layer [lsort [array names per_layer]] {
  puts "Probe: $layer $per_layer($layer) guide boxes"
}
