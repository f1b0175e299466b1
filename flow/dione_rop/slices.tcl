# Slices 0 to 3 stacked from the corner square northwards in the vertical leg,
# slices 4 to 7 eastwards in the horizontal leg, all R0, so that every slice's
# pins face the spine. The channels beside them carry routing only.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
source [file join $::env(LAYOUT_DIR) rules outline.tcl]
set grid [outline_grid]

set die [$block getDieArea]
lassign [inside_corner] leg_x leg_y
set width [[$db findMaster rop_slice] getWidth]
set height [[$db findMaster rop_slice] getHeight]
set pitch_x [expr {([$die xMax] - $leg_x) / 4}]
set pitch_y [expr {([$die yMax] - $leg_y) / 4}]
set row_height [[$db findMaster $::env(TAP_CELL_NAME)] getHeight]
set offset [expr {int(ceil(4.0 * $row_height / $grid)) * $grid}]

for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    utl::error FLW 733 "no slice u_slice$index"
  }
  if {$index < 4} {
    set x $offset
    set y [expr {$leg_y + $index * $pitch_y}]
  } else {
    set x [expr {$leg_x + ($index - 4) * $pitch_x}]
    set y $offset
  }
  place_macro -macro_name u_slice$index -orientation R0 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# No rows beside the slices: the channels and the strip along the outer edge
# of each leg are for routing. Rows that cross these areas keep only their
# parts outside, so that no tap cell lands there either.
set routing_only [list \
  [list 0 $leg_y [expr {$offset + $width}] [$die yMax]] \
  [list $leg_x 0 [$die xMax] [expr {$offset + $height}]]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach area $routing_only {
    lassign $area x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set remaining {}
    foreach span $spans {
      lassign $span a b
      if {$x0 > $a} {
        lappend remaining [list $a [expr {min($b, $x0)}]]
      }
      if {$x1 < $b} {
        lappend remaining [list [expr {max($a, $x1)}] $b]
      }
    }
    set spans $remaining
  }
  if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span a b
    set first [expr {int(ceil(double($a) / $site_width)) * $site_width}]
    set sites [expr {($b - $first) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $first $row_y $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
}
puts "slices: channels [expr {double($pitch_y - $height) / $dbu}] um north of each in the vertical leg, [expr {double($pitch_x - $width) / $dbu}] um east of each in the horizontal leg"
