# Two columns of two banks against the west and east core edges. The west
# column is mirrored so that the pins of all four face the logic between them.
# Each bank sits on the M4 pitch so that its pins land on tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [[$tech findLayer M4] getPitch]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 4} {
  utl::error FLW 704 "expected four banks u_bank0 to u_bank3, found [dict size $banks]"
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

set master [[dict get $banks 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set west [snap_up [$core xMin] $site_width]
set east [snap_down [expr {[$core xMax] - $width}] $site_width]
set south [snap_up [$core yMin] $pitch]
set north [snap_down [expr {[$core yMax] - $height}] $pitch]

foreach {index x y orientation} [list 0 $west $south MY 1 $west $north MY 2 $east $south R0 3 $east $north R0] {
  set inst [dict get $banks $index]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "bank $index: [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation"
}
