# Each flip-flop becomes its scan twin of the same drive (DFFHQNx2 to SDFHx2),
# with the scan enable connected and scan in left open for stitching.
# Instances that match SCAN_EXCLUDE keep their plain flip-flop.
set db [ord::get_db]
set block [ord::get_db_block]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  utl::error FLW 710 "no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive suffix]} {
    if {[string match ICG* [$master getName]] || [string match SDF* [$master getName]]} {
      continue
    }
    utl::error FLW 711 "$name is a [$master getName], which has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 712 "no scan twin SDF${edge}x${drive}_$suffix for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable
  incr swapped
}
puts "scan swap: $swapped flip-flops swapped, $kept kept"

# Clock gates that synthesis inferred have their test enable tied low, which
# would stop the clock of their registers during shift. They take scan_en like
# the gates of the RTL, and ties left without a load go.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $enable} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $enable
  incr gates
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $gates inferred clock gates on scan_en"
