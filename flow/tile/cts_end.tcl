# Tile clock tree: constraints on the built tree, scan chains, then repair
#
# The SDC is read again with the tree in place, so the port budgets count
# from the registers' mean clock arrival.

set ::clock_tree_built 1
source $::env(MTP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(MTP_ROOT)/flow/scripts/cts_scan.tcl
estimate_parasitics -placement

source $::env(MTP_ROOT)/flow/scripts/cts_repair.tcl

# Hold buffers
# Repair pads each hold miss with the largest HB cell. Each is brought
# down to the smallest HB that keeps the repair's margin at its output.
set hold_sizes [dict create]
foreach inst [get_cells hold*] {
  set cell [get_property $inst ref_name]
  if {![regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} $cell -> size vt]} continue
  set output [get_pins [get_full_name $inst]/Y]
  for {set smaller 1} {$smaller < $size} {incr smaller} {
    replace_cell $inst HB${smaller}xp67_ASAP7_75t_$vt
    if {[get_property $output slack_min] >= $::env(HOLD_SLACK_MARGIN) && [get_property $output slack_max] >= 0} break
  }
  if {$smaller == $size} {
    replace_cell $inst $cell
  }
  dict incr hold_sizes HB$smaller
}
puts "Hold buffers: [lmap {cell count} [dict get $hold_sizes] {list $cell $count}]"

# A smaller cell also loads its driver less, which can leave a few
# neighbouring endpoints below the margin.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
