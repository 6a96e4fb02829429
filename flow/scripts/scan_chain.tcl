# Scan chain wiring for the clock-tree stitcher

namespace eval scan_chain {

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc bterm_centre {bterm} {
    set box [$bterm getBBox]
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

  proc clamp_to_core {point} {
    set core [[ord::get_db_block] getCoreArea]
    lassign $point x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
    return [list $x $y]
  }

  # Clock and chain indices of one SCAN_CHAINS entry, CLOCK:FIRST-LAST
  proc domain {entry caller} {
    if {[regexp {^(\w+):(\d+)-(\d+)$} $entry -> clock first last]} {
    } elseif {[regexp {^(\w+):(\d+)$} $entry -> clock first]} {
      set last $first
    } else {
      error "$caller: bad chain list $entry"
    }
    set chains {}
    for {set i $first} {$i <= $last} {incr i} { lappend chains $i }
    return [list $clock $chains]
  }

  proc ports {index caller} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "$caller: no scan_in\[$index\] or scan_out\[$index\] port"
    }
    return [list $scan_in $scan_out]
  }

  # Chain index through the flops of order, from scan_in to scan_out, each
  # port through a buffer; scan_out's constant from the RTL is dropped.
  proc connect {index order caller} {
    set block [ord::get_db_block]
    lassign [ports $index $caller] scan_in scan_out

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }
    if {[llength [$in_net getITerms]]} {
      error "$caller: scan_in\[$index\] already drives logic"
    }
    set in_buffer [port_buffer "scan_in_buffer_$index" [clamp_to_core [bterm_centre $scan_in]]]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$in_buffer findITerm Y] connect $previous

    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      drop_dangling $old_net
    }
    set out_buffer [port_buffer "scan_out_buffer_$index" [clamp_to_core [bterm_centre $scan_out]]]
    [$out_buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_${index}_port"]
    [$out_buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
  }

  # Second stage of a synchronizer: the flop that the first stage's output
  # reaches directly or through one inverter or buffer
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

  proc check_all_on_chains {stitched caller} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
    }
    if {$open} {
      error "$caller: $open scan flops are on no chain"
    }
    puts "Scan stitch: $stitched flops on chains"
  }
}
