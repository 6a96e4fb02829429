# Top floorplan geometry, derived from the tile's size
#
# Bands from south to north: the south tile row (R0), a channel, the spine,
# a channel, the north tile row (MX, port edge facing the spine) and the
# north channel that holds the network port registers. Four tile columns
# stand side by side with a channel between them. The core sits one row
# pair inside the die, so that the outermost rails have room for their
# vias.

namespace eval top_plan {
  variable channel 12.0
  variable edge 6.0
  variable margin 1.08
  variable macro_halo 6.0
  variable bank_height 84.0
  variable bank_gap 24.0
  variable centre_gap 14.0
  variable centre_band 36.0
  variable x_pitch 0.048
  variable y_pitch 0.27

  proc snap {value pitch} {
    return [expr {$pitch * round($value / $pitch)}]
  }

  # Every position below in microns, lower-left corners. Positions go on
  # the row and M5 track grids and round down, so no channel grows past
  # its width.
  proc derive {tile_width tile_height} {
    variable channel
    variable edge
    variable margin
    variable macro_halo
    variable bank_height
    variable x_pitch
    variable y_pitch
    variable plan
    set channel_y [expr {$y_pitch * floor($channel / $y_pitch + 1e-6)}]
    set halo_y [expr {$y_pitch * floor($macro_halo / $y_pitch + 1e-6)}]
    set plan(tile_width) $tile_width
    set plan(tile_height) $tile_height
    set column_pitch [expr {$x_pitch * floor(($tile_width + $channel) / $x_pitch + 1e-6)}]
    for {set column 0} {$column < 4} {incr column} {
      set plan(column_x,$column) [expr {$edge + $column * $column_pitch}]
    }
    set plan(die_width) [snap [expr {$plan(column_x,3) + $tile_width + $edge}] $x_pitch]
    set plan(south_row_y) $margin
    set plan(spine_y) [expr {$margin + $tile_height + $channel_y}]
    set plan(bank_y) [expr {$plan(spine_y) + $halo_y}]
    set spine_top [expr {$plan(bank_y) + $bank_height + $halo_y}]
    set plan(north_row_y) [expr {$y_pitch * floor(($spine_top + $channel_y) / $y_pitch + 1e-6)}]
    set plan(spine_height) [expr {$plan(north_row_y) - $channel_y - $plan(spine_y)}]
    set plan(die_height) [expr {$plan(north_row_y) + $tile_height + $channel_y + $margin}]
    set plan(centre_x) [expr {$plan(die_width) / 2.0}]
    return [array get plan]
  }
}
