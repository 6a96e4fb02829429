# Top outline from the tile's size and the bands of the plan

source $::env(MTP_ROOT)/flow/top/plan.tcl

set tile [[ord::get_db] findMaster mtp_tile]
if {$tile eq "NULL"} {
  error "size.tcl: no mtp_tile master; the tile abstract is missing"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
array set plan [top_plan::derive [expr {[$tile getWidth] / double($dbu)}] [expr {[$tile getHeight] / double($dbu)}]]

set margin $top_plan::margin
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $plan(die_width) $plan(die_height)]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$plan(die_width) - $margin}] [expr {$plan(die_height) - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "Top size: die %.2f x %.2f um from tiles of %.2f x %.2f um" \
  $plan(die_width) $plan(die_height) $plan(tile_width) $plan(tile_height)]
