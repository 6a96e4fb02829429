# Top global routing, after the routes: the clk tree measured on its
# routes, aclk's root delay topped up, then the repair at global routing
#
# The whole clock is routed before the signal nets (clock_route.tcl), so
# the tree is not rebalanced here. An earlier pass delayed each early
# branch to the latest branch beside it; on the wired tree of R26c it
# widened the clk spread at SS from 105.7 to 116.7 ps with 9 buffers
# (runs/clock-tree.rst). The tree is measured at every sink of clk: the
# top's register clock pins, the SRAMs' clock pins, and each tile's clk
# pin plus the routed tile's own insertion at that corner
# (TILE_INSERTION_SLOW, TILE_INSERTION_FAST, in ps). aclk's root delay is
# topped up to clk's mean arrival, as the tree stage set it
# (flow/top/cts_end.tcl). The constraints are read again, since the port
# budgets follow the mean arrival. Then the stage repairs slew,
# capacitance, setup at SS and hold at FF as the stock stage would, and
# antennas.

# Sourced by the stock stage after its routing (POST_GLOBAL_ROUTE_TCL),
# in the session that holds the routes, since the incremental router
# loaded from a database stopped on moved pins (GRT-0703, flow/top/eco.tcl).
# The routes as built are kept as 5_0_grt_routes.odb. The hook is sourced
# inside a procedure, so what the procedures below share is global.

orfs_write_db $::env(RESULTS_DIR)/5_0_grt_routes.odb
source $::env(MTP_ROOT)/flow/top/wired_nets.tcl
source $::env(MTP_ROOT)/flow/scripts/clock_wires.tcl
wired_nets::hold
set ::block [ord::get_db_block]
set ::dbu [expr {double([$::block getDbUnitsPerMicron])}]
set ::delay_master BUFx4_ASAP7_75t_L
set ::tile_insertion [dict create \
  slow [expr {1e-12 * $::env(TILE_INSERTION_SLOW)}] \
  fast [expr {1e-12 * $::env(TILE_INSERTION_FAST)}]]

proc constraints {} {
  set ::clock_tree_built 1
  source $::env(MTP_SDC)
  set_propagated_clock [all_clocks]
  wired_nets::estimate
}
constraints

namespace eval balance {
  variable sinks {}

  proc ps {seconds} { return [format %.1f [expr {1e12 * $seconds}]] }

  # {corner seconds} at a pin, midway between early and late, clk only
  proc pin_corners {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { return {} }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} { return {} }
    return [dict get $found clk]
  }

  # Every sink of clk with its latency per corner: register pins by the
  # sign-off command's measure, macro pins read directly, tiles with
  # their own insertion added. Keyed by "inst/pin".
  proc measure {} {
    variable sinks
    set sinks {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all clk]} { error "grt_balance.tcl: no register of clk" }
    dict for {pin corners} [dict get $all clk] {
      dict set sinks [get_full_name $pin] $corners
    }
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        set corners [pin_corners "[$inst getName]/$name"]
        if {![llength $corners]} continue
        if {[$master getName] eq "mtp_tile"} {
          set shifted {}
          dict for {corner value} $corners {
            dict set shifted $corner [expr {$value + [dict get $::tile_insertion $corner]}]
          }
          set corners $shifted
        }
        dict set sinks "[$inst getName]/$name" $corners
      }
    }
    return $sinks
  }

  proc spread {corner} {
    variable sinks
    set values {}
    dict for {pin corners} $sinks {
      if {[dict exists $corners $corner]} { lappend values [dict get $corners $corner] }
    }
    set values [lsort -real $values]
    set n [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $n}]
    return [list [lindex $values 0] [lindex $values end] $mean $n \
      [lindex $values [expr {int(0.01 * ($n - 1))}]] [lindex $values [expr {int(0.99 * ($n - 1))}]]]
  }

  proc report {label} {
    foreach corner {slow fast} {
      lassign [spread $corner] low high mean n p1 p99
      puts [format "Clock balance, %s: clk sinks at %s %s to %s ps (%s ps, p1 %s, p99 %s), mean %s ps, %d sinks" \
        $label $corner [ps $low] [ps $high] [ps [expr {$high - $low}]] [ps $p1] [ps $p99] [ps $mean] $n]
    }
  }
}

