# mtp constraints, in ps and fF

# Mode
# Sign-off names the mode in SIGNOFF_MODE (func or shift). The flow sets
# nothing and gets the functional clocks with test_mode and scan_en left
# free, so shift paths also see hold repair.
set mode func
set signoff_mode [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""}]
if {$signoff_mode} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "mtp.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Clocks
# aclk is made outside by dividing clk by two, rising on alternate clk
# rising edges, so it is a generated clock on its own port and every
# transfer between the domains is timed as a synchronous path. In shift
# both ports carry the same 10 ns clock in phase.
if {$mode eq "shift"} {
  set core_period 10000.0
  set axi_period 10000.0
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name aclk -period $axi_period [get_ports aclk]
} else {
  set core_period 1250.0
  set axi_period 2500.0
  create_clock -name clk -period $core_period [get_ports clk]
  create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
}
set_clock_uncertainty -setup 40 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk aclk}]

# Phase error between the clocks
# The chip may deliver aclk up to 20 ps early or late against clk at the
# pins, so transfers between the domains carry 20 ps on top of the clock
# uncertainty, both ways and in both modes. An inter-clock value replaces
# the clock's own for its pair, so it states the sum.
set phase_error 20
foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -setup [expr {40 + $phase_error}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {10 + $phase_error}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The macros have a typical view only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x21 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
# Both are static in each sign-off mode: 0 in func, 1 in shift.
if {$signoff_mode} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value [get_ports test_mode]
  set_case_analysis $test_value [get_ports scan_en]
}

# Test controls in the flow
# The flow leaves scan_en and test_mode free so that shift paths get hold
# repair, but both only change while both clocks run at the 10 ns shift
# period. Their setup paths get those 10 ns (8 periods of clk, 4 of aclk)
# and their hold check stays on the launch edge, as in shift mode. The
# hold multiplier of the aclk pair counts aclk periods (-end), since by
# default it would count clk's. Sign-off holds both constant in each mode,
# so it never sees these.
if {!$signoff_mode} {
  set test_controls [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 8 -from $test_controls -to [get_clocks clk]
  set_multicycle_path -hold 7 -from $test_controls -to [get_clocks clk]
  set_multicycle_path -setup 4 -from $test_controls -to [get_clocks aclk]
  set_multicycle_path -hold -end 3 -from $test_controls -to [get_clocks aclk]
}

# Boundary electrical
# Block views are written without the driving cell, because
# write_timing_model would count it into every arc of the model.
if {![info exists ::env(MTP_ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Network ports
set core_outside [at_mean_arrival clk]
set network_inputs [get_ports {req_ready rsp_valid rsp_data* rsp_addr* rsp_tag* rsp_full rsp_fail}]
set network_outputs [get_ports {req_valid req_addr* req_data* req_op* req_tag* rsp_ready}]
set_input_delay {*}$core_outside -max 500 $network_inputs
set_input_delay {*}$core_outside -min 0 $network_inputs
set_output_delay {*}$core_outside -max 550 $network_outputs
set_output_delay {*}$core_outside -min 0 $network_outputs

# AXI4-Lite ports
set axi_outside [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 1200 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1200 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Test ports
# Chain 40 shifts on aclk, every other chain and both controls on clk.
# They get 40% of the period each way.
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < 40} {incr index} {
  lappend core_scan_in "scan_in\[$index\]"
  lappend core_scan_out "scan_out\[$index\]"
}
set core_test_inputs [get_ports [concat {test_mode scan_en} $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set core_test_budget [expr {0.4 * $core_period}]
set axi_test_budget [expr {0.4 * $axi_period}]
set_input_delay {*}$core_outside -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$axi_outside -max $axi_test_budget [get_ports {scan_in[40]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$axi_outside -max $axi_test_budget [get_ports {scan_out[40]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[40]}]

# Scan ports in the flow
# Like scan_en, the scan ports carry data only in shift, at the 10 ns
# period, since every load of a scan_in port is a chain's first SI and
# every scan_out port is driven by a chain's last flop (check_floorplan
# traces each chain from port to port, on the top's chains and the tiles').
# The flow times them at the functional clock all the same, so they get
# the setup of 8 clk or 4 aclk periods, and their hold stays on the launch
# edge. Sign-off times them only in shift.
if {!$signoff_mode} {
  set_multicycle_path -setup 8 -from [get_ports $core_scan_in]
  set_multicycle_path -hold 7 -from [get_ports $core_scan_in]
  set_multicycle_path -setup 8 -to $core_test_outputs
  set_multicycle_path -hold 7 -to $core_test_outputs
  set_multicycle_path -setup 4 -from [get_ports {scan_in[40]}]
  set_multicycle_path -hold -end 3 -from [get_ports {scan_in[40]}]
  set_multicycle_path -setup 4 -to [get_ports {scan_out[40]}]
  set_multicycle_path -hold -end 3 -to [get_ports {scan_out[40]}]
}

# Reset pins
# rst_n and aresetn are asynchronous at the pins and enter two-flop
# synchronizers (and, in test_mode, the reset nets directly). Their paths
# are bounded to one period of their domain and have no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports aresetn]
set_max_delay -ignore_clock_latency $axi_period -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]

# Reset pins in the flow
# The reset pins reach the reset nets directly only with test_mode set, in
# shift, so the flow, which leaves test_mode free, times those paths at the
# shift period and keeps one period of each domain to its synchronizer's
# first stage, as the two sign-off modes do between them.
if {!$signoff_mode} {
  set_max_delay -ignore_clock_latency [expr {8 * $core_period}] -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_pins {u_core_reset.meta_n*/D}]
  set_max_delay -ignore_clock_latency [expr {4 * $axi_period}] -from [get_ports aresetn]
  set_max_delay -ignore_clock_latency $axi_period -from [get_ports aresetn] -to [get_pins {u_axi_reset.meta_n*/D}]
}
