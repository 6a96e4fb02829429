# Scan chains stitched by location after global placement
#
# SCAN_CHAINS lists the chains of each clock domain as CLOCK:FIRST-LAST,
# the indices of their scan_in and scan_out ports. The flops of a domain
# are cut into vertical strips of equal count, one a chain, and each chain
# runs away from the scan pins in the west half of its strip and back in
# the east half. SDFH has QN only, so every chain inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set buffer_in A
set buffer_out Y

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove cells left driving nothing, such as the tie cell of an output
# that the RTL holds low until the chain takes it over.
proc drop_dangling {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_dangling $input }
  }
}

# Port buffers take the flops' Vt, the flow's first.
proc port_buffer {name near} {
  set vt L
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} break
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  return $inst
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clamp_to_core {point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Order of one chain: out in the west half, back in the east half
proc chain_order {flops toward_north} {
  set bin_height [expr {10 * 270}]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] away [list 1 0] {
    set binned {}
    foreach flop $part {
      lassign $flop inst x y
      set distance [expr {$toward_north ? -$y : $y}]
      set bin [expr {int(floor(double($distance) / $bin_height))}]
      lappend binned [list $bin $x $inst]
    }
    set bins [lsort -integer -unique [lmap item $binned {lindex $item 0}]]
    if {!$away} { set bins [lreverse $bins] }
    set flip 0
    foreach bin $bins {
      set row [lsort -integer -index 1 [lsearch -all -inline -index 0 $binned $bin]]
      if {$flip} { set row [lreverse $row] }
      foreach item $row { lappend order [lindex $item 2] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Second stage of a synchronizer: the flop that the first stage's output
# reaches directly or through one inverter or buffer.
proc follower {first} {
  set net [[$first findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        set next [$load getInst]
        if {[string match SDFH* [[$next getMaster] getName]] && [[$load getMTerm] getName] eq "D"} { return $next }
      }
    }
  }
  return ""
}

set first_stages [expr {[info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : ""}]
set stitched 0
foreach domain $::env(SCAN_CHAINS) {
  if {![regexp {^(\w+):(\d+)-(\d+)$} $domain -> clock first last] && ![regexp {^(\w+):(\d+)$} $domain -> clock first]} {
    error "scan_stitch: bad chain list $domain"
  }
  if {![info exists last]} { set last $first }
  set chains {}
  for {set i $first} {$i <= $last} {incr i} { lappend chains $i }
  unset last

  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops [list $inst {*}[centre $inst]]
  }
  if {[llength $flops] < [llength $chains]} {
    error "scan_stitch: $clock has [llength $flops] scan flops for [llength $chains] chains"
  }

  set by_x [lsort -integer -index 1 $flops]
  set count [llength $chains]
  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $chains $k]
    set strip [lrange $by_x [expr {$k * [llength $by_x] / $count}] [expr {($k + 1) * [llength $by_x] / $count - 1}]]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set toward_north [expr {[lindex [bterm_centre $scan_in] 1] > $core_middle}]
    set order [chain_order $strip $toward_north]

    # Each synchronizer's second stage follows its first stage, so no
    # chain ends on a first stage.
    foreach pattern $first_stages {
      foreach inst $order {
        if {![string match $pattern [$inst getName]]} continue
        set next [follower $inst]
        if {$next eq "" || [lsearch -exact $order $next] < 0} {
          error "scan_stitch: no second stage beside [$inst getName] in chain $index"
        }
        set order [lsearch -all -inline -not -exact $order $next]
        set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $next]
      }
    }

    # Chain input through a port buffer
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }
    if {[llength [$in_net getITerms]]} {
      error "scan_stitch: scan_in\[$index\] already drives logic"
    }
    set in_buffer [port_buffer "scan_in_buffer_$index" [clamp_to_core [bterm_centre $scan_in]]]
    [$in_buffer findITerm $buffer_in] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$in_buffer findITerm $buffer_out] connect $previous

    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # Chain output through a port buffer, in place of the RTL's constant
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      drop_dangling $old_net
    }
    set out_buffer [port_buffer "scan_out_buffer_$index" [clamp_to_core [bterm_centre $scan_out]]]
    [$out_buffer findITerm $buffer_in] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_${index}_port"]
    [$out_buffer findITerm $buffer_out] connect $out_net
    $scan_out connect $out_net

    puts "Scan chain $index on $clock: [llength $order] flops"
    incr stitched [llength $order]
  }
}

set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} {
  error "scan_stitch: $open scan flops are on no chain"
}
puts "Scan stitch: $stitched flops on chains"

# New port buffers, and the placer's own, join the supplies
global_connect
