# Holds a placed level and its flow settings to the floorplan and scan targets.
# Reads CHECK_DESIGN (an .odb, or a .def with the LEF files in CHECK_LEFS) and
# the level's flow settings in CHECK_CONFIG. Exits 1 on any miss.
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $design
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level [$block getName]
set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "  pass $text"
  } else {
    incr failures
    puts "  FAIL $text"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# flow settings, from lines such as "export MAX_ROUTING_LAYER = M6"
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

puts "$level from [file tail $design]"

# outline on the common period of the M5 pin grid and the reserved M6 and M7 tracks
source [file join [file dirname [info script]] .. flow rules outline.tcl]
set outline_grid [outline_grid]
check {[$die xMin] == 0 && [$die yMin] == 0 && [$die dx] % $outline_grid == 0 && [$die dy] % $outline_grid == 0} \
  "die [um [$die dx]] x [um [$die dy]] um at the origin, on the [um $outline_grid] um grid"

# routing layers
set top_layer [expr {$level eq "rop_slice" ? "M6" : "M7"}]
check {[setting MAX_ROUTING_LAYER] eq $top_layer} "signal routing up to [setting MAX_ROUTING_LAYER], planned $top_layer"
set reserved [setting RESERVED_TRACK_LAYERS]
check {$reserved eq [expr {$level eq "rop_slice" ? "M6" : "M6 M7"}]} "reserved tracks kept on $reserved"
foreach layer_name $reserved {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [[$block findTrackGrid $layer] getGridY] : [[$block findTrackGrid $layer] getGridX]}]
  set expected [expr {([llength $tracks] + 3) / 4}]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      incr blocked
    }
  }
  check {$blocked >= $expected} "$blocked blockages on $layer_name for $expected reserved tracks"
}

# utilization: cells, taps and macros over the core
set cell_area 0
set macro_area 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set points [outline_points]
if {[llength $points] > 4} {
  # an L outline counts its own area, less the core margin along its edges
  set area 0.0
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x1 y1
    set area [expr {$area + double($x0) * $y1 - double($x1) * $y0}]
  }
  set core_area [expr {abs($area) / 2 * $core_area / (double([$die dx]) * [$die dy])}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check {$unplaced == 0} "$unplaced unplaced instances"
set target [setting TARGET_UTILIZATION]
if {$level eq "rop_slice"} {
  check {$target ne "" && $utilization >= $target - 5 && $utilization <= $target + 5} \
    [format "utilization %.1f%% against the floorplan's %s%% (5 points either way)" $utilization $target]
} else {
  check {$utilization <= 100} [format "utilization %.1f%% of the L, slices included" $utilization]
}

# macros and their keep-out
set halo [expr {int([expr {[setting MACRO_ROWS_HALO_X] eq "" ? 2 : [setting MACRO_ROWS_HALO_X]}] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set crowded 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr crowded
    }
  }
}
check {$crowded == 0} "$crowded cells inside the [um $halo] um keep-out of the macros"

if {$level eq "rop_slice"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  check {[llength $macros] == 4} "[llength $macros] banks"
  foreach macro $macros {
    set box [$macro getBBox]
    set west [expr {[$box xMax] < $middle}]
    set orientation [$macro getOrient]
    set edge [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    check {$orientation eq ($west ? "MY" : "R0") && $edge >= 0 && $edge < [[[lindex [$block getRows] 0] getSite] getWidth]} \
      "[$macro getName] $orientation against the [expr {$west ? {west} : {east}}] core edge, pins facing inward"
  }

  # signal pins on M5 tracks of the north edge, east half
  set m5 [$tech findLayer M5]
  set m5_tracks [[$block findTrackGrid $m5] getGridX]
  set m5_first [lindex $m5_tracks 0]
  set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_first}]
  set misplaced {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      check {[llength $layers] > 0 && [lsort -unique $layers] eq "M6"} "supply pins of [$bterm getName] on M6"
      continue
    }
    incr signal_pins
    set good 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] == [$die yMax] && $centre > $middle &&
            ($centre - $m5_first) % $m5_pitch == 0} {
          set good 1
        }
      }
    }
    if {!$good} {
      lappend misplaced [$bterm getName]
    }
  }
  check {[llength $misplaced] == 0} "$signal_pins signal pins on M5 tracks of the north edge, east half[expr {[llength $misplaced] ? {: not } : {}}][join [lrange $misplaced 0 5]]"
}

