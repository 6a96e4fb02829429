# Block views of mtp for the chip: the abstract LEF and the timing model of
# the corner whose Liberty is loaded, from the routed top with its
# extracted parasitics and propagated clocks

file mkdir $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
# The SDC without its driving cell, which write_timing_model would count
# into every arc of the model
set channel [open $::env(MTP_SDC) r]
set constraints [read $channel]
close $channel
set lines [lsearch -all -inline -not -regexp [split $constraints "\n"] {^\s*set_driving_cell}]
set view_sdc $::env(VIEW_DIR)/mtp_view_$::env(VIEW_NAME).sdc
set channel [open $view_sdc w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $view_sdc
read_spef [file rootname $::env(VIEW_ODB)].spef
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the model
set name mtp_$::env(VIEW_NAME)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
puts "Model: $::env(VIEW_DIR)/$name.lib"

if {$::env(VIEW_NAME) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mtp.lef
  puts "Abstract: $::env(VIEW_DIR)/mtp.lef"
}
