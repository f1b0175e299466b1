# The slice is a square sized for TARGET_UTILIZATION of cells, taps and
# SRAMs over the core. Its side is a multiple of the common period of the M5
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

# two SRAMs and their halos stacked in a column
set column [expr {2 * $macro_height + 4 * $::env(MACRO_ROWS_HALO_Y) * $dbu}]
set die_side [expr {max($side, $column) + 2 * $margin}]
set die_side [expr {int(ceil($die_side / $outline_grid)) * $outline_grid}]

set die_um [expr {double($die_side) / $dbu}]
set margin_um [expr {double($margin) / $dbu}]
set core_um [expr {$die_um - $margin_um}]
set ::env(DIE_AREA) "0 0 $die_um $die_um"
set ::env(CORE_AREA) "$margin_um $margin_um $core_um $core_um"
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, taps about %.0f, grid %.3f um, die %.3f um square" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] $taps \
  [expr {double($outline_grid) / $dbu}] $die_um]
