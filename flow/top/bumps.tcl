# Bump array: one 50 um grid over the whole block, VDD and VSS alternating

namespace eval bumps {
  variable pitch 50.0
  variable pad 16.0

  # Centres along one side, the array centred on the die
  proc centres {length} {
    variable pitch
    variable pad
    set count [expr {int(floor(($length - $pad) / $pitch)) + 1}]
    set first [expr {($length - ($count - 1) * $pitch) / 2.0}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} { lappend positions [expr {$first + $i * $pitch}] }
    return $positions
  }
  proc columns {width} { return [centres $width] }
  proc rows {height} { return [centres $height] }

  # Checkerboard: VDD where the column and row indices add up even
  proc net {column row} {
    return [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
  }
}
