# Probe: the request arbiter's select cones pulled toward their request
# register bits after global placement
#
# On the top's global placement (3_3_place_gp.odb): the backward cone of
# each req_addr, req_data, req_op and req_tag register, through
# combinational cells to the arbiter's own flops, is found; each cell of
# it except buffers is moved PROBE_PULL of the way (1.0 for all of it) to
# the mean position of the register bits it feeds, and each clock gate of
# a moved flop to its flops' mean target. The design is then legalized,
# repaired for slew and capacitance, legalized again and timed at SS on
# placement parasitics. PROBE_MOVE=0 times it without the move. Run
# through the flow's run target with the top's configuration
# (runs/top-route.rst, R32).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc sequential {inst} { return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]] }
proc center {inst} { set b [$inst getBBox]; return [list [expr {([$b xMin]+[$b xMax])/2}] [expr {([$b yMin]+[$b yMax])/2}]] }
proc add_target {name x y} {
  global sumx sumy count
  if {![info exists count($name)]} { set sumx($name) 0; set sumy($name) 0; set count($name) 0 }
  set sumx($name) [expr {$sumx($name) + $x}]
  set sumy($name) [expr {$sumy($name) + $y}]
  incr count($name)
}

set moving [expr {[info exists ::env(PROBE_MOVE)] ? $::env(PROBE_MOVE) : 1}]
array set sumx {}; array set sumy {}; array set count {}
set regs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_req_arbiter\.req_(addr|data|op|tag)\\?\[} $name]} continue
  incr regs
  lassign [center $inst] rx ry
  # backward cone through combinational cells
  set frontier {}
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [[$it getMTerm] getName] ni {CLK SI SE}} { lappend frontier [$it getNet] }
  }
  array unset seen
  set depth 0
  while {[llength $frontier] && $depth < 10} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach it [$net getITerms] {
        if {![$it isOutputSignal]} continue
        set driver [$it getInst]
        set dname [$driver getName]
        if {[info exists seen($dname)]} continue
        set seen($dname) 1
        set master [[$driver getMaster] getName]
        if {$master eq "mtp_tile" || [[$driver getMaster] isBlock]} continue
        if {[sequential $driver]} {
          if {[string match "u_req_arbiter.*" $dname]} { add_target $dname $rx $ry }
          continue
        }
        add_target $dname $rx $ry
        foreach dit [$driver getITerms] { if {[$dit isInputSignal]} { lappend next [$dit getNet] } }
      }
    }
    set frontier $next
    incr depth
  }
}
puts "request register bits: $regs, cone cells: [array size count]"

# clock gates of the moved flops go to their flops' mean target
array set gx {}; array set gy {}; array set gn {}
foreach name [array names count] {
  set inst [$block findInst $name]
  if {![sequential $inst]} continue
  set tx [expr {$sumx($name) / $count($name)}]; set ty [expr {$sumy($name) / $count($name)}]
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
  foreach it [[$clk getNet] getITerms] {
    if {[$it isOutputSignal] && [string match "ICG*" [[[$it getInst] getMaster] getName]]} {
      set g [[$it getInst] getName]
      set gx($g) [expr {[info exists gx($g)] ? $gx($g) + $tx : $tx}]
      set gy($g) [expr {[info exists gy($g)] ? $gy($g) + $ty : $ty}]
      incr gn($g)
    }
  }
}
puts "clock gates: [array size gn]"

set pull [expr {[info exists ::env(PROBE_PULL)] ? $::env(PROBE_PULL) : 1.0}]
set moved 0; set distance 0.0
if {$moving} {
  foreach name [array names count] {
    set inst [$block findInst $name]
    if {[$inst isFixed]} continue
    if {[string match "BUF*" [[$inst getMaster] getName]]} continue
    lassign [center $inst] cx cy
    set tx [expr {int($cx + $pull * ($sumx($name) / $count($name) - $cx))}]; set ty [expr {int($cy + $pull * ($sumy($name) / $count($name) - $cy))}]
    set distance [expr {$distance + (abs($tx-$cx)+abs($ty-$cy))/double($dbu)}]
    set b [$inst getBBox]
    $inst setLocation [expr {$tx - ([$b xMax]-[$b xMin])/2}] [expr {$ty - ([$b yMax]-[$b yMin])/2}]
    incr moved
  }
  foreach g [array names gn] {
    set inst [$block findInst $g]
    set b [$inst getBBox]
    $inst setLocation [expr {int($gx($g)/$gn($g)) - ([$b xMax]-[$b xMin])/2}] [expr {int($gy($g)/$gn($g)) - ([$b yMax]-[$b yMin])/2}]
    incr moved
  }
}
puts [format "moved %d cells, %.0f um in all" $moved $distance]

detailed_placement
puts "legalized"
repair_design
detailed_placement
puts "repaired and legalized"
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_worst_slack -max
report_tns
report_checks -path_delay max -to [get_pins -quiet -of_objects [get_cells -quiet {u_req_arbiter.req_addr*}] -filter "direction==input"] -format end -group_path_count 5
report_checks -path_delay max -to [get_pins -quiet -of_objects [get_cells -quiet {u_req_arbiter.g_tile_buffer*}] -filter "direction==input"] -format end -group_path_count 5
