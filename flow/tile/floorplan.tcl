# Tile keep-outs and scan flops

source $::env(MTP_ROOT)/flow/tile/grid.tcl

# M6 bands left to the top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach band [tile_grid::m6_bands [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] {
  lassign $band y0 y1
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($y0 * $dbu)}] [$die xMax] [expr {round($y1 * $dbu)}]
  puts [format "M6 band %.3f to %.3f um" $y0 $y1]
}

source $::env(MTP_ROOT)/flow/scripts/scan_swap.tcl
