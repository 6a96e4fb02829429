# Flat timing of mtp through every tile instance, one mode and corner a session (sta)

set root [file normalize [file join [file dirname [info script]] ../..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top_run [setting FLAT_TOP build/signoff-runs/mtp.full]
set tile_run [setting FLAT_TILE build/signoff-runs/mtp_tile.full]
set out [setting FLAT_OUT build/flat]
set kit [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set skew_limit_ps 100.0

if {$mode ni {func shift}} {
  error "flat_timing: FLAT_MODE is func or shift, not $mode"
}
if {$corner ni {SS FF}} {
  error "flat_timing: FLAT_CORNER is SS or FF, not $corner"
}
set run ${mode}_$corner
file mkdir $out
file delete $out/$run.txt $out/$run.rpt

# Inputs
set top_netlist $top_run/layout/final.v
set tile_netlist $tile_run/layout/final.v
set top_spef $top_run/parasitics/$corner.spef
set tile_spef $tile_run/parasitics/$corner.spef
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef] {
  if {![file readable $file]} {
    error "flat_timing: $file is missing"
  }
}
# Placement estimates leave a note beside their SPEF, so they are never
# taken for extracted parasitics.
set estimate 0
foreach level_run [list $top_run $tile_run] {
  if {[file exists $level_run/parasitics/estimate]} {
    set estimate 1
  }
}

# Liberty
# The kit's clock gate disables its default falling arc by a condition that
# holds whenever ENA or SE is 1, so OpenSTA passes no rising edge through a
# gate held open by scan_en and leaves its registers untimed in shift. We
# read the sequential libraries from copies without that condition, as the
# sign-off command does.
if {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
} else {
  suppress_message STA 1212
}
set liberty_copies $out/liberty/$run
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
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64} {
  read_liberty $kit/$sram.lib
}

# Netlists
read_verilog $tile_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set failed [catch {link_design mtp} message]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$failed} {
  error "flat_timing: link_design mtp: $message"
}
if {[regexp -line {^(Warning|Error).*$} $link_messages line]} {
  error "flat_timing: the netlists do not link cleanly: $line"
}
set tiles [get_cells -quiet -filter "ref_name == mtp_tile" *]
if {![llength $tiles]} {
  error "flat_timing: $top_netlist holds no mtp_tile instance"
}

# Parasitics
# The top's SPEF goes first. A tile's SPEF then joins each port net to the
# top's network on the same net, and a net read in the other order would
# lose the tile's side of every boundary wire. The reader takes the
# divider that each file declares, as the sign-off command writes one with
# '|' when names hold slashes.
proc read_level_spef {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    error "flat_timing: read_spef $file: $message"
  }
}
sta::redirect_file_begin $out/$run.spef.log
set failed [catch {
  read_level_spef $top_spef
  foreach tile $tiles {
    read_level_spef $tile_spef -path [get_full_name $tile]
  }
} message]
sta::redirect_file_end
if {$failed} {
  error $message
}
set channel [open $out/$run.spef.log]
set spef_warnings [regexp -all -line {^Warning} [read $channel]]
close $channel

# Annotation
# A driver without parasitics counts only when its net has a load: the
# SRAMs' unused read bits and unused port bits have no routed net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set found {}
set listed [dict create unannotated 0 partial 0]
set unannotated 0
set unannotated_names {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated} $line -> count]} {
    set section unannotated
    dict set found $section $count
  } elseif {[regexp {^Found (\d+) partially} $line -> count]} {
    set section partial
    dict set found $section $count
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    dict incr listed $section
    if {$section eq "partial"} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net]} continue
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads > 0} {
      incr unannotated
      lappend unannotated_names $name
    }
  }
}
if {$found ne $listed} {
  error "flat_timing: report_parasitic_annotation counts $found but lists $listed"
}
set partial [dict get $listed partial]

# Constraints
# With clock_tree_built set, the port budgets count from the propagated
# mean arrival, as in the sign-off command's own session.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $root/flow/sdc/mtp.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Slack
# The timer answers in seconds. Where it found no path it answers with a
# huge number, which stands here as none.
proc ps {seconds} {
  if {abs($seconds) > 1.0} {
    return none
  }
  return [format %.1f [expr {1e12 * $seconds}]]
}
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]

sta::redirect_file_begin $out/$run.rpt
puts "Flat timing of mtp, mode $mode, corner $corner, [expr {$estimate ? "placement-estimated" : "extracted"}] parasitics"
puts ""
puts "Worst setup paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 1
puts "Worst hold paths"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 1
sta::redirect_file_end

