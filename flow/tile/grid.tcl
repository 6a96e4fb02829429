# Tile grid and keep-out geometry, shared by the pin, blockage and grid scripts

namespace eval tile_grid {
  # M5 straps, vertical, as VDD and VSS pairs
  variable m5_strap_width 0.12
  variable m5_strap_spacing 0.072
  variable m5_strap_pitch 5.4
  variable m5_strap_offset 0.300

  # M6 straps, horizontal, the supply pins of the tile
  variable m6_strap_width 0.288
  variable m6_strap_spacing 0.096
  variable m6_strap_pitch 5.4
  variable m6_strap_offset 0.513

  # M6 bands left to the top
  # Three full-width bands hold at least a third of the tile's M6 tracks
  # (die height, margins included, as the top sees them), each centred in
  # one third of that height.
  variable m6_band_count 3
  variable m6_band_share [expr {1.0 / 3.0}]
  variable m6_pitch 0.064
  variable m6_offset 0.016

  # Band edges in microns, bottom to top, on M6 track boundaries
  proc m6_bands {die_y0 die_y1} {
    variable m6_band_count
    variable m6_band_share
    variable m6_pitch
    variable m6_offset
    set height [expr {$die_y1 - $die_y0}]
    set tracks [expr {int(floor($height / $m6_pitch))}]
    set band_tracks [expr {int(ceil($tracks * $m6_band_share / $m6_band_count))}]
    set bands {}
    for {set i 0} {$i < $m6_band_count} {incr i} {
      set centre [expr {$die_y0 + $height * (2 * $i + 1) / (2.0 * $m6_band_count)}]
      set first [expr {int(round(($centre - $m6_offset) / $m6_pitch - $band_tracks / 2.0))}]
      set y0 [expr {$m6_offset + $first * $m6_pitch - $m6_pitch / 2.0}]
      set y1 [expr {$y0 + $band_tracks * $m6_pitch}]
      lappend bands [list $y0 $y1]
    }
    return $bands
  }
}
