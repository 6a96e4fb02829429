# Probe: what the routed top's wires carry through a window of the spine
#
#   openroad -exit -no_splash -threads 1 flow/probes/channel_nets.tcl
#
# with PROBE_ODB a routed database (6_final.odb) and PROBE_WINDOWS a list
# of "name x0 y0 x1 y1" in um. For each window it counts the signal and
# clock nets that have a wire point in it and the vias that those nets
# place in it, grouped by the kind of cell that drives the net; then it
# follows the buffer nets (drivers named placeN, wireN) back through
# buffers to the cell or port that starts them and forward to the cells
# or ports that they end on, and groups those pairs. Last, it counts each
# top module's registers in 40 um columns across the die.
# Results go to standard output; nothing in the database changes.

read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set windows $::env(PROBE_WINDOWS)
if {[llength $windows] % 5 != 0 || [llength $windows] == 0} {
  error "channel_nets.tcl: PROBE_WINDOWS needs groups of name x0 y0 x1 y1"
}

proc kind {name} {
  set name [string map {\\ ""} $name]
  if {[string match "PORT:*" $name]} {
    regsub -all {\[\d+\]} $name {} name
    return $name
  }
  set parts [split $name .]
  if {[llength $parts] > 1} {
    regsub -all {\[\d+\]} [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .] {[*]} group
    return $group
  }
  regsub -all {\d+} $name N name
  return $name
}
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $master] || [string match "HB*" $master]}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc root_of {net} {
  for {set i 0} {$i < 64} {incr i} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} { return "(undriven)" }
      return "PORT:[[lindex $bterms 0] getName]"
    }
    if {![is_buffer $inst]} { return [$inst getName] }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return [$inst getName] }
    set net $next
  }
  error "channel_nets.tcl: buffer chain of over 64 cells behind [$net getName]"
}
proc first_sink {net depth} {
  if {$depth > 64} { error "channel_nets.tcl: buffer tree deeper than 64 cells" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          return [first_sink [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
    return [$inst getName]
  }
  foreach bterm [$net getBTerms] { return "PORT:[$bterm getName]" }
  return "(no sink)"
}

set decoder [odb::dbWireDecoder]
foreach {name x0 y0 x1 y1} $windows {
  set box($name) [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  set nets($name) {}
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach name [array names box] { set points($name) 0; set vias($name) 0 }
  $decoder begin $wire
  set x 0
  set y 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set via 0
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via 1
    } else {
      continue
    }
    foreach name [array names box] {
      lassign $box($name) bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        if {$via} { incr vias($name) } else { incr points($name) }
      }
    }
  }
  foreach name [array names box] {
    if {$points($name) > 0} { lappend nets($name) [list $net $vias($name)] }
  }
}

foreach {name x0 y0 x1 y1} $windows {
  array unset count
  array unset via_count
  array unset pairs
  set total_vias 0
  foreach entry $nets($name) {
    lassign $entry net net_vias
    set inst [driver_of $net]
    set group [expr {$inst eq "" ? "(port or undriven)" : [kind [$inst getName]]}]
    if {![info exists count($group)]} { set count($group) 0; set via_count($group) 0 }
    incr count($group)
    incr via_count($group) $net_vias
    incr total_vias $net_vias
    if {$inst ne "" && [regexp {^(place|wire)\d+$} [$inst getName]]} {
      set pair "[kind [root_of $net]] -> [kind [first_sink $net 0]]"
      if {![info exists pairs($pair)]} { set pairs($pair) 0 }
      incr pairs($pair)
    }
  }
  puts [format "Window %s (%.1f, %.1f) to (%.1f, %.1f): %d nets with wire, %d vias" \
    $name $x0 $y0 $x1 $y1 [llength $nets($name)] $total_vias]
  set rows {}
  foreach group [array names count] { lappend rows [list $group $count($group) $via_count($group)] }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 11] {
    puts [format "  driver %-44s %5d nets %6d vias" {*}$row]
  }
  set rows {}
  foreach pair [array names pairs] { lappend rows [list $pair $pairs($pair)] }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 11] {
    puts [format "  buffered %-66s %5d nets" {*}$row]
  }
}

# Registers of each top module in 40 um columns
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / double($dbu) / 40.0))}]
array unset registers
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![string match "*DFF*" [$master getName]] && ![string match "SDF*" [$master getName]]} continue
  set parts [split [string map {\\ ""} [$inst getName]] .]
  if {[llength $parts] < 2} continue
  set module [lindex $parts 0]
  if {![regexp {^g_bank} $module]} { regsub -all {\[\d+\]} $module {[*]} module }
  set b [$inst getBBox]
  set column [expr {int(([$b xMin] + [$b xMax]) / 2.0 / $dbu / 40.0)}]
  if {![info exists registers($module)]} { set registers($module) [lrepeat $columns 0] }
  lset registers($module) $column [expr {[lindex $registers($module) $column] + 1}]
}
set header [format "%-16s" "registers x um"]
for {set c 0} {$c < $columns} {incr c} { append header [format "%6d" [expr {40 * $c}]] }
puts $header
foreach module [lsort [array names registers]] {
  set line [format "%-16s" $module]
  foreach n $registers($module) { append line [format "%6d" $n] }
  puts $line
}
