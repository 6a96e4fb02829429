# Probe: the scheduler's registers held at the spine's centre in global placement
#
# A PRE_GLOBAL_PLACE_TCL for one run of the top's global placement in a
# flow variant of its own, from a copy of the base variant's
# 3_2_place_iop.odb and 2_floorplan.sdc (runs/top-route.rst, R33p):
#
#   make --eval='p: ; $(TOP_PLACE_ORFS) FLOW_VARIANT=trial \
#     PRE_GLOBAL_PLACE_TCL=$(MTP_ROOT)/flow/probes/sched_region.tcl \
#     TRIAL_X0=198 TRIAL_X1=290 TRIAL_Y0=83 TRIAL_Y1=178 do-3_3_place_gp' -f Makefile p
#
# It runs the flow's own hook, then puts every cell named u_sched.* but
# the AXI command unit's (u_sched.u_command.*) in a placement region of
# the given box in um; the global placer keeps a region's members inside
# it and holds other cells out of it by density.
source $::env(MTP_ROOT)/flow/top/place_start.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 $::env(TRIAL_X0)
set x1 $::env(TRIAL_X1)
set y0 $::env(TRIAL_Y0)
set y1 $::env(TRIAL_Y1)
set region [odb::dbRegion_create $block sched_centre]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region sched_centre]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_sched.*" $name] || [string match "u_sched.u_command.*" $name]} continue
  $group addInst $inst
  incr members
}
if {$members == 0} {
  error "sched_region.tcl: no scheduler cell found"
}
puts "Probe: $members scheduler cells in region ($x0, $y0) to ($x1, $y1)"
