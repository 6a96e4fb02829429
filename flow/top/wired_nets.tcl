# Nets that hold a wire at global routing
#
# The tree's ruled nets are routed in detail before global routing
# (flow/top/clock_route.tcl), so they have no global route and
# estimate_parasitics -global_routing gives them no wire (clknet_0_clk got
# 0 fF against 6.5 fF on placement estimates). Reading an extraction with
# read_spef does not help, because it drops the estimates of every other
# net. So each wired net takes its placement estimate, with the clock's
# wire setting, on top of the global-routing estimates. Their cells are
# locked while the stage legalizes, and a wired net whose pins the stage
# changes loses its wire and rule before the incremental global routing.

namespace eval wired_nets {
  variable pins {}
  variable locked {}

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

  # The pins of every wired net as they stand, and its cells locked
  proc hold {} {
    variable pins
    variable locked
    set pins {}
    set seen {}
    foreach net [wired] {
      dict set pins [$net getName] [pin_list $net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
    }
    puts "Wired nets: [dict size $pins] nets held, [llength $locked] cells locked"
  }

  proc release {} {
    variable locked
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "Wired nets: [llength $locked] cells placed again"
    set locked {}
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
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $net setNonDefaultRule NULL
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
}
