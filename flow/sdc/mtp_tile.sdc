# mtp_tile constraints, in ps and fF

# Mode
# Sign-off names the mode in SIGNOFF_MODE (func or shift). The flow sets
# nothing and gets the functional clock with test_mode and scan_en left
# free, so shift paths also see hold repair.
set mode func
set signoff_mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""}]
if {$signoff_mode} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "mtp_tile.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Clock
set period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Both are static in each sign-off mode: 0 in func, 1 in shift.
if {$signoff_mode} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value [get_ports test_mode]
  set_case_analysis $test_value [get_ports scan_en]
}

# Boundary electrical
# Abstract views are written without the driving cell, because
# write_timing_model would count it into every arc of the model.
set boundary_inputs [all_inputs -no_clocks]
if {![info exists ::env(MTP_ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Every functional port is registered inside the tile beside the north
# edge, and the spine registers the other side, so each crossing is one
# flop-to-flop hop through a channel of at most 12 um plus the run along
# the spine. Inputs come from a spine register next to the channel: the
# outside takes 600 ps (clock to output, about 100 um of buffered wire)
# and leaves 610 ps for the port buffer and the capture flop. Outputs feed
# spine logic in the same cycle (write queue entry, scheduler SRAM write,
# in-flight clear, the pick's busy terms), so the outside takes 900 ps and
# the tile keeps 310 ps for clock to output and the port buffer.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 900 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
