# Top clock tree: SRAMs on the register tree, aclk root delay, scan chains,
# then repair

set block [ord::get_db_block]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins
# Each SRAM joins the leaf net of the clk tree that ends nearest its clock
# pin, so it is clocked with the registers around it. A leaf net is driven
# by a tree buffer, reaches register clock pins, and leads back to the clk
# port through buffers alone, never through a clock gate.
proc from_clock_port {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set driver [$inst findITerm Y]
  set net [$driver getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0 || ![from_clock_port $net]} continue
  lappend leaves [list $net {*}[pin_point $driver]]
}
if {![llength $leaves]} {
  error "cts_end.tcl: no leaf nets of the clock tree found"
}
foreach entry $::sram_clock_pins {
  lassign $entry pin old_net
  lassign [pin_point $pin] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "Clock tree: %s/clk on %s, %.1f um from its buffer" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Constraints on the built tree
set ::clock_tree_built 1
source $::env(MTP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers behind clock gates delayed to the ungated ones
source $::env(MTP_ROOT)/flow/top/cts_gates.tcl

# aclk root delay
# The aclk tree reaches only the slave's registers and is far shorter than
# the clk tree, so its root is delayed by a chain of buffers at the port
# until its registers' mean arrival at SS is within one buffer of clk's.
# Without it every transfer between the domains would need hold padding
# of about the difference.
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict get $means slow]
}
set delay_master BUFx4_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm aclk] getBBox]
set port_location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu)}]]
set core_arrival [mean_arrival clk]
set axi_arrival [mean_arrival aclk]
set buffers 0
set per_buffer 0.0
while {$axi_arrival < $core_arrival - 15e-12} {
  set count 1
  if {$per_buffer > 0} {
    set count [expr {min(8, max(1, int(($core_arrival - 15e-12 - $axi_arrival) / $per_buffer)))}]
  }
  if {$buffers + $count > 60} {
    error "cts_end.tcl: aclk still early after $buffers delay buffers"
  }
  for {set index 0} {$index < $count} {incr index} {
    set port_net [[$block findBTerm aclk] getNet]
    insert_buffer -buffer_cell $delay_master -net [get_nets [$port_net getName]] \
      -buffer_name aclk_delay_$buffers -net_name aclk_delay_$buffers -location $port_location
    incr buffers
  }
  estimate_parasitics -placement
  set previous $axi_arrival
  set axi_arrival [mean_arrival aclk]
  set per_buffer [expr {($axi_arrival - $previous) / $count}]
}
puts [format "Clock tree: clk %.1f ps, aclk %.1f ps at SS after %d delay buffers" \
  [expr {1e12 * $core_arrival}] [expr {1e12 * $axi_arrival}] $buffers]

source $::env(MTP_ROOT)/flow/scripts/cts_scan.tcl
estimate_parasitics -placement

source $::env(MTP_ROOT)/flow/scripts/cts_repair.tcl
