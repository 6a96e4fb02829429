# Tiles and SRAMs placed by the data flow
#
# Macros are found by their masters and numbered by the index in their
# instance names (g_tile[g], g_bank[g], g_icache[d], g_tag[t]).

source $::env(MTP_ROOT)/flow/top/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} { set index 0 }
    lappend found [list $index $inst]
  }
  return [lsort -integer -index 0 $found]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put {inst x y orientation} {
  set x [top_plan::snap $x $top_plan::x_pitch]
  set y [top_plan::snap $y $top_plan::y_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

lassign [size_of mtp_tile] tile_width tile_height
array set plan [top_plan::derive $tile_width $tile_height]

# Tiles
# Groups 0 to 3 form the north row, mirrored so that their port edge faces
# the spine, and groups 4 to 7 the south row. Column j holds groups j and
# j + 4.
set tiles [macros_of mtp_tile]
if {[llength $tiles] != 8} {
  error "macros.tcl: expected 8 tiles, found [llength $tiles]"
}
foreach tile $tiles {
  lassign $tile group inst
  set column [expr {$group % 4}]
  if {$group < 4} {
    put $inst $plan(column_x,$column) $plan(north_row_y) MX
  } else {
    put $inst $plan(column_x,$column) $plan(south_row_y) R0
  }
}

# Centre of the spine: scheduler SRAM and tags in one column at the die's
# centre, the pick and fetch logic on both sides of it, and a stack of two
# cache data macros on each side of that logic, pins facing inward. The
# macro pins are all on the west edge, so MY turns a west macro's pins east.
lassign [size_of fakeram_256x64] cache_width cache_height
lassign [size_of fakeregfile_128x64] sched_width sched_height
lassign [size_of fakeram7_64x21] tag_width tag_height
set centre $plan(centre_x)
set column_half [expr {max($sched_width, $tag_width) / 2.0}]
set cluster_half [expr {$column_half + $top_plan::centre_gap + $cache_width}]
set caches [macros_of fakeram_256x64]
if {[llength $caches] != 4} {
  error "macros.tcl: expected 4 cache data macros, found [llength $caches]"
}
foreach cache $caches {
  lassign $cache index inst
  set y [expr {$plan(bank_y) + ($index % 2) * $cache_height}]
  if {$index < 2} {
    put $inst [expr {$centre - $cluster_half}] $y MY
  } else {
    put $inst [expr {$centre + $cluster_half - $cache_width}] $y R0
  }
}

set sched [macros_of fakeregfile_128x64]
if {[llength $sched] != 1} {
  error "macros.tcl: expected 1 scheduler SRAM, found [llength $sched]"
}
set sched_y [expr {$plan(bank_y) + $top_plan::bank_height - $sched_height}]
put [lindex $sched 0 1] [expr {$centre - $sched_width / 2.0}] $sched_y R0

set tags [macros_of fakeram7_64x21]
if {[llength $tags] != 2} {
  error "macros.tcl: expected 2 tag macros, found [llength $tags]"
}
set tag_y $sched_y
foreach tag $tags {
  set tag_y [expr {$tag_y - $top_plan::macro_halo - $tag_height}]
  put [lindex $tag 1] [expr {$centre - $tag_width / 2.0}] $tag_y R0
}

# Banks
# Each column's two banks sit under it with the bank logic between them,
# pins facing that logic: the north tile's bank (group j) on the west side
# mirrored, the south tile's (group j + 4) on the east. The pairs of the
# two middle columns move outward to leave a band of logic, centre_band
# wide, between them and the centre cluster: the scheduler's per-stream
# registers and the fetch unit sit there, inside the walls that the two
# pairs form, since the banks close M1 to M4 over most of the spine's
# height.
lassign [size_of fakeram_256x128] bank_width bank_height
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} {
  error "macros.tcl: expected 8 banks, found [llength $banks]"
}
set pair_half [expr {$bank_width + $top_plan::bank_gap / 2.0}]
set clearance [expr {$cluster_half + $top_plan::centre_band + $pair_half}]
foreach bank $banks {
  lassign $bank group inst
  set column [expr {$group % 4}]
  set pair_centre [expr {$plan(column_x,$column) + $tile_width / 2.0}]
  if {$pair_centre < $centre} {
    set pair_centre [expr {min($pair_centre, $centre - $clearance)}]
  } else {
    set pair_centre [expr {max($pair_centre, $centre + $clearance)}]
  }
  if {$group < 4} {
    put $inst [expr {$pair_centre - $pair_half}] $plan(bank_y) MY
  } else {
    put $inst [expr {$pair_centre + $pair_half - $bank_width}] $plan(bank_y) R0
  }
}

puts [format "Top macros: die %.2f x %.2f um, tiles %.2f x %.2f um, spine at %.2f" \
  $plan(die_width) $plan(die_height) $tile_width $tile_height $plan(spine_y)]
