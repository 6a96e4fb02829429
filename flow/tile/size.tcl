# Tile outline from the synthesized area

# The scan swap after the floorplan grows every DFFHQN to its SDFH twin,
# so that growth is counted here to keep the placed utilization on target.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect $::env(TILE_ASPECT)
set core_area [expr {($cell_area + $scan_growth) / $utilization}]

# Rows come in pairs so that the rails alternate evenly, and the width is
# a whole number of sites.
set row_pair 0.54
set site 0.054
set height [expr {$row_pair * round(sqrt($core_area / $aspect) / $row_pair)}]
set width [expr {$site * ceil($core_area / $height / $site)}]
set margin 1.08
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Tile size: cells %.1f um2, scan growth %.1f um2, core %.2f x %.2f um (%.2f:1) at %.1f%%" \
  $cell_area $scan_growth $width $height [expr {$width / $height}] \
  [expr {100.0 * ($cell_area + $scan_growth) / ($width * $height)}]]
