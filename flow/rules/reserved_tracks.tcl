# Every fourth track of the reserved layers, counted from the die origin, is
# left to routes that pass over the block. A blockage of one wire width sits
# on each, across the die outline, so neighbouring tracks stay usable at
# minimum spacing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set reserve_every 4
source [file join [file dirname [info script]] outline.tcl]

foreach layer_name $::env(RESERVED_TRACK_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set origin [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  if {[lindex $tracks 1] - [lindex $tracks 0] <= [lindex $tracks 0] - $origin} {
    utl::error FLW 701 "first $layer_name track is not the first past the die origin"
  }
  set count 0
  for {set i 0} {$i < [llength $tracks]} {incr i $reserve_every} {
    set centre [lindex $tracks $i]
    foreach span [outline_spans $horizontal $centre] {
      lassign $span low high
      if {$horizontal} {
        odb::dbObstruction_create $block $layer $low [expr {$centre - $half_width}] $high [expr {$centre + $half_width}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$centre - $half_width}] $low [expr {$centre + $half_width}] $high
      }
    }
    incr count
  }
  puts "reserved tracks: $count on $layer_name"
}
