set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the start database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name is not in the start database"
  }
  return $inst
}

# A start net is found by its driver, since layout renames nets. Where
# repair replaced the driver, a gate of the same kind on the same inputs
# stands in, and failing that, the net's own name or a copy of its driver.
# The patch's own nets are created once.
proc kind_of {master_name} {
  regsub {x[0-9p]+[f]?_ASAP7.*$} $master_name {} kind
  return $kind
}

proc same_gate {kind inputs} {
  set first [lindex $inputs 1]
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {[kind_of [[$inst getMaster] getName]] ne $kind} {
      continue
    }
    set match 1
    foreach {pin net} $inputs {
      set other [$inst findITerm $pin]
      if {$other eq "NULL" || [$other getNet] ne $net} {
        set match 0
        break
      }
    }
    if {$match} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          return [$other getNet]
        }
      }
    }
  }
  return NULL
}

proc patch_net {ref} {
  lassign $ref kind name driver pin master_name inputs
  if {$kind eq "new"} {
    set full_name ${::prefix}_$name
    set net [$::block findNet $full_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $full_name]
      note "net $full_name created"
    }
    return $net
  }
  # A port keeps its buffers as its only loads, so a port is taken after
  # them, where its net first fans out.
  if {$driver eq ""} {
    set port [$::block findBTerm $pin]
    if {$port eq "NULL"} {
      error "eco: port $pin is not in the start database"
    }
    set net [$port getNet]
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      set buffer [lindex $loads 0]
      if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      note "port $pin taken after its buffer [$buffer getName]"
    }
    return $net
  }
  if {[dict exists $::removed_outputs $driver/$pin]} {
    return [dict get $::removed_outputs $driver/$pin]
  }
  set inst [$::block findInst $driver]
  if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
    return [[$inst findITerm $pin] getNet]
  }
  if {$inputs eq {}} {
    return [find_net $name]
  }
  set input_nets {}
  foreach {input_pin input_ref} $inputs {
    lappend input_nets $input_pin [patch_net $input_ref]
  }
  set net [same_gate [kind_of $master_name] $input_nets]
  if {$net ne "NULL"} {
    note "net $name found as [$net getName], driven by a gate of the same kind"
    return $net
  }
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set copy [odb::dbInst_create $::block [$::db findMaster $master_name] ${::prefix}_copy_$driver]
  set net [odb::dbNet_create $::block ${::prefix}_copy_$name]
  [$copy findITerm $pin] connect $net
  foreach {input_pin input_net} $input_nets {
    [$copy findITerm $input_pin] connect $input_net
    touch $input_net
  }
  lappend ::added $copy
  note "added [$copy getName] $master_name, a copy of $driver, whose output is gone"
  return $net
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

set touched [dict create]
set removed_outputs [dict create]
set added {}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# cells that go
set edits [split [string trim [read [open $::env(ECO_EDITS)]]] "\n"]
foreach edit $edits {
  if {[lindex $edit 0] ne "remove"} {
    continue
  }
  set inst [find_inst [lindex $edit 1]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        dict set removed_outputs [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
  }
  note "removed [$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# Registers that come keep their names from synthesis, because equivalence
# and the crossing check find them by name. A register clocked from a port
# named in ECO_CLOCK_TWINS takes the clock net of that port's twin register
# instead of the tree's root, and one that scan reaches becomes its scan
# twin, to join the twin's chain further down.
set clock_twins [expr {[info exists ::env(ECO_CLOCK_TWINS)] ? $::env(ECO_CLOCK_TWINS) : {}}]
set scan_exclude [expr {[info exists ::env(ECO_SCAN_EXCLUDE)] ? $::env(ECO_SCAN_EXCLUDE) : {}}]
set scan_added {}

proc scan_reached {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set index 0
foreach edit $edits {
  if {[lindex $edit 0] ne "add"} {
    continue
  }
  lassign $edit kind patch_name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set twin {}
  if {[$master isSequential]} {
    foreach {pin ref} $pins {
      if {[lindex $ref 0] eq "net" && [lindex $ref 2] eq "" && [dict exists $clock_twins [lindex $ref 3]]} {
        set twin [find_inst [dict get $clock_twins [lindex $ref 3]]]
        set clock_pin $pin
      }
    }
    if {$twin eq {}} {
      error "eco: register $patch_name has no clock twin"
    }
    set scan [expr {[info exists ::env(ECO_SCAN_REPORT)] && [scan_reached $patch_name]}]
    if {$scan} {
      if {![regexp {^DFF([HL])QNx(\d)_(.*)$} $master_name -> edge drive suffix]} {
        error "eco: register $patch_name is a $master_name, which has no scan twin"
      }
      set master [$db findMaster SDF${edge}x${drive}_$suffix]
    }
    set inst [odb::dbInst_create $block $master $patch_name]
    if {$scan} {
      lappend scan_added $inst $twin
    }
  } else {
    incr index
    set inst [odb::dbInst_create $block $master ${prefix}_cell$index]
  }
  foreach {pin ref} $pins {
    if {$twin ne {} && $pin eq $clock_pin} {
      set net [[pin_of $twin $clock_pin] getNet]
    } else {
      set net [patch_net $ref]
    }
    [pin_of $inst $pin] connect $net
    touch $net
  }
  lappend added $inst
  note "added [$inst getName] [[$inst getMaster] getName] for $patch_name"
}

# pins that move
foreach edit $edits {
  switch [lindex $edit 0] {
    connect {
      lassign $edit kind inst_name pin ref
      set iterm [pin_of [find_inst $inst_name] $pin]
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
      }
      set net [patch_net $ref]
      $iterm connect $net
      touch $net
      note "moved $inst_name/$pin to [$net getName]"
    }
    disconnect {
      lassign $edit kind inst_name pin
      set iterm [pin_of [find_inst $inst_name] $pin]
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
      }
      note "disconnected $inst_name/$pin"
    }
  }
}

# Logic that drives nothing after the patch goes too. Registers, clock gates
# and macros stay, because their outputs are compared with the RTL.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master isFiller] || [$master isSequential]
      || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![is_dead $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
    note "removed [$inst getName] [[$inst getMaster] getName], now driving nothing"
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    note "net $name removed, it connects nothing"
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# First places, at the mean of the connected start cells. A new cell that
# connects only to new cells is placed in a later pass, at the mean of those
# already placed.
set unplaced $added
set pass 0
while {[llength $unplaced] > 0} {
  incr pass
  set waiting {}
  foreach inst $unplaced {
    set count 0
    set x 0
    set y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [lsearch -exact [expr {$pass == 1 ? $added : $unplaced}] $other_inst] >= 0} {
          continue
        }
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [[lindex $waiting 0] getName] connects to no placed cell"
  }
  set unplaced $waiting
}

# Fillers beside the new cells' first places make room, in the same row and
# the rows above and below. Every start cell but those is locked while the
# new cells are legalized, then set back.
set dbu [$db getDbuPerMicron]
set room [expr {round($::env(ECO_ROOM_UM) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $added {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $room}]
  set x_high [expr {[$box xMax] + $room}]
  set y_low [expr {[$box yMin] - $row_height}]
  set y_high [expr {[$box yMax] + $row_height}]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x_low || [$other_box xMin] >= $x_high
        || [$other_box yMax] <= $y_low || [$other_box yMin] >= $y_high} {
      continue
    }
    note "removed filler [$other getName] [[$other getMaster] getName]"
    odb::dbInst_destroy $other
  }
}

