# Top clock tree: registers behind clock gates delayed to the others
#
# The tree builder puts the clock gates with the tiles on its macro tree
# and balances their clock pins, not the registers behind them, against
# the register tree. The registers behind most gates then arrive up to
# 60 ps before the ungated ones (runs/clock-tree.rst), and every scan link
# and short path from them into the ungated registers needs hold padding
# for it. Here each gate that is not behind another gets a chain of
# buffers at its clock pin, sized at SS so that the mean arrival of its
# registers comes within half a buffer of the ungated registers' mean.
# Moving the gates' clock pins onto the register tree was tried first and
# spread the registers further (long wires to the few nets early enough).
# Sourced from cts_end.tcl once the SDC is read on the built tree with
# placement parasitics.

namespace eval cts_gates {

  proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # The clock gate above a register's clock pin, through buffers, or ""
  proc gate_of {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      set source [driver $net]
      if {$source eq ""} { return "" }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} { return $inst }
      if {![string match BUF* $master]} { return "" }
      set iterm [$inst findITerm A]
    }
    return ""
  }

  proc point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Mean arrival at SS of the ungated registers, and of each gate's registers
  proc groups {clock} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies $clock]} {
      error "cts_gates.tcl: no register of $clock"
    }
    set ungated {}
    set gated {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {![dict exists $corners slow]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set gate [gate_of $iterm]
      if {$gate eq ""} {
        lappend ungated [dict get $corners slow]
      } else {
        dict lappend gated [$gate getName] [dict get $corners slow]
      }
    }
    set means {}
    dict for {gate times} $gated {
      dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {![llength $ungated]} {
      return [list 0 $means]
    }
    return [list [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] $means]
  }

  proc balance {clock master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [groups $clock] target means
    if {$target == 0 || ![dict size $means]} {
      puts "Clock gates: $clock has no gated and ungated registers to balance"
      return
    }
    set first_low [tcl::mathfunc::min {*}[dict values $means]]
    set first_high [tcl::mathfunc::max {*}[dict values $means]]
    set per_buffer 22e-12
    set added {}
    for {set round 0} {$round < 3} {incr round} {
      set inserted 0
      dict for {name mean} $means {
        set gate [$block findInst $name]
        set clock_pin [$gate findITerm CLK]
        if {[gate_of $clock_pin] ne ""} continue
        set count [expr {int(floor(($target - $mean) / $per_buffer + 0.5))}]
        if {$count <= 0} continue
        set count [expr {min($count, 4)}]
        lassign [point $clock_pin] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set index 0} {$index < $count} {incr index} {
          set number [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
          set buffer_name "gate_delay_${number}_[regsub -all {[^A-Za-z0-9]+} $name _]"
          insert_buffer -buffer_cell $master -load_pins [list [sta_pin $clock_pin]] -location $location \
            -buffer_name $buffer_name -net_name "${buffer_name}_net"
          dict incr added $name
          incr inserted
        }
      }
      if {$inserted == 0} break
      estimate_parasitics -placement
      lassign [groups $clock] target means
    }
    set total 0
    dict for {name count} $added { incr total $count }
    set low [tcl::mathfunc::min {*}[dict values $means]]
    set high [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "Clock gates: %s ungated registers' mean %.1f ps; gated groups' means %.1f to %.1f ps before, %.1f to %.1f ps after %d buffers at %d gates" \
      $clock [expr {1e12 * $target}] [expr {1e12 * $first_low}] [expr {1e12 * $first_high}] \
      [expr {1e12 * $low}] [expr {1e12 * $high}] $total [dict size $added]]
  }
}

foreach clock {clk aclk} {
  cts_gates::balance $clock BUFx4_ASAP7_75t_L
}
foreach clock {clk aclk} {
  set low 1.0
  set high 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {![dict exists $corners slow]} continue
    set low [expr {min($low, [dict get $corners slow])}]
    set high [expr {max($high, [dict get $corners slow])}]
  }
  puts [format "Clock gates: %s registers from %.1f to %.1f ps at SS" $clock [expr {1e12 * $low}] [expr {1e12 * $high}]]
}
