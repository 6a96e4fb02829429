# Placed timing at SS with the project's constraints, and the placement figures
# (the sta:: commands answer in seconds)

read_db $::env(REPORT_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(MTP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { incr by_vt($vt) }
}

set report $::env(REPORTS_DIR)/timing_placed.rpt
set channel [open $report w]
foreach out [list stdout $channel] {
  puts $out "design $::env(DESIGN_NAME) at [file tail $::env(REPORT_ODB)]"
  puts $out [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $out [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $out [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
  puts $out [format "cells %d" $cells]
  puts $out [format "scan_flops %d" $flops]
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "slvt_pct %.1f" [expr {100.0 * $by_vt(SL) / max($cells, 1)}]]
}
close $channel

sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
puts "Worst register to register paths"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "Report: $report"
