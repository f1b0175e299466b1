# Supply straps on a layer with reserved tracks. A strap wider than the
# minimum would need the wide-metal spacing (0.072 um on M6 and M7) to a
# route on the reserved track, which leaves no room inside a reserved period,
# so each strap is one minimum-width wire on a free track. A net takes tracks
# 1 and 3 of its period. The router's grid builder cannot fit a via into the
# crossing of two minimum-width wires, so the vias are placed here as single
# technology vias at the centre of each crossing.

proc supply_swire {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    return $swire
  }
  return [odb::dbSWire_create $net ROUTED]
}

# spans from low to high along a strap that miss every keep-out box the
# strap crosses
proc strap_spans {horizontal centre half_width low high keepouts} {
  set spans [list [list $low $high]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    set across_low [expr {$horizontal ? $y0 : $x0}]
    set across_high [expr {$horizontal ? $y1 : $x1}]
    if {$centre + $half_width <= $across_low || $centre - $half_width >= $across_high} {
      continue
    }
    set cut_low [expr {$horizontal ? $x0 : $y0}]
    set cut_high [expr {$horizontal ? $x1 : $y1}]
    set remaining {}
    foreach span $spans {
      lassign $span a b
      if {$cut_low > $a} {
        lappend remaining [list $a [expr {min($b, $cut_low)}]]
      }
      if {$cut_high < $b} {
        lappend remaining [list [expr {max($a, $cut_high)}] $b]
      }
    }
    set spans [lmap span $remaining {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]
  }
  return $spans
}

proc draw_strap {swire layer horizontal centre width low high keepouts} {
  set half_width [expr {$width / 2}]
  set count 0
  foreach span [strap_spans $horizontal $centre $half_width $low $high $keepouts] {
    lassign $span a b
    if {$horizontal} {
      odb::dbSBox_create $swire $layer $a [expr {$centre - $half_width}] $b [expr {$centre + $half_width}] STRIPE
    } else {
      odb::dbSBox_create $swire $layer [expr {$centre - $half_width}] $a [expr {$centre + $half_width}] $b STRIPE
    }
    incr count
  }
  return $count
}

# draw_reserved_straps M6 12 {VDD 0 VSS 6} box keepouts: one strap pair per
# net every 12 reserved periods, the net's pair in the given period of each
# group, inside box and outside the keep-out boxes
proc draw_reserved_straps {layer_name group nets box {keepouts {}}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set width [$layer getWidth]
  set period [expr {4 * $pitch}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set first [lindex [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] 0]
  lassign $box x_min y_min x_max y_max
  set low [expr {$horizontal ? $y_min : $x_min}]
  set high [expr {$horizontal ? $y_max : $x_max}]
  set along_low [expr {$horizontal ? $x_min : $y_min}]
  set along_high [expr {$horizontal ? $x_max : $y_max}]
  set count 0
  foreach {net_name window} $nets {
    set swire [supply_swire $net_name]
    for {set start [expr {$first + $window * $period}]} {$start < $high} {incr start [expr {$group * $period}]} {
      foreach track {1 3} {
        set centre [expr {$start + $track * $pitch}]
        if {$centre - $width / 2 < $low || $centre + $width / 2 > $high} {
          continue
        }
        incr count [draw_strap $swire $layer $horizontal $centre $width $along_low $along_high $keepouts]
      }
    }
  }
  puts "straps: $count on $layer_name"
}

# wide straps on an unreserved layer, VDD and VSS half a pitch apart
proc draw_straps {layer_name width pitch nets box {keepouts {}}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  lassign $box x_min y_min x_max y_max
  set low [expr {$horizontal ? $y_min : $x_min}]
  set high [expr {$horizontal ? $y_max : $x_max}]
  set along_low [expr {$horizontal ? $x_min : $y_min}]
  set along_high [expr {$horizontal ? $x_max : $y_max}]
  set count 0
  set index 0
  foreach net_name $nets {
    set swire [supply_swire $net_name]
    for {set centre [expr {$low + $width / 2 + $index * $pitch / [llength $nets]}]} {$centre + $width / 2 <= $high} {incr centre $pitch} {
      incr count [draw_strap $swire $layer $horizontal $centre $width $along_low $along_high $keepouts]
    }
    incr index
  }
  puts "straps: $count on $layer_name"
}

# Technology vias at every crossing of two shapes of a net: one at the centre
# of a crossing, or an array at cut_pitch where the crossing holds more. The
# lower shapes include supply pins of hardened blocks.
proc connect_straps {lower_name upper_name via_name nets {cut_pitch 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$tech findVia $via_name]
  set count 0
  foreach net_name $nets {
    set lower {}
    set upper {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq $lower_name} {
          lappend lower $rect
        } elseif {$layer eq $upper_name} {
          lappend upper $rect
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
        continue
      }
      if {[$inst getOrient] ne "R0"} {
        utl::error FLW 740 "block [$inst getName] is not R0"
      }
      lassign [$inst getOrigin] origin_x origin_y
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $lower_name} {
            lappend lower [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
              [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
          }
        }
      }
    }
    set swire [supply_swire $net_name]
    foreach a $lower {
      lassign $a ax0 ay0 ax1 ay1
      foreach b $upper {
        lassign $b bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set y0 [expr {max($ay0, $by0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
          continue
        }
        set columns [expr {$cut_pitch > 0 ? max(1, ($x1 - $x0) / $cut_pitch) : 1}]
        set rows [expr {$cut_pitch > 0 ? max(1, ($y1 - $y0) / $cut_pitch) : 1}]
        for {set column 0} {$column < $columns} {incr column} {
          for {set row 0} {$row < $rows} {incr row} {
            set x [expr {($x0 + $x1) / 2 + ($column - ($columns - 1) / 2.0) * $cut_pitch}]
            set y [expr {($y0 + $y1) / 2 + ($row - ($rows - 1) / 2.0) * $cut_pitch}]
            odb::dbSBox_create $swire $via [expr {int($x)}] [expr {int($y)}] STRIPE
            incr count
          }
        }
      }
    }
  }
  puts "vias: $count from $lower_name to $upper_name"
}

# supply pins of a block on every strap of the layer
proc make_supply_pins {layer_name nets} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }
}
