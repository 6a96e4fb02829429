# Scan enable tree built by location after global placement
#
# scan_en reaches every scan flop, clock gate and tile, so it is timed like
# any functional input in the flow. repair_design strings such a net into a
# chain of slew buffers several nanoseconds long, so the tree is built
# here: loads are split by recursive bisection into groups of at most
# LEAF_LOADS, one buffer a group at its centre, and the buffers are grouped
# again by BRANCH_LOADS until one level fits on the port's own buffer.

set block [ord::get_db_block]
set leaf_loads 24
set branch_loads 12

# Driver of the tree: the port buffer, or the port itself
set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
set loads [$port_net getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set root_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most LIMIT items {iterm x y}, split across the wider extent
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc tree_level {items limit level} {
  set block [ord::get_db_block]
  set vt L
  foreach inst [$block getInsts] {
    if {[regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} break
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
  set inputs {}
  set index 0
  foreach group [bisect $items $limit] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

set items {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend items [list $iterm {*}[pin_point $iterm]]
}
set sinks [llength $items]
set level 0
set items [tree_level $items $leaf_loads $level]
while {[llength $items] > $branch_loads} {
  incr level
  set items [tree_level $items $branch_loads $level]
}
foreach item $items {
  [lindex $item 0] connect $root_net
}
global_connect
puts "Scan enable tree: $sinks loads, [expr {$level + 1}] levels, [llength $items] buffers on the root"
