# Cell count of the synthesized netlist: cells, flops, area and Vt shares

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

set cells 0
set flops 0
set macros 0
set area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { incr by_vt($vt) }
}

set report [open $::env(REPORTS_DIR)/cell_count.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "design %s" $::env(DESIGN_NAME)]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "flops %d" $flops]
  puts $channel [format "macros %d" $macros]
  puts $channel [format "area_um2 %.1f" $area]
  foreach vt {L R SL} {
    puts $channel [format "vt_%s_pct %.1f" $vt [expr {100.0 * $by_vt($vt) / max($cells, 1)}]]
  }
}
close $report
