# Scan chains stitched on the built clock tree
#
# The flops of a domain are taken one clock gate's tree at a time, in
# falling order of the tree's clock arrival, and within a tree leaf by
# leaf, nearest first. The sequence is then cut into the domain's chains
# of equal count (SCAN_CHAINS gives CLOCK:FIRST-LAST, the indices of the
# scan_in and scan_out ports). SDFH has QN only, so every chain inverts.
#
# A scan link is a QN straight into the next SI, with no delay to spare
# for hold at FF. Between leaves of one gate's tree it keeps most of its
# slack, but between the trees of two gates the derates on their separate
# clock paths take it below the repair's margin, so each such link costs
# a hold buffer.

set block [ord::get_db_block]

source $::env(MTP_ROOT)/flow/scripts/scan_chain.tcl

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock group of a flop: the gate or port above its leaf's buffers
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach item [$net getITerms] {
      if {[$item isOutputSignal]} { set driver $item }
    }
    if {$driver eq ""} {
      error "cts_scan: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set iterm [$cell findITerm A]
  }
  error "cts_scan: no clock gate or port above [$inst getName]"
}

# Items with a position, nearest first from a point
proc nearest_first {items from} {
  set order {}
  lassign $from x y
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set i 0
    foreach item $items {
      set distance [expr {abs([dict get $item x] - $x) + abs([dict get $item y] - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set x [dict get $item x]
    set y [dict get $item y]
  }
  return $order
}

# Leaves of a set of flops, each at its mean position
proc leaves_of {flops} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [dict get $flop leaf] $flop
  }
  set result {}
  dict for {leaf members} $leaves {
    lappend result [dict create name $leaf flops $members \
      x [mean [lmap flop $members {dict get $flop x}]] \
      y [mean [lmap flop $members {dict get $flop y}]]]
  }
  return $result
}

# Order of all flops of a domain
proc scan_order {flops from} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [dict get $flop group] $flop
  }
  set keyed {}
  dict for {name members} $groups {
    lappend keyed [list [mean [lmap flop $members {dict get $flop arrival}]] $members]
  }
  set order {}
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    foreach leaf [nearest_first [leaves_of [lindex $item 1]] $from] {
      foreach flop [nearest_first [dict get $leaf flops] $from] {
        lappend order $flop
        set from [list [dict get $flop x] [dict get $flop y]]
      }
    }
  }
  return $order
}

set first_stages [expr {[info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : ""}]
set stitched 0
foreach domain $::env(SCAN_CHAINS) {
  lassign [scan_chain::domain $domain cts_scan] clock chains

  # Flops with their leaf, gate, clock arrival at FF and position
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "cts_scan: [$inst getName] has no clock net"
    }
    set arrival [get_property [get_pins [get_full_name $cell]/CLK] arrival_min_rise]
    lassign [scan_chain::centre $inst] x y
    lappend flops [dict create inst $inst leaf [$clock_net getName] group [clock_group $inst] \
      arrival $arrival x $x y $y]
  }
  if {[llength $flops] < [llength $chains]} {
    error "cts_scan: $clock has [llength $flops] scan flops for [llength $chains] chains"
  }

  set first_port [$block findBTerm "scan_in\[[lindex $chains 0]\]"]
  if {$first_port eq "NULL"} {
    error "cts_scan: no scan_in\[[lindex $chains 0]\] port"
  }
  set sequence [scan_order $flops [scan_chain::bterm_centre $first_port]]

  # Each synchronizer's second stage follows its first stage, and a chain
  # that would end on a first stage takes the second one too.
  set first_stage_names {}
  foreach pattern $first_stages {
    foreach flop $sequence {
      set inst [dict get $flop inst]
      if {![string match $pattern [$inst getName]]} continue
      set next [scan_chain::follower $inst]
      set position [lsearch -exact [lmap item $sequence {dict get $item inst}] $next]
      if {$next eq "" || $position < 0} {
        error "cts_scan: no second stage of [$inst getName] on $clock"
      }
      set moved [lindex $sequence $position]
      set sequence [lreplace $sequence $position $position]
      set at [lsearch -exact [lmap item $sequence {dict get $item inst}] $inst]
      set sequence [linsert $sequence [expr {$at + 1}] $moved]
      lappend first_stage_names [$inst getName]
    }
  }

  set count [llength $chains]
  set total [llength $sequence]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $chains $k]
    set end [expr {$k == $count - 1 ? $total - 1 : ($k + 1) * $total / $count - 1}]
    if {[lsearch -exact $first_stage_names [[dict get [lindex $sequence $end] inst] getName]] >= 0} {
      incr end
    }
    set order [lrange $sequence $start $end]
    set start [expr {$end + 1}]
    set insts [lmap flop $order {dict get $flop inst}]
    scan_chain::connect $index $insts cts_scan

    set leaf_changes 0
    set gate_changes 0
    foreach last [lrange $order 0 end-1] flop [lrange $order 1 end] {
      incr leaf_changes [expr {[dict get $flop leaf] ne [dict get $last leaf]}]
      incr gate_changes [expr {[dict get $flop group] ne [dict get $last group]}]
    }

    puts "Scan chain $index on $clock: [llength $order] flops, $leaf_changes links to another leaf, $gate_changes to another gate"
    incr stitched [llength $order]
  }
}

scan_chain::check_all_on_chains $stitched cts_scan

# Port buffers into their rows and onto the supplies
detailed_placement
global_connect
