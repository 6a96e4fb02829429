# Checks that stop the flow: constraints, macros and supplies of a placed database

read_db $::env(CHECK_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set failures {}

# Constraints
# Every warning while reading the SDC counts, an object that matches
# nothing (STA-0366 and the like) above all.
sta::redirect_string_begin
read_sdc $::env(MTP_SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
    lappend failures "sdc: $line"
  }
}

# A level whose chains are stitched on the built clock tree has every scan
# input open before then, and each one counts as an unconstrained
# endpoint. Those are set aside only while no chain is stitched at all,
# and with them the top's scan_out ports, which the placed tile's model
# leaves without a path until the tile's own chains are stitched.
set open_scan_inputs {}
set stitched_scan_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI"
  } else {
    incr stitched_scan_inputs
  }
}
set unstitched [expr {[llength $open_scan_inputs] && !$stitched_scan_inputs}]
set open_scan_inputs [lsort $open_scan_inputs]

sta::redirect_string_begin
check_setup -verbose
set setup_messages [string trim [sta::redirect_string_end]]
set setup_lines {}
set open_scan_outputs 0
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] eq ""} continue
  if {$unstitched} {
    if {[lsearch -sorted -exact $open_scan_inputs [string trim $line]] >= 0} continue
    if {[regexp {^scan_out\[\d+\]$} [string trim $line]]} {
      incr open_scan_outputs
      continue
    }
  }
  lappend setup_lines $line
}
if {$unstitched} {
  set open_count [expr {[llength $open_scan_inputs] + $open_scan_outputs}]
  set setup_lines [lsearch -all -inline -not -regexp $setup_lines "There are $open_count unconstrained endpoints"]
  puts "Scan inputs: [llength $open_scan_inputs] open, and $open_scan_outputs scan_out ports without a path, until the chains are stitched"
}
foreach line [lrange $setup_lines 0 20] {
  lappend failures "check_setup: $line"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}

# The platform gives M8 and M9 no resistance, which stops the grid check
# (PSM-0021); these are the extraction rules' values. Before legalization
# the cells' rail pins sit off the rows, so only the grid itself is
# checked then.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The top has no supply pins: its bumps feed the M9 straps.
set grid_options [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set net_options $grid_options
  if {![llength [$net getBTerms]]} {
    lappend net_options -dont_require_terminals
  }
  if {[catch {check_power_grid -net [$net getName] {*}$net_options} message]} {
    lappend failures "check_power_grid [$net getName]: $message"
  }
}

# Legal placement
if {$::env(CHECK_LEGAL)} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
}

# Verdict
puts "Flow checks of [file tail $::env(CHECK_ODB)]: [llength $macros] macros, [llength [$block getInsts]] instances"
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "flow checks: [llength $failures] failures"
}
puts "Flow checks passed"
