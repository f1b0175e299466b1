# Functional patch between two synthesized netlists of one level. The old
# netlist is linked, update_netlist takes on the new one with the fewest
# changes, and the changes are written as plain edits for the layout's ECO
# script: cells that go, cells that come, and pins that move to another net.
# A net is given as new NAME, or as net NAME with its driving cell, pin,
# cell kind and inputs (no cell for a port).

set platform $::env(PLATFORM_DIR)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_OLD_NETLIST)
link_design $::env(ECO_TOP)
set block [ord::get_db_block]

proc connections {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $result
}

set before [connections $block]

# Each net of the old netlist goes by its driver too, since layout renames
# nets and repair replaces gates. A driving gate is given with its inputs,
# two levels deep, so that its copy can be found or rebuilt.
set old_nets {}
foreach net [$block getNets] {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver ne {}} {
    dict set old_nets [$net getName] [list gate $driver]
    continue
  }
  set port {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  dict set old_nets [$net getName] [list port $port]
}

proc old_ref {name depth} {
  lassign [dict get $::old_nets $name] kind driver
  if {$kind eq "port"} {
    return [list net $name {} $driver {} {}]
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set inputs {}
  if {$depth > 0 && ![$master isSequential] && [string match CORE* [$master getType]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [old_ref [[$iterm getNet] getName] [expr {$depth - 1}]]
      }
    }
  }
  return [list net $name [$inst getName] [[$driver getMTerm] getName] [$master getName] $inputs]
}

set old_refs {}
foreach name [dict keys $old_nets] {
  dict set old_refs $name [old_ref $name 2]
}

update_netlist $::env(ECO_NEW_NETLIST)
set after [connections $block]

proc net_ref {name} {
  if {[dict exists $::old_refs $name]} {
    return [dict get $::old_refs $name]
  }
  return [list new $name]
}

set file [open $::env(ECO_EDITS) w]
set counts [dict create remove 0 add 0 connect 0]
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    puts $file [list remove $name [lindex $cell 0]]
    dict incr counts remove
  } elseif {[lindex [dict get $after $name] 0] ne [lindex $cell 0]} {
    puts stderr "eco patch: $name changes from [lindex $cell 0] to [lindex [dict get $after $name] 0]"
    exit 1
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    set pins {}
    dict for {pin net} [lindex $cell 1] {
      lappend pins $pin [net_ref $net]
    }
    puts $file [list add $name [lindex $cell 0] $pins]
    dict incr counts add
    continue
  }
  set old_pins [lindex [dict get $before $name] 1]
  dict for {pin net} [lindex $cell 1] {
    if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
      puts $file [list connect $name $pin [net_ref $net]]
      dict incr counts connect
    }
  }
  dict for {pin net} $old_pins {
    if {![dict exists [lindex $cell 1] $pin]} {
      puts $file [list disconnect $name $pin]
      dict incr counts connect
    }
  }
}
close $file
puts "eco patch: [dict get $counts remove] cells go, [dict get $counts add] come, [dict get $counts connect] pins move"
