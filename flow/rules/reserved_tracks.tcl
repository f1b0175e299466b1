# Every fourth track of the reserved layers, counted from the die origin, is
# left to routes that pass over the block. A blockage of one wire width sits
# on each, so neighbouring tracks stay usable at minimum spacing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set reserve_every 4

foreach layer_name $::env(RESERVED_TRACK_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set count 0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [expr {[$layer getDirection] eq "HORIZONTAL" ? [$die yMin] : [$die xMin]}]
  if {[lindex $tracks 1] - [lindex $tracks 0] <= [lindex $tracks 0] - $origin} {
    utl::error FLW 701 "first $layer_name track is not the first past the die origin"
  }
  for {set i 0} {$i < [llength $tracks]} {incr i $reserve_every} {
    set centre [lindex $tracks $i]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half_width}] \
        [$die xMax] [expr {$centre + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$centre - $half_width}] [$die yMin] \
        [expr {$centre + $half_width}] [$die yMax]
    }
    incr count
  }
  puts "reserved tracks: $count on $layer_name"
}
