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
lassign [inside_corner] leg -
set length [$die xMax]
set side [[$db findMaster rop_slice] getWidth]
set pitch [expr {($length - $leg) / 4}]
set row_height [[$db findMaster $::env(TAP_CELL_NAME)] getHeight]
set offset [expr {int(ceil(4.0 * $row_height / $grid)) * $grid}]

for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    utl::error FLW 733 "no slice u_slice$index"
  }
  if {$index < 4} {
    set x $offset
    set y [expr {$leg + $index * $pitch}]
  } else {
    set x [expr {$leg + ($index - 4) * $pitch}]
    set y $offset
  }
  place_macro -macro_name u_slice$index -orientation R0 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# no rows beside the slices: the channels and the strip along the outer edge
# of each leg are for routing
odb::dbBlockage_create $block 0 $leg [expr {$offset + $side}] $length
odb::dbBlockage_create $block $leg 0 $length [expr {$offset + $side}]
puts "slices: pitch [expr {double($pitch) / $dbu}] um, channel [expr {double($pitch - $side) / $dbu}] um"