if {$level eq "dione_rop"} {
  # L with the notch to the north-east, nothing placed in it
  lassign [inside_corner] leg_x leg_y
  check {[llength $points] == 6 && $leg_x % $outline_grid == 0 && $leg_y % $outline_grid == 0} \
    "L outline, inside corner at ([um $leg_x] [um $leg_y])"
  set in_notch 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $leg_x && [$box yMax] > $leg_y} {
      incr in_notch
    }
  }
  check {$in_notch == 0} "$in_notch instances in the notch"

  # slices R0 on the outline grid, 0 to 3 northwards and 4 to 7 eastwards
  set previous {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL"} {
      check 0 "u_slice$index is placed"
      continue
    }
    set box [$inst getBBox]
    set vertical [expr {$index < 4}]
    set good [expr {[$inst getOrient] eq "R0" && [$box xMin] % $outline_grid == 0 && [$box yMin] % $outline_grid == 0}]
    set leg_ok [expr {$vertical ? [$box xMax] <= $leg_x && [$box yMin] >= $leg_y : [$box yMax] <= $leg_y && [$box xMin] >= $leg_x}]
    set gap 0
    if {$index != 0 && $index != 4} {
      set gap [expr {$vertical ? [$box yMin] - [$previous yMax] : [$box xMin] - [$previous xMax]}]
    }
    check {$good && $leg_ok && $gap >= 0 && $gap <= 12 * $dbu} \
      "u_slice$index [$inst getOrient] at ([um [$box xMin]] [um [$box yMin]]) in the [expr {$vertical ? {vertical} : {horizontal}}] leg, channel [um $gap] um"
    set previous $box
  }

  # pins by interface
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      check {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"} "supply pins of $name on M9"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch -glob $name {
      frag* {set good [expr {[$box xMin] == 0 && [$box yMax] <= $leg_y}]}
      axi_* - ahb_* - fab_* - scan_* {set good [expr {[$box yMin] == 0 && [$box xMax] <= $leg_x}]}
      bin_tile_* - gpu_clk {set good [expr {[$box yMax] == $leg_y && [$box xMin] >= $leg_x}]}
      bin_done_* - gpu_rst_n {set good [expr {[$box xMax] == $leg_x && [$box yMin] >= $leg_y}]}
      default {set good 0}
    }
    if {!$good} {
      lappend misplaced $name
    }
  }
  check {[llength $misplaced] == 0} "pins on their edges[expr {[llength $misplaced] ? {: not } : {}}][join [lrange $misplaced 0 5]]"
}

# scan chains, traced from each scan input through the scan pins
proc follow {net} {
  # loads of a net behind buffers that repair may have put in, as pin or port
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[follow [$output getNet]]
        }
      }
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SI] eq "NULL" &&
      ![string match ICG* [$master getName]]} {
    set excluded 0
    foreach pattern [setting SCAN_EXCLUDE] {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain_flops [$inst getName]
    }
  }
}
check {[llength $plain_flops] == 0} "$scan_flops scan flip-flops, [llength $plain_flops] plain ones outside the scan exclusions [lrange $plain_flops 0 3]"
if {[setting SCAN_CHAIN_CLOCKS] ne ""} {
  set chain_list [dict keys [setting SCAN_CHAIN_CLOCKS]]
} else {
  set chain_list {}
  for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
    lappend chain_list $chain
  }
}
set on_chain {}
set lengths {}
foreach chain $chain_list {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set ended 0
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach entry [follow $net] {
      lassign $entry kind load
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq "NULL"} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      break
    }
    dict set on_chain [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  check {$ended} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flip-flops"
}
check {[dict size $on_chain] == $scan_flops} "[dict size $on_chain] of $scan_flops scan flip-flops on a chain"
if {[llength $lengths] && [setting SCAN_CHAIN_CLOCKS] eq ""} {
  set lengths [lsort -integer $lengths]
  check {[lindex $lengths end] - [lindex $lengths 0] <= 1} "chain lengths $lengths, balanced within one"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
