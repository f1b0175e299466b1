if {[info exists ::env(VT_MIX_LIBS)]} {
  foreach lib $::env(VT_MIX_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VT_MIX_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leakage [info exists ::env(VT_MIX_LIBS)]
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

# cells by group
set groups {RVT LVT SLVT other macro physical}
foreach group $groups {
  set cells($group) 0
  set area($group) 0.0
  set watts($group) 0.0
}
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] in $physical_types} {
    set group physical
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    set group SLVT
    lappend slvt "[$inst getName] $name"
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set group LVT
  } elseif {[string match *_ASAP7_75t_R $name]} {
    set group RVT
  } else {
    set group other
  }
  incr cells($group)
  set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  # The kit gives leakage by input state, so without activity it rests on
  # the timer's default state probabilities.
  if {$leakage && $group ne "physical"} {
    set power [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_scene]]
    set watts($group) [expr {$watts($group) + [lindex $power 2]}]
  }
}

# listing
if {[info exists ::env(VT_MIX_LISTING)]} {
  set out [open $::env(VT_MIX_LISTING) w]
} else {
  set out stdout
}
puts $out "database [file normalize $::env(VT_MIX_DB)]"
puts $out "design [$block getName]"
foreach group $groups {
  set line [format "%s cells %d area %.4f" $group $cells($group) $area($group)]
  if {$leakage} {
    append line [format " leakage_uw %.4f" [expr {$watts($group) * 1e6}]]
  } else {
    append line " leakage_uw -"
  }
  puts $out $line
}
foreach entry [lsort $slvt] {
  puts $out "slvt $entry"
}
puts $out "end [llength $slvt]"
if {$out ne "stdout"} {
  close $out
}