balance::measure
balance::report "on the global routes as built"

# aclk root delay topped up to clk's mean
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means slow]
}
proc aclk_delay {} {
  set core_arrival [mean_arrival clk]
  set axi_arrival [mean_arrival aclk]
  set start $axi_arrival
  set port_box [[$::block findBTerm aclk] getBBox]
  set location [list [expr {[$port_box xCenter] / $::dbu}] [expr {[$port_box yCenter] / $::dbu}]]
  # A buffer at the port adds far less than one ahead of a tree buffer
  # (11 ps against 42 in R22), so the step is measured as in the tree
  # stage's loop (flow/top/cts_end.tcl)
  set added 0
  set per_buffer 0.0
  while {$axi_arrival < $core_arrival - 15e-12} {
    set count 1
    if {$per_buffer > 0} {
      set count [expr {min(16, max(1, int(($core_arrival - 15e-12 - $axi_arrival) / $per_buffer)))}]
    }
    if {$added + $count > 80} {
      error "grt_balance.tcl: aclk still early after $added more delay buffers"
    }
    global_route -start_incremental
    detailed_placement
    for {set index 0} {$index < $count} {incr index} {
      set port_net [[$::block findBTerm aclk] getNet]
      insert_buffer -buffer_cell $::delay_master -net [sta::find_net [$port_net getName]] \
        -buffer_name aclk_balance_$added -net_name aclk_balance_$added -location $location
      incr added
    }
    detailed_placement
    wired_nets::unwire_changed
    global_route -end_incremental
    wired_nets::estimate
    set previous $axi_arrival
    set axi_arrival [mean_arrival aclk]
    set per_buffer [expr {($axi_arrival - $previous) / $count}]
  }
  puts [format "Clock balance: clk %.1f ps, aclk %.1f to %.1f ps at SS after %d more aclk delay buffers" \
    [expr {1e12 * $core_arrival}] [expr {1e12 * $start}] [expr {1e12 * $axi_arrival}] $added]
}
aclk_delay

# Constraints on the final tree, then the repair at global routing
constraints
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

repair_design_helper
global_route -start_incremental
detailed_placement
wired_nets::unwire_changed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

wired_nets::estimate
# Hold padding with the kit's HB delay cells, as in the tree's repair
# (flow/scripts/cts_repair.tcl)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
global_route -start_incremental
detailed_placement
wired_nets::unwire_changed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Slew and setup again after the hold padding: in R23 a hold cell
# (HB4xp67) inserted at its driver's end of a long wire drove 31 fF with
# 743 ps of slew, 412 ps of delay, and left setup at -341.2 ps on a path
# that the setup repair had met, since the stock order repairs setup
# before hold and never looks back
wired_nets::estimate
repair_design_helper
global_route -start_incremental
detailed_placement
wired_nets::unwire_changed
global_route -end_incremental
wired_nets::estimate
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
wired_nets::unwire_changed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

set antenna_iterations 5
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  set antenna_iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
}
repair_antennas -iterations $antenna_iterations
# Antenna repair routes its own changes, so it must leave the wired nets
# alone
if {[wired_nets::unwire_changed]} {
  error "grt_balance.tcl: antenna repair changed nets that hold a wire"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

wired_nets::estimate
balance::measure
balance::report "after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# The stock stage writes its guides before this hook and the database
# after it
write_guides $::env(RESULTS_DIR)/route.guide
wired_nets::check_routed $::env(RESULTS_DIR)/route.guide
source $::env(MTP_ROOT)/flow/scripts/connect_supplies.tcl
