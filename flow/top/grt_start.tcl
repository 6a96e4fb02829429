# Top global routing: layer adjustment
#
# The kit's 0.25 on every layer is set at the floorplan and kept for the
# placer. The top's crowded gcells are in the channels between the tile
# rows and the spine and in the tiles' open M6 bands, where the broadcast
# buses to the four tiles of a row run east-west with no cell or pin under
# them, so the router is given 0.15 there and everywhere else alike
# (runs/top-route.rst, R15a).
set_global_routing_layer_adjustment M2-M7 0.15

# Clock nets without the tree's non-default rule
# The router answers overflow by dropping the rule from clock nets a few
# at a time, each time with a new round of its extra iterations: with the
# rule kept, on the top's first tree of R15, it had not ended after 36
# minutes. Without it, the tree with the gates' delay chains routed in
# 5 minutes with 150 overflow after five iterations (runs/top-route.rst,
# R15a). Sign-off holds every net to the LEF's spacing in any case.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Global routing: non-default rule taken off $ndr_nets clock nets"
