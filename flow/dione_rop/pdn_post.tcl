# Straps above M5, drawn here because M6 and M7 keep their reserved tracks:
# M6 over the top-level rows, M7 over the whole L and onto the slices' M6
# pins, and a mesh of M8 and M9 with the supply pins on M9. None enters the
# notch.
source $::env(LAYOUT_DIR)/rules/reserved_straps.tcl
source $::env(LAYOUT_DIR)/rules/outline.tcl

# A via where a strap ends inside the width of the other strap overhangs
# that end, which the rules forbid, so it is taken out again.
proc drop_overhanging_vias {via_name nets} {
  set block [ord::get_db_block]
  set via [[ord::get_db_tech] findVia $via_name]
  set dropped 0
  foreach net_name $nets {
    set shapes {}
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$box getTechVia] eq $via} {
          lappend vias $box
        }
      }
    }
    foreach box $vias {
      lassign [$box getViaXY] x y
      set inside 1
      foreach metal [$via getBoxes] {
        set layer [$metal getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set covered 0
        foreach rect [expr {[dict exists $shapes [$layer getName]] ? [dict get $shapes [$layer getName]] : {}}] {
          lassign $rect x0 y0 x1 y1
          if {$x + [$metal xMin] >= $x0 && $x + [$metal xMax] <= $x1 && $y + [$metal yMin] >= $y0 && $y + [$metal yMax] <= $y1} {
            set covered 1
            break
          }
        }
        set inside [expr {$inside && $covered}]
      }
      if {!$inside} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
  puts "vias: $dropped $via_name dropped at strap ends"
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [inside_corner] leg_x leg_y
set slice_east 0
set slice_north 0
set band_half [expr {int(7.68 * $dbu)}]
set band_gap [expr {int(0.5 * $dbu)}]
set bands {}
set band_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend bands [list [expr {$middle - $band_half}] [$box yMin] [expr {$middle + $band_half}] [$box yMax]]
    lappend band_keepouts [list [expr {$middle - $band_half}] [expr {[$box yMin] - $band_gap}] \
      [expr {$middle + $band_half}] [expr {[$box yMax] + $band_gap}]]
    if {[$box xMin] < $leg_x} {
      set slice_east [expr {max($slice_east, [$box xMax])}]
    } else {
      set slice_north [expr {max($slice_north, [$box yMax])}]
    }
  }
}

# M6 straps of the top stop short of the slices, whose own M6 straps and
# pins reach their edges and would meet them end to end.
set slice_gap [expr {int(1.0 * $dbu)}]
set notch [list $leg_x $leg_y [$die xMax] [$die yMax]]
set vertical_slices [list 0 $leg_y [expr {$slice_east + $slice_gap}] [$die yMax]]
set horizontal_slices [list [expr {$leg_x - $slice_gap}] 0 [$die xMax] [expr {$slice_north + $slice_gap}]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

draw_reserved_straps M6 12 {VDD 0 VSS 6} $core_box [list $notch $vertical_slices $horizontal_slices]
draw_reserved_straps M7 12 {VDD 0 VSS 6} $core_box [concat [list $notch] $band_keepouts]

# The drop analysis draws a slice's current from the middle of each of its
# minimum-width M6 supply pins, so M7 straps fill a band over the middle of
# every slice, the two nets in alternate periods. The band stops 0.5 um short
# of the sparse straps on its tracks, whose net can differ.
foreach band $bands {
  draw_reserved_straps M7 2 {VDD 0 VSS 1} $band
}

# M8 straps of each net every 5.376 um, and M9 straps in pairs of a net, so
# that the bump straps keep their 21.504 um pitch
set mesh_width [expr {int(1.6 * $dbu)}]
set mesh_pitch [expr {int(21.504 * $dbu)}]
draw_straps M8 $mesh_width $mesh_pitch {VDD VSS VDD VSS VDD VSS VDD VSS} $core_box [list $notch]
draw_straps M9 $mesh_width $mesh_pitch {VDD VDD VSS VSS} $core_box [list $notch]

connect_straps M5 M6 VIA56 {VDD VSS}
drop_overhanging_vias VIA56 {VDD VSS}
connect_straps M6 M7 VIA67 {VDD VSS}
connect_straps M7 M8 VIA78 {VDD VSS}
connect_straps M8 M9 VIA89 {VDD VSS} [expr {int(0.24 * $dbu)}]
make_supply_pins M9 {VDD VSS}
