# Channel blockages off, then the scan enable released and built into a
# tree

foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

unset_dont_touch [get_nets scan_en]
source $::env(MTP_ROOT)/flow/scripts/scan_enable_tree.tcl
