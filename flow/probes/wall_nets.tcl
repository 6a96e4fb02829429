# Probe: nets that cross the SRAM banks' walls in a placed top
#
#   DB=path/to/3_3_place_gp.odb openroad -exit -no_splash -threads 1 flow/probes/wall_nets.tcl
#
# A net crosses a wall when it has a pin in the spine (y 70.74 to 190.35
# um) and its cells' centres (a tile's or SRAM's pin box) lie on both
# sides of the wall's x span. The walls are the spans of bank pairs 1 and
# 5, 2 and 6, 0 and 4, 3 and 7. It also prints the sum of the nets' x
# spans and the count of cells of the scheduler, fetch and issue units in
# 40 um columns (runs/top-route.rst, R33p).
read_db $::env(DB)
set block [ord::get_db_block]
set walls {west 139.7 197.2 east 290.9 348.4 west0 32.3 89.8 east3 398.3 455.8}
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
    if {$y > 70.74 && $y < 190.35} { set in_spine 1 }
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
foreach {wall a b} $walls { puts "nets across $wall wall ($a-$b): $cross($wall)" }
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
