# Constraints of one mode at one corner, as sign-off reads them (openroad)

set corner $::env(SDC_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$corner ni {SS TT FF}} {
  error "handoff_sdc: SDC_CORNER is SS, TT or FF, not $corner"
}

# Liberty
# The kit's clock gate disables its default falling arc by a condition that
# holds whenever ENA or SE is 1, so in shift the clock would stop at every
# gate and the mean arrival would leave out the registers behind them. The
# sequential libraries are read from copies without that condition, as the
# sign-off command reads them.
suppress_message STA 1212
set liberty_copies $::env(SDC_WORK)/liberty
file mkdir $liberty_copies
foreach vt {LVT RVT SLVT} {
  foreach part {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    read_liberty $kit/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date.lib.gz
  }
  set seq_name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $kit/$seq_name]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set channel [open $liberty_copies/$seq_name w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $liberty_copies/$seq_name
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}

# Layout and parasitics
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# Constraints
# With clock_tree_built set, the port delays count from the mean clock
# arrival at this corner's registers (a -reference_pin), as in sign-off's
# own session of the mode and corner.
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
puts "SDC: $::env(SDC_OUT)"
