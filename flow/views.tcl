foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# port budgets against the built tree, without the driving cell, which the
# model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)
report_checks -path_delay min_max -format end -group_path_count 5
if {![info exists ::env(VIEW_LEF)]} {
  exit
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# pin order: edge, then position along it from the west or south end
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list [expr {[$die yMax] - $y}] north $x [expr {$y - [$die yMin]}] south $x \
        [expr {$x - [$die xMin]}] west $y [expr {[$die xMax] - $x}] east $y]
      set edge [lindex [lsort -integer -stride 3 -index 0 $gaps] 1]
      set along [lindex [lsort -integer -stride 3 -index 0 $gaps] 2]
      lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
      break
    }
    break
  }
}
set file [open $::env(VIEW_PINS) w]
puts $file "# edge pin layer x_um y_um"
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin edge along name layer x y
  puts $file "$edge $name $layer $x $y"
}
close $file
