# Tile views for the top: the abstract LEF (VIEW_LEF) with the M6 bands
# open, and the timing model VIEW_NAME of the corner whose Liberty is
# loaded. A database with its SPEF beside it (the routed tile) is timed
# with those parasitics, any other with placement estimates; VIEW_CLOCK
# says whether the clock is ideal (before the tree) or propagated.

file mkdir $::env(VIEW_DIR)
read_db $::env(ABSTRACT_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(MTP_SDC)
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {$::env(VIEW_CLOCK) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts source latency into the model
set name mtp_tile_$::env(VIEW_NAME)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
source $::env(MTP_ROOT)/flow/scripts/model_slew_limit.tcl
limit_model_input_slew $::env(VIEW_DIR)/$name.lib 320
puts "Model: $::env(VIEW_DIR)/$name.lib"

# Every used layer is blocked over the whole die, then the M6 obstruction is
# cut back to the rows between the bands, so the top can route through the
# bands. write_abstract_lef blocks the block's bounding box, which stops at
# the tile's lowest metal (the M5 straps end at y = 1.057) instead of the die
# edge, and the top's detailed router ran its own wires through that strip.
set lef_file $::env(VIEW_DIR)/$::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[llength $bands] != 3} {
  error "abstract.tcl: expected 3 M6 bands in the tile, found [llength $bands]"
}
set m6_rects {}
set y 0.0
foreach band [lsort -real -index 0 $bands] {
  lassign $band y0 y1
  lappend m6_rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $y $width $y0]
  set y $y1
}
lappend m6_rects [format "      RECT 0.000 %.3f %.3f %.3f ;" $y $width $height]
set die_rect [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]

set channel [open $lef_file r]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set in_obs 0
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend output $line
    if {$layer eq "M6"} {
      lappend output {*}$m6_rects
      set replaced 1
    } else {
      lappend output $die_rect
    }
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*(RECT|POLYGON)} $line]} continue
  lappend output $line
}
if {!$replaced} {
  error "abstract.tcl: the abstract has no M6 obstruction to cut"
}
set channel [open $lef_file w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "Abstract: $lef_file with [llength $bands] open M6 bands"
