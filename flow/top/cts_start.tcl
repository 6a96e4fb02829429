# Top clock tree: preparation

source $::env(MTP_ROOT)/flow/scripts/clock_wires.tcl

# SRAM clock pins off the tree builder
# The builder would put the SRAMs on a macro tree of their own with the
# tiles, clocked well ahead of the registers that talk to them. Their pins
# are taken off the clock here and join the register tree once it is built
# (flow/top/cts_end.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mtp_tile"} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" && [[$pin getMTerm] getName] ni {clk rclk wclk}} continue
    lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