source $::env(LAYOUT_DIR)/rules/padding.tcl
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
foreach inst $added {
  set box [$inst getBBox]
  note [format "placed %s at %.3f %.3f" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
check_placement -verbose

# A new scan register joins its twin's chain just ahead of the twin, on the
# same clock net, so that its shift paths see no skew. The layout's scan
# report is written again with it.
set chain_insert [dict create]
foreach {inst twin} $scan_added {
  set twin_input [pin_of $twin SI]
  set chain_net [$twin_input getNet]
  set output_net [[pin_of $inst QN] getNet]
  if {$chain_net eq "NULL" || $output_net eq "NULL"} {
    error "eco: [$twin getName] has no scan input net, or [$inst getName] no output net"
  }
  [pin_of $inst SI] connect $chain_net
  [pin_of $inst SE] connect [[pin_of $twin SE] getNet]
  $twin_input disconnect
  $twin_input connect $output_net
  foreach net [list $chain_net $output_net [[pin_of $twin SE] getNet]] {
    touch $net
  }
  dict set chain_insert [$twin getName] [$inst getName]
  note "scan: [$inst getName] joins the chain ahead of [$twin getName]"
}
if {[dict size $chain_insert] > 0} {
  set lines {}
  set header 0
  set found 0
  foreach line [split [string trimright [read [open $::env(ECO_SCAN_REPORT)]] "\n"] "\n"] {
    if {[regexp {^chain \d+: \d+ } $line]} {
      set header [llength $lines]
    }
    set name [string map {\\ ""} [string trim $line]]
    if {[string match "  *" $line] && [dict exists $chain_insert $name]} {
      lappend lines "  [string map {\[ \\\[ \] \\\]} [dict get $chain_insert $name]]"
      regexp {^(chain \d+: )(\d+)( .*)$} [lindex $lines $header] -> head count tail
      lset lines $header "$head[expr {$count + 1}]$tail"
      incr found
    }
    lappend lines $line
  }
  if {$found != [dict size $chain_insert]} {
    error "eco: the scan report holds $found of the [dict size $chain_insert] twins"
  }
  set channel [open $::env(ECO_NEW_SCAN_REPORT) w]
  puts $channel [join $lines "\n"]
  close $channel
}

# only the touched nets are routed again
foreach {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  note "net $name routed again"
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set cells_added [llength $added]
set cells_gone 0
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr cells_gone
    note "start cell $name is gone"
  } elseif {[$inst getPlacementStatus] ne [dict get $start_cells $name]} {
    note "start cell $name is [$inst getPlacementStatus], was [dict get $start_cells $name]"
  }
}
note "eco: $cells_added cells added, $cells_gone start cells removed, [dict size $touched] nets routed again"
close $report
write_db $::env(ECO_DB)
