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
if {$slice eq "NULL" || [$slice getWidth] != [$slice getHeight]} {
  utl::error FLW 730 "the slice abstract is missing or not square"
}
set side [$slice getWidth]
set row_height [[$db findMaster $::env(TAP_CELL_NAME)] getHeight]
set margin [expr {4 * $row_height}]
set offset [on_grid [expr {double($margin) / $dbu}] $grid]
set spine [on_grid $::env(SPINE_WIDTH) $grid]
set channel [on_grid $::env(CHANNEL_WIDTH) $grid]
if {$channel > 12 * $dbu} {
  utl::error FLW 731 "channel of [expr {double($channel) / $dbu}] um is over 12 um"
}

set leg [expr {$offset + $side + $spine}]
set length [expr {$leg + 4 * ($side + $channel)}]

proc microns {args} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value $args {expr {double($value) / $dbu}}]
}
set ::env(DIE_AREA) [microns 0 0 $length 0 $length $leg $leg $leg $leg $length 0 $length]
set ::env(CORE_AREA) [microns $margin $margin [expr {$length - $margin}] $margin \
  [expr {$length - $margin}] [expr {$leg - $margin}] [expr {$leg - $margin}] [expr {$leg - $margin}] \
  [expr {$leg - $margin}] [expr {$length - $margin}] $margin [expr {$length - $margin}]]

set area [expr {(2.0 * $leg * $length - $leg * $leg) / $dbu / $dbu}]
puts [format "outline: slice %.3f um, spine %.3f um, channel %.3f um, leg %.3f um wide and %.3f um long, L area %.0f um2" \
  {*}[microns $side $spine $channel $leg $length] $area]
