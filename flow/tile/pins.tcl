# Tile pins, all on the north edge on M5

source $::env(MTP_ROOT)/flow/tile/grid.tcl
source $::env(MTP_ROOT)/flow/scripts/pin_row.tcl

# Pin order, west to east
# The clock and test pins sit at the centre, flanked by the operands,
# because the bank logic that drives iss_a and iss_b lies under the middle
# of the tile column. Results and status go west of it, toward the
# scheduler side of the spine, and the network ports take the east half.
set groups {
  {sts_cnt_full sts_retry sts_busy sts_reqq_free}
  {wb_npc_valid wb_npc_entry wb_npc_pc wb_npc_done wb_npc_stop wb_done_valid wb_done_entry
   wb_reg_valid wb_reg_entry wb_reg_rd wb_reg_data wb_reg_load wb_reg_done wb_rsp_ret}
  {iss_valid iss_entry iss_op iss_rd iss_wait iss_imm iss_pc iss_a}
  {clk rst_n test_mode scan_en scan_in scan_out}
  {iss_b}
  {mrsp_valid mrsp_data mrsp_addr mrsp_tag mrsp_full mrsp_fail}
  {mreq_valid mreq_addr mreq_data mreq_kind mreq_tag mreq_credit}
}
set group_gap {"" "" "" ""}
set names {}
set placed {}
foreach group $groups {
  if {[llength $names]} { lappend names {*}$group_gap }
  set ports [pin_row::ports $group]
  lappend names {*}$ports
  lappend placed {*}$ports
}
pin_row::check_all_placed $placed

# No pin in line with an M5 supply strap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set clearance 0.096
set pair [expr {2 * $tile_grid::m5_strap_width + $tile_grid::m5_strap_spacing}]
set keep_out {}
for {set x [expr {$core_x0 + $tile_grid::m5_strap_offset}]} {$x < $core_x1} {set x [expr {$x + $tile_grid::m5_strap_pitch}]} {
  lappend keep_out [list [expr {$x - $clearance}] [expr {$x + $pair + $clearance}]]
}

set step [pin_row::place $names north M5 [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}] $keep_out]
puts "Tile pins: [llength $placed] on the north edge, [format %.2f $step] free M5 tracks a slot"
