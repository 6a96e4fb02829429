# Pins spread evenly over the free routing tracks of one die edge

namespace eval pin_row {
  # Track positions of a layer across the edge, in microns
  proc tracks {layer_name side} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$side in {north south}} {
      set positions [$grid getGridX]
    } else {
      set positions [$grid getGridY]
    }
    return [lmap position $positions {expr {$position / double($dbu)}}]
  }

  # Place NAMES in order along SIDE between FIRST and LAST (microns along
  # the edge). An empty name leaves a slot free. Tracks inside any of the
  # KEEP_OUT intervals are skipped.
  proc place {names side layer first last {keep_out {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set free {}
    foreach position [tracks $layer $side] {
      if {$position < $first || $position > $last} continue
      set blocked 0
      foreach interval $keep_out {
        if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} { set blocked 1 }
      }
      if {!$blocked} { lappend free $position }
    }
    set slots [llength $names]
    set step [expr {[llength $free] / double(max($slots, 1))}]
    if {$step < 2} {
      error "pin_row: $slots pins on $side need [expr {2 * $slots}] free $layer tracks between $first and $last, found [llength $free]"
    }
    set length 0.192
    set width [expr {$layer eq "M4" || $layer eq "M5" ? 0.024 : 0.032}]
    for {set i 0} {$i < $slots} {incr i} {
      set name [lindex $names $i]
      if {$name eq ""} continue
      set along [lindex $free [expr {int(($i + 0.5) * $step)}]]
      switch $side {
        north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length] }
        south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width $length] }
        west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $length $width] }
        east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $length $width] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    return $step
  }

  # Port names of the listed buses and bits, in the listed order and by
  # bit index within a bus
  proc ports {bases} {
    set block [ord::get_db_block]
    set ordered {}
    foreach base $bases {
      set bits {}
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
          lappend bits [list -1 $name]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
          lappend bits [list $index $name]
        }
      }
      if {![llength $bits]} {
        error "pin_row: no port matches $base"
      }
      foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
      }
    }
    return $ordered
  }

  # Fail when a signal port was left out
  proc check_all_placed {placed} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[$bterm getName] ni $placed} {
        error "pin_row: port [$bterm getName] has no place"
      }
    }
  }
}
