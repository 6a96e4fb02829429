# Nets that hold a wire at global routing
#
# The clock nets are routed in detail before global routing
# (flow/top/clock_route.tcl), so they have no global route and
# estimate_parasitics -global_routing gives them no wire (clknet_0_clk got
# 0 fF against 6.5 fF on placement estimates). Reading an extraction with
# read_spef does not help, because it drops the estimates of every other
# net. So each wired net takes its placement estimate, with the clock's
# wire setting, on top of the global-routing estimates. A wired net whose
# pins the stage changes or moves loses its wire and rule before the
# incremental global routing, which then routes it with the rest. Locking
# the wired nets' cells instead stopped the slew repair (DPL-0036 on a
# repair buffer, R26).

namespace eval wired_nets {
  variable pins {}

  proc wired {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    return $nets
  }

  proc pin_list {net} {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend list [list [$bterm getName]] }
    return [lsort $list]
  }

  # The pins of every wired net as they stand
  proc hold {} {
    variable pins
    set pins {}
    foreach net [wired] {
      dict set pins [$net getName] [pin_list $net]
    }
    puts "Wired nets: [dict size $pins] nets held"
  }

  # Before each incremental global routing: a wired net whose pins changed
  # loses its wire and rule; a net that lost a wire earlier is dropped
  proc unwire_changed {} {
    variable pins
    set block [ord::get_db_block]
    set unwired 0
    set lost {}
    dict for {name list} $pins {
      set net [$block findNet $name]
      if {$net eq "NULL" || $net eq "" || [$net getWire] eq "NULL"} {
        lappend lost $name
        dict unset pins $name
        continue
      }
      if {[pin_list $net] eq $list} continue
      odb::dbWire_destroy [$net getWire]
      $net setNonDefaultRule NULL
      # a pin taken off and put back marks the net for the incremental router
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
      dict unset pins $name
      incr unwired
    }
    if {[llength $lost]} { puts "Wired nets: [llength $lost] gone or unwired since the last check: [lrange $lost 0 19]" }
    if {$unwired} { puts "Wired nets: $unwired nets changed and lost their wires" }
    return $unwired
  }

  proc estimate {} {
    estimate_parasitics -global_routing
    set count 0
    est::set_parasitics_src placement
    foreach net [wired] {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "wired_nets: no timing net for [$net getName]"
      }
      est::estimate_parasitic_net $sta_net
      incr count
    }
    est::set_parasitics_src global_routing
    puts "Wired nets: $count take placement estimates"
    return $count
  }

  # Every signal net with two pins or more holds a wire or a guide
  proc check_routed {guide_file} {
    set channel [open $guide_file r]
    set guided {}
    set previous ""
    foreach line [split [read $channel] "\n"] {
      if {$line eq "("} { dict set guided $previous 1 }
      set previous $line
    }
    close $channel
    set missing {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
      if {[$net getITermCount] + [$net getBTermCount] < 2} continue
      if {![dict exists $guided [$net getName]]} { lappend missing [$net getName] }
    }
    if {[llength $missing]} {
      error "wired_nets: [llength $missing] nets with neither a wire nor a guide: [lrange $missing 0 9]"
    }
    puts "Wired nets: every net with two pins or more holds a wire or a guide"
  }
}
