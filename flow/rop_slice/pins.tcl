# Signal pins sit on M5 tracks along the north edge, in the east half and clear
# of the east SRAM column, in the order of the slice port table from west to
# east. The clock pin is the last, nearest the spine of the vertical leg.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [$tech findLayer M5]

set pin_order {
  gpu_rst_n dn_valid dn_kind dn_block dn_pixels dn_color dn_mask dn_drain_credit
  up_credit up_mode_valid up_mode_block up_mode up_drain_valid up_drain_two
  up_drain_data up_buf_free scan_en scan_in scan_out gpu_clk
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set pins {}
set placed {}
foreach group $pin_order {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regsub {\[\d+\]$} $name {}] eq $group} {
      lappend members [list [bit_index $name] $name]
    }
  }
  foreach member [lsort -integer -index 0 $members] {
    lappend pins [lindex $member 1]
    dict set placed [lindex $member 1] 1
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 702 "slice port [$bterm getName] has no place in the pin order"
  }
}

# room between the middle of the edge and the east SRAM column
set macro_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_width [expr {max($macro_width, [[$inst getMaster] getWidth])}]
  }
}
set core [$block getCoreArea]
set x_low [expr {([$die xMin] + [$die xMax]) / 2}]
set x_high [expr {[$core xMax] - $macro_width - 2 * $::env(MACRO_ROWS_HALO_X) * $dbu}]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x >= $x_low && $x <= $x_high} {
    lappend tracks $x
  }
}
set step [expr {min(8, [llength $tracks] / [llength $pins])}]
if {$step < 2} {
  utl::error FLW 703 "[llength $pins] pins do not fit on [llength $tracks] M5 tracks"
}
set first [expr {([llength $tracks] - $step * ([llength $pins] - 1)) / 2}]

set width [expr {double([$layer getWidth]) / $dbu}]
set length [expr {4.0 * [$layer getPitch] / $dbu}]
set y [expr {double([$die yMax]) / $dbu - $length / 2}]
set index $first
foreach name $pins {
  set x [expr {double([lindex $tracks $index]) / $dbu}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $width $length]
  incr index $step
}
puts "pins: [llength $pins] on M5, every $step tracks"
