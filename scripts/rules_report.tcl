# Manufacturability rules of one level: no metal of the block on a reserved
# track, clock trunks on their layers, padding beside every cell with five or
# more signal pins, and no metal outside the die outline. Reads RULES_DESIGN
# (an .odb, or a .def with the LEF files in RULES_LEFS) and writes
# RULES_REPORT. Exits 1 on any violation.
set design $::env(RULES_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(RULES_LEFS) {
    read_lef $lef
  }
  read_def $design
}

source [file join [file dirname [info script]] .. flow rules outline.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $::env(RULES_REPORT) w]
set failures 0

proc say {text} {
  global report
  puts $report $text
  puts $text
}

proc fail {text} {
  global failures
  incr failures
  say "  FAIL $text"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# metal of a via placed at x y as {layer xmin ymin xmax ymax 0}
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 0]
    }
  }
  return $shapes
}

# every metal shape of a signal wire as {layer xmin ymin xmax ymax length}
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[via_shapes $via $x $y]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] [$shape getLength]]
      }
    }
  }
  return $shapes
}

# reserved tracks
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
say "design [file tail $design]: die [um [$die dx]] x [um [$die dy]] um, [expr {$routed ? {routed} : {not routed}}]"
say "reserved tracks, every fourth on $::env(RESERVED_TRACK_LAYERS) from the die origin"
foreach layer_name $::env(RESERVED_TRACK_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "$layer_name has no tracks"
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set origin [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  if {[lindex $tracks 0] - $origin >= $pitch} {
    fail "$layer_name tracks do not start at the die origin"
  }
  set first [lindex $tracks 0]
  set period [expr {4 * $pitch}]
  set half_width [expr {[$layer getWidth] / 2}]
  set count [expr {([lindex $tracks end] - $first) / $period + 1}]

  # a shape is on a reserved track if it overlaps the track's wire
  set shapes {}
  foreach net [$block getNets] {
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq $layer_name} {
        lappend shapes [list [$net getName] {*}$shape]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach shape [via_shapes $via $x $y] {
            if {[lindex $shape 0] eq $layer_name} {
              lappend shapes [list [$net getName] {*}$shape]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$net getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list "pin [$bterm getName]" $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
      }
    }
  }
  set hits 0
  foreach shape $shapes {
    lassign $shape owner - x0 y0 x1 y1
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set index [expr {int(ceil(double($low - $half_width - $first) / $period))}]
    set centre [expr {$first + $index * $period}]
    if {$centre - $half_width < $high && $centre + $half_width > $low} {
      incr hits
      if {$hits <= 20} {
        fail "$owner on reserved $layer_name track at [um $centre]: ([um $x0] [um $y0]) ([um $x1] [um $y1])"
      }
    }
  }
  if {$hits > 20} {
    fail "[expr {$hits - 20}] more shapes on reserved $layer_name tracks"
  }

  # each reserved track carries routing blockages along the whole die outline
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set length [expr {$horizontal ? [$box dx] : [$box dy]}]
    if {($centre - $first) % $period == 0} {
      dict incr covered $centre $length
    }
  }
  set blocked 0
  for {set centre $first} {$centre <= [lindex $tracks end]} {incr centre $period} {
    set length 0
    foreach span [outline_spans $horizontal $centre] {
      incr length [expr {[lindex $span 1] - [lindex $span 0]}]
    }
    if {[dict exists $covered $centre] && [dict get $covered $centre] >= $length} {
      incr blocked
    }
  }
  if {$blocked < $count} {
    fail "$layer_name: [expr {$count - $blocked}] of $count reserved tracks are not blocked along the whole outline"
  }
  say "  $layer_name: $count reserved tracks at [um $first] + [um $period] n um, [llength $shapes] shapes checked, $hits on reserved tracks, $blocked blocked"
}

