# Top global routing: layer adjustment
#
# The kit's 0.25 on every layer is set at the floorplan and kept for the
# placer. The top's crowded gcells are in the channels between the tile
# rows and the spine and in the tiles' open M6 bands, where the broadcast
# buses run east-west with no cell or pin under them. The router had 0.15
# there and everywhere else from R15a to R24. On the placement made with
# the tile models' input slew limit it no longer converges at 0.15 (R25:
# 29 overflow after 30 extra iterations, half of them single nets on gcell
# edges that the adjustment rounds down to no track), and at 0.10 it does
# (R25b, R26; runs/top-route.rst).
set_global_routing_layer_adjustment M2-M7 0.10

# Clock nets without the tree's non-default rule, but for those that hold
# a wire
# The router answers overflow by dropping the rule from clock nets a few
# at a time, each time with a new round of its extra iterations: with the
# rule kept, on the top's first tree of R15, it had not ended after 36
# minutes. Without it, the tree with the gates' delay chains routed in
# 5 minutes with 150 overflow after five iterations (runs/top-route.rst,
# R15a). Sign-off holds every net to the LEF's spacing in any case. The
# nets that the tree stage routed in detail with their rule
# (flow/top/clock_route.tcl) keep it, since the router leaves them alone
# and detailed routing keeps their spacing.
set ndr_nets 0
set wired_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
    continue
  }
  $net setNonDefaultRule NULL
  incr ndr_nets
}
puts "Global routing: non-default rule taken off $ndr_nets clock nets, kept on $wired_nets routed ones"
