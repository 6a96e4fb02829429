# The tile is hardened at its RTL default, and OpenSTA reads no parameters
# on a black box instance, so the tiles' MUL_STEP is dropped here.
setparam -unset MUL_STEP t:mtp_tile
