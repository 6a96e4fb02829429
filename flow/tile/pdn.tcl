# Tile power grid: M1/M2 rails, M5 vertical and M6 horizontal straps

source $::env(MTP_ROOT)/flow/tile/grid.tcl

# Supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
# The M6 straps are the supply pins that the top's M7 straps land on. They
# stay out of the three M6 bands, which the routing blockages keep free.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width $tile_grid::m5_strap_width -spacing $tile_grid::m5_strap_spacing \
  -pitch $tile_grid::m5_strap_pitch -offset $tile_grid::m5_strap_offset
add_pdn_stripe -grid {core} -layer {M6} -width $tile_grid::m6_strap_width -spacing $tile_grid::m6_strap_spacing \
  -pitch $tile_grid::m6_strap_pitch -offset $tile_grid::m6_strap_offset
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
