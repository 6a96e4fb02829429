# Top: timing repair on the routed database
#
# Repair works on the extracted parasitics of the final database, with
# setup judged at SS and hold at FF in one session, so a hold buffer never
# takes a slow path's slack. Only new and resized cells are placed again,
# and only their nets, the nets whose pins changed and the few nets whose
# wires were left cut on a pin are routed again; every other cell and wire
# stays where it is.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Global routes with the top's layer set-up and the tiles' abstract for
# global routing; the full abstract is back for detailed routing when it
# returns. On a routed database the router leaves every net that holds a
# wire alone and counts its wire as an obstruction (on the routed tile it
# routed none of 27,485 wired nets, and their wires took 59%, 53% and 35%
# of M2, M3 and M4, runs/top-route.rst, R25), so only the nets without
# wires get new guides.
proc route_all_globally {args} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  source $::env(MTP_ROOT)/flow/top/grt_start.tcl
  source $::env(MTP_ROOT)/flow/top/tile_abstract.tcl
  tile_abstract::for_global_routing
  global_route -allow_congestion {*}$args
  tile_abstract::for_detailed_routing
}

# Constraints on the built tree
# Port budgets follow the tree only with ::clock_tree_built set, as in the
# repair after the tree; without it the input budgets read 400 ps short.
set ::clock_tree_built 1
source $::env(MTP_SDC)

# Parasitics
# Unchanged nets keep their extracted parasitics, and nets that the repair
# changes get placement estimates. The source is set without estimating:
# estimate_parasitics -placement before read_spef stops repair_design with
# EST-0104, and estimates from incremental global routes stopped a trial
# with RSZ-0074 on a net that they had not routed. With no source at all,
# a changed net loses its wire and reads faster than it is.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(MTP_ROOT)/flow/scripts/clock_wires.tcl
::est::set_parasitics_src placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_drv_before.rpt

