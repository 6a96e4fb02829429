# Probe: nets that cross the SRAM banks' walls in a placed top
#
#   DB=path/to/3_3_place_gp.odb openroad -exit -no_splash -threads 1 flow/probes/wall_nets.tcl
#
# A net crosses a wall when it has a pin in the spine (between the two
# tile rows) and its cells' centres (a tile's or SRAM's pin box) lie on
# both sides of the wall's x span. A wall is the x span of bank g and
# bank g + 4 together, read from the database. It also prints the sum of
# the nets' x spans and the count of cells of the scheduler, fetch and
# issue units in 40 um columns (runs/top-route.rst, R33p).
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walls and spine from the placed macros
set spine_low -1e9
set spine_high 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_bank\[(\d+)\]\.u_ram} $name -> bank]} {
    set pair [expr {$bank % 4}]
    lappend pair_x($pair) [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  } elseif {[regexp {^g_tile\[(\d+)\]} $name -> group]} {
    if {$group < 4} {
      set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax] / double($dbu))}]
    }
  }
}
if {[array size pair_x] != 4 || $spine_low < 0 || $spine_high > 1e8} {
  error "wall_nets.tcl: expected 8 banks and two tile rows"
}
set walls {}
foreach pair [lsort -integer [array names pair_x]] {
  lappend walls "banks_$pair+[expr {$pair + 4}]" [tcl::mathfunc::min {*}$pair_x($pair)] [tcl::mathfunc::max {*}$pair_x($pair)]
}
foreach {wall a b} $walls { set cross($wall) 0 }
set span_sum 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set xs {}
  set in_spine 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    lappend xs $x
    if {$y > $spine_low && $y < $spine_high} { set in_spine 1 }
  }
  if {[llength $xs] < 2} continue
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set span_sum [expr {$span_sum + $high - $low}]
  if {!$in_spine} continue
  foreach {wall a b} $walls {
    if {$low < $a && $high > $b} { incr cross($wall) }
  }
}
puts "x-span sum [format %.0f $span_sum] um"
puts [format "spine y %.2f to %.2f um" $spine_low $spine_high]
foreach {wall a b} $walls { puts [format "nets across %s wall (%.1f-%.1f): %d" $wall $a $b $cross($wall)] }
array set columns {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach unit {u_sched u_fetch u_issue} {
    if {[string match "$unit.*" $name]} {
      set box [$inst getBBox]
      set column [expr {int(([$box xMin] + [$box xMax]) / 2000.0 / 40) * 40}]
      if {![info exists columns($unit,$column)]} { set columns($unit,$column) 0 }
      incr columns($unit,$column)
    }
  }
}
foreach unit {u_sched u_fetch u_issue} {
  set line "$unit:"
  for {set column 0} {$column < 480} {incr column 40} {
    append line " [expr {[info exists columns($unit,$column)] ? $columns($unit,$column) : 0}]"
  }
  puts $line
}
