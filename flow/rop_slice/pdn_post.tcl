# M6 straps between the reserved tracks, which are also the supply pins
source $::env(LAYOUT_DIR)/rules/reserved_straps.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
draw_reserved_straps M6 12 {VDD 0 VSS 6} [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
connect_straps M5 M6 VIA56 {VDD VSS}
make_supply_pins M6 {VDD VSS}