# clock trunks: every clock net but those that reach a flip-flop or SRAM
say "clock trunks on $::env(CLOCK_TRUNK_LAYERS)"
proc terminal_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master isSequential] && ![string match ICG* [$master getName]]}]
}
if {!$routed} {
  say "  not applicable: no routing yet"
} else {
  set access [expr {$dbu}]
  set on_layers 0
  set off_layers 0
  set trunk_nets 0
  set visited {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $::env(CLOCK_PORTS)} {
      lappend pending [$bterm getNet]
    }
  }
  if {[llength $pending] == 0} {
    fail "none of the clock ports $::env(CLOCK_PORTS) is in the design"
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set leaf 0
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[terminal_sink $iterm]} {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    if {$leaf} {
      continue
    }
    incr trunk_nets
    foreach shape [wire_shapes $net] {
      lassign $shape layer_name x0 y0 x1 y1 length
      if {$length == 0} {
        continue
      }
      if {$layer_name in $::env(CLOCK_TRUNK_LAYERS)} {
        incr on_layers $length
        continue
      }
      set near_pin 0
      foreach pin $pins {
        if {$x0 >= [$pin xMin] - $access && $x1 <= [$pin xMax] + $access &&
            $y0 >= [$pin yMin] - $access && $y1 <= [$pin yMax] + $access} {
          set near_pin 1
        }
      }
      if {$near_pin} {
        continue
      }
      incr off_layers $length
      fail "clock trunk [$net getName] has [um $length] um on $layer_name at ([um $x0] [um $y0])"
    }
  }
  set total [expr {$on_layers + $off_layers}]
  say "  $trunk_nets trunk nets, [um $on_layers] of [um $total] um on the trunk layers outside pin access"
}

# padding: no cell with signal pins within one site of a padded cell
say "padding of one site beside every cell with five or more signal pins"
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
set pin_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$inst isPlaced]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $pin_count $name]} {
    dict set pin_count $name [signal_pins $master]
  }
  if {[dict get $pin_count $name] == 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $pin_count $name] [$inst getName]]
}
set padded 0
set crowded 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x0 x1 pins name
    if {$pins < 5} {
      continue
    }
    incr padded
    if {$i > 0 && $x0 - [lindex $cells [expr {$i - 1}] 1] < $site_width} {
      incr crowded
      fail "$name has [lindex $cells [expr {$i - 1}] 3] within one site to the west"
    } elseif {$i < [llength $cells] - 1 && [lindex $cells [expr {$i + 1}] 0] - $x1 < $site_width} {
      incr crowded
      fail "$name has [lindex $cells [expr {$i + 1}] 3] within one site to the east"
    }
  }
}
say "  $padded cells with five or more signal pins, $crowded without a free site on each side"
if {$padded == 0} {
  say "  note: no placed cell with five or more signal pins"
}

# outline: no metal outside the die outline
# The area of the bounding box outside the outline is cut into rectangles,
# band by band between the outline's corner heights, and every wire, via and
# pin shape must stay clear of them. Shapes may touch the outline.
say "outline: signal and supply metal inside the die outline"
set heights [lsort -integer -unique [lmap point [outline_points] {lindex $point 1}]]
set outside {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set x [$die xMin]
  foreach span [outline_spans 1 [expr {($low + $high) / 2}]] {
    if {[lindex $span 0] > $x} {
      lappend outside [list $x $low [lindex $span 0] $high]
    }
    set x [lindex $span 1]
  }
  if {$x < [$die xMax]} {
    lappend outside [list $x $low [$die xMax] $high]
  }
}
set checked 0
set beyond 0
proc outline_shape {owner layer_name x0 y0 x1 y1} {
  global checked beyond outside die
  incr checked
  set clear [expr {$x0 >= [$die xMin] && $y0 >= [$die yMin] && $x1 <= [$die xMax] && $y1 <= [$die yMax]}]
  foreach rect $outside {
    lassign $rect ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      set clear 0
    }
  }
  if {!$clear} {
    incr beyond
    if {$beyond <= 20} {
      fail "$owner outside the die outline on $layer_name: ([um $x0] [um $y0]) ([um $x1] [um $y1])"
    }
  }
}
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    outline_shape [$net getName] {*}[lrange $shape 0 4]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach shape [via_shapes $via $x $y] {
          outline_shape [$net getName] {*}[lrange $shape 0 4]
        }
      } else {
        outline_shape [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      outline_shape "pin [$bterm getName]" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
if {$beyond > 20} {
  fail "[expr {$beyond - 20}] more shapes outside the die outline"
}
say "  [llength $outside] rectangles outside the outline, $checked shapes checked, $beyond outside"

say [expr {$failures ? "RULES FAIL ($failures)" : "RULES PASS"}]
close $report
exit [expr {$failures ? 1 : 0}]
