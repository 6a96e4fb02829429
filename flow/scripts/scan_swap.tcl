# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt
#
# The kit's SDFH has two more pins than DFFHQN, so swapMaster refuses the
# pair. Each flop is rebuilt under its own name with its nets, and its scan
# enable joins scan_en. Scan inputs stay open until the chains are stitched
# after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Any flop other than SDFH left now has no scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {DFF*} [$master getName]] || [string match {DHL*} [$master getName]] || [string match {DLL*} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
puts "Scan swap: $swapped flops now SDFH"
