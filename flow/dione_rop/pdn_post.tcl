# Straps above M5, drawn here because M6 and M7 keep their reserved tracks:
# M6 over the top-level rows, M7 over the whole L and onto the slices' M6
# pins, and a mesh of M8 and M9 with the supply pins on M9. None enters the
# notch.
source $::env(LAYOUT_DIR)/rules/reserved_straps.tcl
source $::env(LAYOUT_DIR)/rules/outline.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [inside_corner] leg_x leg_y
set slice_east 0
set slice_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} {
    set box [$inst getBBox]
    if {[$box xMin] < $leg_x} {
      set slice_east [expr {max($slice_east, [$box xMax])}]
    } else {
      set slice_north [expr {max($slice_north, [$box yMax])}]
    }
  }
}

set notch [list $leg_x $leg_y [$die xMax] [$die yMax]]
set vertical_slices [list 0 $leg_y $slice_east [$die yMax]]
set horizontal_slices [list $leg_x 0 [$die xMax] $slice_north]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

draw_reserved_straps M6 12 {VDD 0 VSS 6} $core_box [list $notch $vertical_slices $horizontal_slices]
draw_reserved_straps M7 12 {VDD 0 VSS 6} $core_box [list $notch]
set mesh_width [expr {int(1.6 * $dbu)}]
set mesh_pitch [expr {int(21.504 * $dbu)}]
draw_straps M8 $mesh_width $mesh_pitch {VDD VSS} $core_box [list $notch]
draw_straps M9 $mesh_width $mesh_pitch {VDD VSS} $core_box [list $notch]

connect_straps M5 M6 VIA56 {VDD VSS}
connect_straps M6 M7 VIA67 {VDD VSS}
connect_straps M7 M8 VIA78 {VDD VSS}
connect_straps M8 M9 VIA89 {VDD VSS} [expr {int(0.12 * $dbu)}]
make_supply_pins M9 {VDD VSS}
