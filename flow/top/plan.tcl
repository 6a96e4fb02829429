# Top floorplan geometry, derived from the tile's size
#
# Bands from south to north: the south tile row (R0), a channel, the spine,
# a channel, the north tile row (MX, port edge facing the spine) and the
# north channel that holds the network port registers. Four tile columns
# stand side by side with a channel between them.

namespace eval top_plan {
  variable channel 12.0
  variable edge 6.0
  variable macro_halo 6.0
  variable bank_height 84.0
  variable bank_gap 24.0
  variable centre_gap 14.0
  variable spine [expr {$bank_height + 2 * $macro_halo}]
  variable x_pitch 0.048
  variable y_pitch 0.27

  proc snap {value pitch} {
    return [expr {$pitch * round($value / $pitch)}]
  }
  proc snap_up {value pitch} {
    return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
  }

  # Every position below in microns, lower-left corners
  proc derive {tile_width tile_height} {
    variable channel
    variable edge
    variable spine
    variable macro_halo
    variable x_pitch
    variable y_pitch
    variable plan
    set plan(tile_width) $tile_width
    set plan(tile_height) $tile_height
    set plan(die_width) [snap [expr {2 * $edge + 4 * $tile_width + 3 * $channel}] $x_pitch]
    set plan(die_height) [snap [expr {2 * $tile_height + 3 * $channel + $spine}] $y_pitch]
    for {set column 0} {$column < 4} {incr column} {
      set plan(column_x,$column) [snap [expr {$edge + $column * ($tile_width + $channel)}] $x_pitch]
    }
    set plan(south_row_y) 0.0
    set plan(spine_y) [snap [expr {$tile_height + $channel}] $y_pitch]
    set plan(north_row_y) [snap_up [expr {$plan(die_height) - $channel - $tile_height}] $y_pitch]
    set plan(bank_y) [snap [expr {$plan(spine_y) + $macro_halo}] $y_pitch]
    set plan(centre_x) [expr {$plan(die_width) / 2.0}]
    return [array get plan]
  }
}
