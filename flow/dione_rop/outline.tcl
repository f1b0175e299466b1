# The die is an L whose notch, to the north-east, holds the tile binner. The
# corner square at the south-west holds the top-level logic. Slices 0 to 3
# are stacked north in the vertical leg and slices 4 to 7 run east in the
# horizontal leg, each with a channel on its far side, and each leg has a
# spine of rows on the notch side. Every size is a multiple of the outline
# grid, so every slice origin is too.
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
source [file join $::env(LAYOUT_DIR) rules outline.tcl]
set grid [outline_grid]

proc on_grid {microns grid} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {int(ceil($microns * $dbu / $grid)) * $grid}]
}

set slice [$db findMaster rop_slice]
if {$slice eq "NULL"} {
  utl::error FLW 730 "the slice abstract is missing"
}
set width [$slice getWidth]
set height [$slice getHeight]
set row_height [[$db findMaster $::env(TAP_CELL_NAME)] getHeight]
set margin [expr {4 * $row_height}]
set offset [on_grid [expr {double($margin) / $dbu}] $grid]
set spine [on_grid $::env(SPINE_WIDTH) $grid]
set channel [on_grid $::env(CHANNEL_WIDTH) $grid]
if {$channel > 12 * $dbu} {
  utl::error FLW 731 "channel of [expr {double($channel) / $dbu}] um is over 12 um"
}

# the vertical leg is as wide as the corner square, the horizontal leg as
# tall, so the inside corner is at (leg_x, leg_y)
set leg_x [expr {$offset + $width + $spine}]
set leg_y [expr {$offset + $height + $spine}]
set die_x [expr {$leg_x + 4 * ($width + $channel)}]
set die_y [expr {$leg_y + 4 * ($height + $channel)}]

proc microns {args} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value $args {expr {double($value) / $dbu}}]
}
set ::env(DIE_AREA) [microns 0 0 $die_x 0 $die_x $leg_y $leg_x $leg_y $leg_x $die_y 0 $die_y]
set ::env(CORE_AREA) [microns $margin $margin [expr {$die_x - $margin}] $margin \
  [expr {$die_x - $margin}] [expr {$leg_y - $margin}] [expr {$leg_x - $margin}] [expr {$leg_y - $margin}] \
  [expr {$leg_x - $margin}] [expr {$die_y - $margin}] $margin [expr {$die_y - $margin}]]

set area [expr {(double($die_x) * $leg_y + double($leg_x) * ($die_y - $leg_y)) / $dbu / $dbu}]
puts [format "outline: slice %.3f x %.3f um, spine %.3f um, channel %.3f um, inside corner at %.3f %.3f um, die %.3f x %.3f um, L area %.0f um2" \
  {*}[microns $width $height $spine $channel $leg_x $leg_y $die_x $die_y] $area]
