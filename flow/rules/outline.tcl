# points of the die outline as {x y} pairs
proc outline_points {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  if {[llength [lindex $points 0]] == 2} {
    return $points
  }
  # some builds hand back the point vector itself
  set result {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend result [list [$point getX] [$point getY]]
  }
  return $result
}

# spans of a rectilinear die outline along the line at position
proc outline_spans {horizontal position} {
  set points [outline_points]
  set crossings {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x1 y1
    if {$horizontal} {
      lassign [list $x0 $y0 $x1 $y1] along0 across0 along1 across1
    } else {
      lassign [list $y0 $x0 $y1 $x1] along0 across0 along1 across1
    }
    if {$along0 == $along1 && $position > min($across0, $across1) && $position < max($across0, $across1)} {
      lappend crossings $along0
    }
  }
  set spans {}
  foreach {low high} [lsort -integer $crossings] {
    lappend spans [list $low $high]
  }
  return $spans
}

# common period of the M5 pin grid and the reserved M6 and M7 track pattern,
# on which outlines and block origins lie
proc outline_grid {} {
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  foreach {layer_name multiple} {M5 1 M6 4 M7 4} {
    set period [expr {[[$tech findLayer $layer_name] getPitch] * $multiple}]
    set a $grid
    set b $period
    while {$b != 0} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set grid [expr {$grid * $period / $a}]
  }
  return $grid
}

# the inside corner of an L outline, the one point off the bounding box edges
proc inside_corner {} {
  set die [[ord::get_db_block] getDieArea]
  foreach point [outline_points] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      return $point
    }
  }
  utl::error FLW 732 "the die outline has no inside corner"
}
