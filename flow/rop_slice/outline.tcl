# The slice is sized for TARGET_UTILIZATION of cells, taps and SRAMs over
# the core. Its sides are multiples of the common period of the M5
# pin grid and the reserved M6 and M7 track pattern, so every copy at the top
# sits on the same tracks.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

source [file join $::env(LAYOUT_DIR) rules outline.tcl]
set outline_grid [outline_grid]

# cell area after the scan swap
set cell_area 0
set macro_area 0
set macro_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight])}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin ne "NULL"} {
      set area [expr {double([$twin getWidth]) * [$twin getHeight]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# taps: one per row end and one per tap distance
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight]}]
set row_height [$tap getHeight]
set margin [expr {4 * $row_height}]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {($side / $row_height) * ($side / (25.0 * $dbu) + 2)}]
  set side [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / $utilization)}]
}

# Two SRAMs and their halos stacked in a column set the least height. Where
# that is more than the square's side the slice keeps that height and is made
# narrower, so that utilization stays at the target.
set column [expr {2 * $macro_height + 4 * $::env(MACRO_ROWS_HALO_Y) * $dbu}]
set core_height [expr {max($side, $column)}]
set core_width [expr {$side * $side / $core_height}]
set die_height [expr {int(ceil(($core_height + 2 * $margin) / $outline_grid)) * $outline_grid}]
set die_width [expr {int(ceil(($core_width + 2 * $margin) / $outline_grid)) * $outline_grid}]

set width_um [expr {double($die_width) / $dbu}]
set height_um [expr {double($die_height) / $dbu}]
set margin_um [expr {double($margin) / $dbu}]
set ::env(DIE_AREA) "0 0 $width_um $height_um"
set ::env(CORE_AREA) "$margin_um $margin_um [expr {$width_um - $margin_um}] [expr {$height_um - $margin_um}]"
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, taps about %.0f, grid %.3f um, die %.3f x %.3f um" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] $taps \
  [expr {double($outline_grid) / $dbu}] $width_um $height_um]