# Cells and connections before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A cell whose master keeps its size and pin shapes (a Vt swap) keeps its
# place and its wires. R24f routed the nets of such cells again, and some
# came back four times longer round the crowded spine (runs/top-route.rst).
proc footprint {master} {
  set name [$master getName]
  if {![dict exists $::footprints $name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      set box [$mterm getBBox]
      lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set ::footprints $name [list [$master getWidth] [$master getHeight] {*}[lsort -index 0 $pins]]
  }
  return [dict get $::footprints $name]
}
set footprints {}

remove_fillers
array set before_cell {}
foreach inst [$block getInsts] {
  set before_cell([$inst getName]) [footprint [$inst getMaster]]
  set before_master([$inst getName]) [[$inst getMaster] getName]
}
array set before_net {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set before_net([$net getName]) [net_pins $net]
}

# Global routes before the first move
# A session whose slew repair changes nothing reaches the setup repair
# with no global routes, and its first resize then crashed (signal 11 in
# grt::GlobalRouter::addDirtyNet, from odb::dbInst::swapMaster, on R24l
# twice at the same move); R24i's crash in the buffer-removal move, also
# inside the global router (GlobalRouter::getPinGridPositions), came after
# a slew repair that inserted no buffer. With ECO_GLOBAL_ROUTE_FIRST at 1
# the global router runs before any repair, which sets up its grid before
# the first move; the repair still reads the extracted parasitics and
# placement estimates for the nets it changes (runs/top-route.rst, R24m).
# It runs ahead of the slew repair, since setting the parasitics source
# again after a slew repair that changed nets stopped R33's ECO with
# EST-0104 (inconsistent parasitics state).
if {$::env(ECO_GLOBAL_ROUTE_FIRST)} {
  route_all_globally
  ::est::set_parasitics_src placement
}

# Slew and capacitance
# Repair buffers a net that misses on its extracted wire, but places the
# buffers by its own estimate of the wire. On R24e the nets that missed
# after the first round had 2.2 times their estimated wire capacitance
# (median; 2.5 at the upper quartile, 5.4 at most), since they were routed
# round the crowded channels, so a later round scales the estimate's
# resistance and capacitance by ECO_WIRE_SCALE while it buffers, and sets
# the kit's figures back for the timing repair.
set wire_scale $::env(ECO_WIRE_SCALE)
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_found [regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $rc_file] -> wire_r wire_c]
close $rc_file
if {!$rc_found} {
  error "ECO: no set_wire_rc -signal line in $::env(PLATFORM_DIR)/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$wire_r * $wire_scale}] -capacitance [expr {$wire_c * $wire_scale}]
puts "Repair estimates signal wires at [expr {$wire_r * $wire_scale}] kohm/um and [expr {$wire_c * $wire_scale}] fF/um"
repair_design -slew_margin 5 -cap_margin 5
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(MTP_ROOT)/flow/scripts/clock_wires.tcl
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_drv_after.rpt

# Setup at SS, then hold at FF
# The kit's HB delay cells mend a hold miss with one cell, as in the repair
# after the tree (flow/scripts/cts_repair.tcl).
# The last round keeps every buffer in its setup repair: on R24h a fourth
# round crashed in the buffer-removal move (signal 11 in
# rsz::UnbufferMove, R24i, runs/top-route.rst).
set setup_options {}
if {$::env(ECO_SKIP_BUFFER_REMOVAL)} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_buffer_percent 10 \
  {*}$setup_options -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# A hold buffer may keep ECO_HOLD_SETUP_MARGIN of setup slack at SS on
# the estimates. In R24g a delay cell on a net that its routing then
# doubled left setup at -163.5 ps where the estimate had +5 ps
# (runs/top-route.rst).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
  -max_buffer_percent 20 -verbose

puts "After repair, on placement estimates for the changed nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Legalization around the fixed cells
set changed_cells {}
set locked {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same_footprint [expr {[info exists before_cell($name)] && $before_cell($name) eq [footprint [$inst getMaster]]}]
  if {$same_footprint && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$same_footprint} {
    lappend changed_cells $inst
  }
  if {$same_footprint && [[$inst getMaster] getName] ne $before_master($name)} {
    incr swapped
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}

foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed_cells] cells new or resized, $swapped cells swapped in place, [dict size $reroute] nets to route again"

write_db [file rootname $::env(ECO_OUT)]_placed.odb

# New global routes
# The incremental router stopped the repair with GRT-0703 (no segment
# reaches a moved pin), both from the guides kept in the database and from
# fresh routes, so global routing runs once the repair is done. It routes
# the nets that lost their wires above against the wires of all the
# others; detailed routing then routes them along their guides and leaves
# the other wires as they are.
route_all_globally -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Nets with a wire end on a pin at a gcell edge
# Detailed routing cuts wires where a worker's box ends, and the routed
# database keeps some of those cut ends on a pin, a few nm short of its
# access points. A later worker whose box ends on that line holds the end
# but no access point, and stops with DRT-1231 on a net that the repair
# never touched. Such nets lose their wires here and are routed again
# from their pins (ECO detailed routing, in the top's routing record).
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set decoder [odb::dbWireDecoder]
set cut_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set ends {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      if {$extension == 0 && ([lsearch -sorted -integer $grid_x $x] >= 0 || [lsearch -sorted -integer $grid_y $y] >= 0)} {
        lappend ends $layer $x $y
      }
    }
  }
  if {[llength $ends] == 0} continue
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer box
      lappend shapes [list $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
  set pin ""
  foreach {layer x y} $ends {
    foreach shape $shapes {
      lassign $shape pin_layer x0 y0 x1 y1 name
      if {$pin_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set pin "$name ([$layer getName] $x $y)"
        break
      }
    }
    if {$pin ne ""} break
  }
  if {$pin ne ""} {
    puts "ECO: wire of [$net getName] cut on $pin"
    odb::dbWire_destroy $wire
    incr cut_nets
  }
}
puts "ECO: $cut_nets more nets with a wire cut on a pin at a gcell edge"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Parasitics of the repaired top
# The database is written before extraction, which drops the router's
# min-area patches (R24e lost them: 30,354 Min_Area markers on M2 in
# sign-off's routing check).
write_db $::env(ECO_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(ECO_OUT)].spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(ECO_OUT)].spef
}
puts "After routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