# Clock arrivals
# Each register clock pin, SRAM clock pins included, at the mean of its
# early and late arrival of the active edge, as the sign-off command
# measures a level. Clock gates are no sinks. A pin's level is its tile
# instance, the SRAMs or the top.
set srams {fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64}
set sinks [::clock_arrival::latencies {}]
set skew {}
set spread {}
foreach clock {clk aclk} {
  if {![dict exists $sinks $clock]} {
    dict set skew $clock [list none - - - - 0]
    continue
  }
  set earliest {}
  set latest {}
  dict for {pin corners} [dict get $sinks $clock] {
    set arrival [expr {1e12 * [lindex $corners 1]}]
    set name [get_full_name $pin]
    if {![llength $earliest] || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {![llength $latest] || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {![regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> level]} {
      set level [expr {[get_property [get_cells -of_objects $pin] ref_name] in $srams ? "SRAMs" : "top"}]
    }
    if {[dict exists $spread $clock $level]} {
      lassign [dict get $spread $clock $level] count low high
      dict set spread $clock $level [list [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set spread $clock $level [list 1 $arrival $arrival]
    }
  }
  dict set skew $clock [list [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]] \
    [lindex $latest 1] [format %.1f [lindex $latest 0]] [lindex $earliest 1] [format %.1f [lindex $earliest 0]] \
    [dict size [dict get $sinks $clock]]]
}

sta::redirect_file_append_begin $out/$run.rpt
puts "Clock arrivals by level (ps)"
puts [format "%-6s %-18s %7s %9s %9s" clock level pins earliest latest]
dict for {clock levels} $spread {
  foreach level [lsort -dictionary [dict keys $levels]] {
    lassign [dict get $levels $level] count low high
    puts [format "%-6s %-18s %7d %9.1f %9.1f" $clock $level $count $low $high]
  }
}
if {[llength $unannotated_names]} {
  puts ""
  puts "Loaded drivers without parasitics"
  foreach name [lrange $unannotated_names 0 49] {
    puts "  $name"
  }
}
sta::redirect_file_end

# Boundary paths
# The paths through any pin of a tile instance: into, out of and between
# tiles. A search through pins recomputes every arrival, so it comes last
# and finds setup and hold at once.
set boundary [get_pins -of_objects $tiles]
set ends [find_timing_paths -through $boundary -path_delay min_max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set crossing [dict create max {none - -} min {none - -}]
set reported [dict create max {} min {}]
foreach end $ends {
  set side [$end min_max]
  if {[lindex [dict get $crossing $side] 0] eq "none"} {
    dict set crossing $side [list [ps [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  dict lappend reported $side $end
}
sta::redirect_file_append_begin $out/$run.rpt
foreach side {max min} title {"Worst setup paths through a tile boundary" "Worst hold paths through a tile boundary"} {
  puts ""
  puts $title
  if {[llength [dict get $reported $side]]} {
    sta::report_path_ends [dict get $reported $side]
  } else {
    puts "none"
  }
}
sta::redirect_file_end

# Verdict
# Estimated parasitics never pass, so a development run can't stand in for
# the extracted one.
set misses {}
foreach {figure value} [list setup_wns_ps $setup_wns hold_wns_ps $hold_wns] {
  if {$value eq "none"} {
    lappend misses "$figure: no constrained path"
  } elseif {$value < 0} {
    lappend misses "$figure $value below 0"
  }
}
foreach clock {clk aclk} {
  set value [lindex [dict get $skew $clock] 0]
  if {$value eq "none"} {
    lappend misses "skew_${clock}_ps: $clock reaches no register"
  } elseif {$value > $skew_limit_ps} {
    lappend misses "skew_${clock}_ps $value above $skew_limit_ps"
  }
}
if {$spef_warnings} {
  lappend misses "spef_warnings $spef_warnings (see $out/$run.spef.log)"
}
if {$unannotated || $partial} {
  lappend misses "loaded drivers without parasitics: $unannotated, partly annotated: $partial"
}
if {[llength $misses]} {
  set verdict FAIL
} elseif {$estimate} {
  set verdict ESTIMATE
} else {
  set verdict PASS
}

# Figures
set channel [open $out/$run.txt w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "parasitics [expr {$estimate ? "estimate" : "extracted"}]"
puts $channel "top_netlist $top_netlist"
puts $channel "tile_netlist $tile_netlist"
puts $channel "tile_instances [llength $tiles]"
puts $channel "setup_wns_ps $setup_wns"
puts $channel "setup_tns_ps $setup_tns"
puts $channel "hold_wns_ps $hold_wns"
puts $channel "hold_tns_ps $hold_tns"
foreach side {max min} figure {setup hold} {
  lassign [dict get $crossing $side] slack from to
  puts $channel "${figure}_boundary_wns_ps $slack"
  puts $channel "${figure}_boundary_path $from $to"
}
foreach clock {clk aclk} {
  lassign [dict get $skew $clock] value latest_pin latest earliest_pin earliest count
  puts $channel "skew_${clock}_ps $value"
  puts $channel "latest_${clock} $latest_pin $latest"
  puts $channel "earliest_${clock} $earliest_pin $earliest"
  puts $channel "sinks_${clock} $count"
}
puts $channel "spef_warnings $spef_warnings"
puts $channel "unannotated_drivers $unannotated"
puts $channel "partial_drivers $partial"
foreach miss $misses {
  puts $channel "miss $miss"
}
puts $channel "verdict $verdict"
close $channel

set channel [open $out/$run.txt]
puts -nonewline [read $channel]
close $channel
puts "Report: $out/$run.rpt"
exit [dict get {PASS 0 FAIL 1 ESTIMATE 2} $verdict]
