# Top clock report: where the clk tree's arrivals spread
#
# Reads REPORT_ODB in a session of the one corner whose Liberty is loaded,
# with global-routing parasitics where the database has global routes
# (placement estimates on the nets routed in detail before them) and
# placement estimates otherwise, and writes REPORT_FILE:
#  - the spread of clk at the top's register clock pins, the SRAMs' clock
#    pins and the tiles' clk pins (latency midway between early and late,
#    as the sign-off command measures a level);
#  - each leaf net (a net that reaches register clock pins) by the mean
#    latency of its registers, earliest and latest first;
#  - for the latest leaves, each stage from the clk port: driver, cell,
#    fanout, the half perimeter of the net's pins, and the latency at the
#    stage's input and output (the wire's share is the next stage's input
#    less this stage's output).
# It stops on a database without a propagated clk or without registers.

read_db $::env(REPORT_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MTP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(MTP_ROOT)/flow/scripts/clock_wires.tcl
set routed [grt::have_routes]
if {$routed} {
  source $::env(MTP_ROOT)/flow/top/wired_nets.tcl
  wired_nets::estimate
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(REPORT_FILE) w]
puts $out "Clock report of [file tail $::env(REPORT_ODB)], corner $::env(CORNER),\
  [expr {$routed ? "global-routing" : "placement-estimated"}] parasitics"

proc ps {seconds} { return [format %.1f [expr {1e12 * $seconds}]] }

# Latency at a pin: midway between its early and late clk arrival
proc pin_latency {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk]} { return "" }
  return [lindex [dict values [dict get $found clk]] 0]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n == 0} { return "none" }
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $n}]
  set pick {}
  foreach q {0 0.01 0.5 0.99 1} {
    lappend pick [ps [lindex $sorted [expr {int(round($q * ($n - 1)))}]]]
  }
  lassign $pick low p1 median p99 high
  return "n $n, min $low, p1 $p1, median $median, p99 $p99, max $high, mean [ps $mean] ps"
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  close $out
  error "clock_report.tcl: no register of clk with a propagated latency"
}

# Registers by leaf net
set by_leaf {}
set top_values {}
dict for {pin corners} [dict get $latencies clk] {
  set value [lindex [dict values $corners] 0]
  lappend top_values $value
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend by_leaf [[$iterm getNet] getName] $value
}
puts $out ""
puts $out "Top registers: [stats $top_values]"

# Macros' clock pins
set sram_values {}
set tile_lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {clk rclk wclk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    set value [pin_latency "[$inst getName]/$name"]
    if {$value eq ""} continue
    if {[$master getName] eq "mtp_tile"} {
      lappend tile_lines [format "  %-12s %s ps" [$inst getName] [ps $value]]
    } else {
      lappend sram_values $value
    }
  }
}
puts $out "SRAM clock pins: [stats $sram_values]"
puts $out "Tile clk pins (the tile's own insertion comes on top):"
foreach line [lsort $tile_lines] { puts $out $line }

# Half perimeter of a net's pins' bounding box
proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {![llength $xs]} { return 0 }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Leaves by mean latency
set leaves {}
dict for {net values} $by_leaf {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend leaves [list $net $mean [llength $values]]
}
set leaves [lsort -real -index 1 $leaves]
set leaf_means {}
foreach leaf $leaves { lappend leaf_means [lindex $leaf 1] }
puts $out ""
puts $out "Leaf nets: [stats $leaf_means]"
proc leaf_line {leaf} {
  lassign $leaf name mean count
  set net [[ord::get_db_block] findNet $name]
  set driver [driver_of $net]
  set where "-"
  if {$driver ne ""} {
    set box [[$driver getInst] getBBox]
    set where [format "(%.1f, %.1f)" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}]]
  }
  return [format "  %-40s %8s ps %4d regs at %s, box %.1f um" $name [ps $mean] $count $where [net_box $net]]
}
puts $out "Earliest leaf nets:"
foreach leaf [lrange $leaves 0 14] { puts $out [leaf_line $leaf] }
puts $out "Latest leaf nets:"
foreach leaf [lrange $leaves end-14 end] { puts $out [leaf_line $leaf] }

# Histogram of leaf means in 20 ps bins
puts $out ""
puts $out "Leaf nets by mean latency (20 ps bins):"
set bins {}
foreach value $leaf_means {
  set bin [expr {int(floor(1e12 * $value / 20.0)) * 20}]
  dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts $out [format "  %4d-%4d ps %5d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
}

# Stages of the latest leaves from the clk port
proc stage_lines {net_name} {
  set lines {}
  set net [[ord::get_db_block] findNet $net_name]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    set sinks [expr {[llength [$net getITerms]] - ($driver ne "" ? 1 : 0)}]
    if {$driver eq ""} {
      lappend lines [format "    port %-36s fanout %3d, box %.1f um" [$net getName] $sinks [net_box $net]]
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    set in_lat "-"
    if {$input ne "NULL" && $input ne ""} {
      set value [pin_latency "[$inst getName]/[[$input getMTerm] getName]"]
      if {$value ne ""} { set in_lat [ps $value] }
    }
    set out_lat [pin_latency "[$inst getName]/[[$driver getMTerm] getName]"]
    set box [$inst getBBox]
    lappend lines [format "    %-26s %-22s in %7s out %7s ps, fanout %3d, box %6.1f um, at (%.1f, %.1f)" \
      [$inst getName] [[$inst getMaster] getName] $in_lat [expr {$out_lat eq "" ? "-" : [ps $out_lat]}] \
      $sinks [net_box $net] [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}]]
    if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return [lreverse $lines]
}
puts $out ""
puts $out "Stages of the five latest and five earliest leaf nets, from the port:"
foreach leaf [concat [lrange $leaves end-4 end] [lrange $leaves 0 4]] {
  puts $out "  [lindex $leaf 0] ([ps [lindex $leaf 1]] ps)"
  foreach line [stage_lines [lindex $leaf 0]] { puts $out $line }
}
close $out
puts "Clock report: $::env(REPORT_FILE)"
