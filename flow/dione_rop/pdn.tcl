set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps, a VDD and VSS pair on tracks every 2.304 um, as in the slice
set m5 [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_pitch [$m5 getPitch]
set m5_width 0.12
set m5_first [expr {[lindex $m5_tracks 0] + int(ceil(double([$core xMin] - [lindex $m5_tracks 0]) / $m5_pitch + 2)) * $m5_pitch}]
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing [expr {4.0 * $m5_pitch / $dbu - $m5_width}] \
  -pitch 2.304 -offset [expr {double($m5_first - [$core xMin]) / $dbu}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
