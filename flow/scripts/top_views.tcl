# Block views of mtp for the chip: the abstract LEF and the timing model of
# the corner whose Liberty is loaded, from the routed top with its
# extracted parasitics and propagated clocks

file mkdir $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(MTP_SDC)
read_spef [file rootname $::env(VIEW_ODB)].spef
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the model
set name mtp_$::env(VIEW_NAME)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
source $::env(MTP_ROOT)/flow/scripts/model_slew_limit.tcl
limit_model_input_slew $::env(VIEW_DIR)/$name.lib 320
puts "Model: $::env(VIEW_DIR)/$name.lib"

if {$::env(VIEW_NAME) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/mtp.lef
  puts "Abstract: $::env(VIEW_DIR)/mtp.lef"
}
