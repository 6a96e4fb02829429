# Clock wires on M5
# The platform estimates clock nets at 51 ohm/um, but the tree is routed
# on M5 and above (19 ohm/um), so the stock figure builds a tree about
# half again as deep as it needs.
set_wire_rc -clock -layer M5
