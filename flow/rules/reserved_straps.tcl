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

# draw_reserved_straps M6 12 {VDD 0 VSS 6} box: one strap pair per net every
# 12 reserved periods, the net's pair in the given period of each group
proc draw_reserved_straps {layer_name group nets box} {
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
  set count 0
  foreach {net_name window} $nets {
    set swire [supply_swire $net_name]
    for {set start [expr {$first + $window * $period}]} {$start < $high} {incr start [expr {$group * $period}]} {
      foreach track {1 3} {
        set centre [expr {$start + $track * $pitch}]
        if {$centre - $width / 2 < $low || $centre + $width / 2 > $high} {
          continue
        }
        if {$horizontal} {
          odb::dbSBox_create $swire $layer $x_min [expr {$centre - $width / 2}] $x_max [expr {$centre + $width / 2}] STRIPE
        } else {
          odb::dbSBox_create $swire $layer [expr {$centre - $width / 2}] $y_min [expr {$centre + $width / 2}] $y_max STRIPE
        }
        incr count
      }
    }
  }
  puts "straps: $count on $layer_name"
}

# one technology via at the centre of every crossing of two straps of a net
proc connect_straps {lower_name upper_name via_name nets} {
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
    set swire [supply_swire $net_name]
    foreach a $lower {
      lassign $a ax0 ay0 ax1 ay1
      foreach b $upper {
        lassign $b bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set y0 [expr {max($ay0, $by0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$x0 < $x1 && $y0 < $y1} {
          odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
          incr count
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
