# Top pins: network north, AXI4-Lite west, clock, reset and test south

source $::env(MTP_ROOT)/flow/top/plan.tcl
source $::env(MTP_ROOT)/flow/scripts/pin_row.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster mtp_tile]
array set plan [top_plan::derive [expr {[$tile getWidth] / double($dbu)}] [expr {[$tile getHeight] / double($dbu)}]]
set placed {}

# Network ports over the north channel, requests west of responses
set request [pin_row::ports {req_valid req_ready req_op req_tag req_addr req_data}]
set response [pin_row::ports {rsp_valid rsp_ready rsp_full rsp_fail rsp_tag rsp_addr rsp_data}]
set names [concat $request {"" "" "" "" "" "" "" ""} $response]
pin_row::place $names north M5 $top_plan::edge [expr {$plan(die_width) - $top_plan::edge}]
lappend placed {*}$request {*}$response

# AXI4-Lite on the west edge of the spine, its clock and reset in the middle
set axi_write [pin_row::ports {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp}]
set axi_clock [pin_row::ports {aclk aresetn}]
set axi_read [pin_row::ports {s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}]
set names [concat $axi_read {"" ""} $axi_clock {"" ""} $axi_write]
pin_row::place $names west M4 $plan(spine_y) [expr {$plan(spine_y) + $plan(spine_height)}]
lappend placed {*}$axi_write {*}$axi_clock {*}$axi_read

# Clock, reset and test ports in the three channels of the south row
# clk enters at the die's centre, in the middle channel, and each outer
# channel carries the chains of the tiles on both sides of it.
proc channel_span {plan_list west_column} {
  array set plan $plan_list
  set x0 [expr {$plan(column_x,$west_column) + $plan(tile_width) + 1.0}]
  set x1 [expr {$plan(column_x,[expr {$west_column + 1}]) - 1.0}]
  return [list $x0 $x1]
}
proc chain_ports {groups} {
  set names {}
  foreach group $groups {
    for {set k 0} {$k < 4} {incr k} {
      lappend names "scan_in\[[expr {4 * $group + $k}]\]" "scan_out\[[expr {4 * $group + $k}]\]"
    }
  }
  return $names
}
set west_channel [chain_ports {0 4 1 5}]
set east_channel [chain_ports {2 6 3 7}]
set centre_west {rst_n test_mode scan_en}
set centre_east {}
for {set index 32} {$index <= 40} {incr index} {
  set list [expr {$index < 36 ? "centre_west" : "centre_east"}]
  lappend $list "scan_in\[$index\]" "scan_out\[$index\]"
}
lassign [channel_span [array get plan] 0] x0 x1
pin_row::place $west_channel south M5 $x0 $x1
lassign [channel_span [array get plan] 2] x0 x1
pin_row::place $east_channel south M5 $x0 $x1
lassign [channel_span [array get plan] 1] x0 x1
set centre $plan(centre_x)
pin_row::place [concat $centre_west {""}] south M5 $x0 [expr {$centre - 0.5}]
pin_row::place {clk} south M5 [expr {$centre - 0.2}] [expr {$centre + 0.2}]
pin_row::place [concat {""} $centre_east] south M5 [expr {$centre + 0.5}] $x1
lappend placed {*}$west_channel {*}$east_channel {*}$centre_west {*}$centre_east clk

pin_row::check_all_placed $placed
puts "Top pins: [llength $placed] placed"
