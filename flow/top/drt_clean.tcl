# Top: routing again the nets at detailed routing's last violations
#
# Detailed routing stops at its iteration cap with violations left in a
# few crowded strips. This stage keeps every cell and every other wire, takes the wires off
# the signal and clock nets that the router's last report names, and off
# the signal nets with a wire shape inside a violation's box grown by
# CLEAN_MARGIN um, routes them globally on their own against the wires
# that stay, and lets detailed routing route them along the new guides
# with CLEAN_DRT_ITERATIONS iterations of its own. Supply nets keep their
# shapes.
#
# The global and detailed routing of the chosen nets follows
# flow/top/eco_reroute.tcl, which chose its nets by wire length and is
# kept outside the flow.
#
# Inputs: CLEAN_ODB (the routed database), CLEAN_DRC (the router's last
# report), CLEAN_OUT (the database written), CLEAN_MARGIN, and
# CLEAN_DRT_ITERATIONS.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLEAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(CLEAN_MARGIN) * $dbu)}]

# Violations of the report: the nets named and the boxes
set named {}
set boxes {}
set report [open $::env(CLEAN_DRC)]
set count 0
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr count
  } elseif {[regexp {^\s*srcs:} $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set named [string map {\\ ""} $name] 1
    }
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  } elseif {[string trim $line] ne ""} {
    close $report
    error "drt_clean: unread line in $::env(CLEAN_DRC): $line"
  }
}
close $report
if {$count == 0 || $count != [llength $boxes]} {
  error "drt_clean: $count violations and [llength $boxes] boxes in $::env(CLEAN_DRC)"
}

# A wire segment or via of the net inside one of the grown boxes: the
# decoder gives each path's points in order, and two points in a row span
# a segment (a point alone stands for a via)
proc in_boxes {wire boxes} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set last {}
      continue
    }
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } else {
      continue
    }
    if {$last eq {}} {
      set last [list $x $y]
    }
    lassign $last lx ly
    set sx0 [expr {min($x, $lx)}]; set sx1 [expr {max($x, $lx)}]
    set sy0 [expr {min($y, $ly)}]; set sy1 [expr {max($y, $ly)}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
        return 1
      }
    }
    set last [list $x $y]
  }
  return 0
}

set selected {}
set by_name 0
set by_box 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [string map {\\ ""} [$net getName]]
  if {[dict exists $named $name]} {
    incr by_name
  } elseif {$type eq "SIGNAL" && [in_boxes $wire $boxes]} {
    incr by_box
  } else {
    continue
  }
  lappend selected $net
}
puts "drt_clean: $count violations, [dict size $named] nets named; $by_name named nets and $by_box nets in the boxes to route again"
if {[llength $selected] == 0} {
  error "drt_clean: no net to route again"
}

foreach net $selected {
  odb::dbWire_destroy [$net getWire]
  grt::add_net_to_route $net
}
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(MTP_ROOT)/flow/top/grt_start.tcl
source $::env(MTP_ROOT)/flow/top/tile_abstract.tcl
tile_abstract::for_global_routing
global_route -verbose
tile_abstract::for_detailed_routing
foreach net $selected {
  if {[llength [$net getGuides]] == 0} {
    error "drt_clean: no guide for [$net getName]"
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/drt_clean_drc.rpt \
  -droute_end_iter $::env(CLEAN_DRT_ITERATIONS) -drc_report_iter_step 1 -verbose 1
write_db $::env(CLEAN_OUT)
