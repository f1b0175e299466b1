# Pins by interface: fragments on the west edge of the corner square, AXI,
# AHB-Lite, the fabric clock and scan on its south edge, the tile descriptor
# on the notch's south-facing edge and the done report on its west-facing
# edge, with the main clock and reset at the notch's inside corner. Each group
# runs in port order along the tracks of the edge's pin layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
source [file join $::env(LAYOUT_DIR) rules outline.tcl]
set die [$block getDieArea]
lassign [inside_corner] leg_x leg_y
set margin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# ports of the groups, in order
proc ports {groups} {
  set block [ord::get_db_block]
  set names {}
  foreach group $groups {
    set members {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $group [regsub {\[\d+\]$} $name {}]] && ![dict exists $::placed_pins $name]} {
        lappend members $name
        dict set ::placed_pins $name 1
      }
    }
    lappend names {*}[lsort -dictionary $members]
  }
  return $names
}

# edge: side of the die the pin's outer end lies on, as the direction in
# which the die interior lies (east, north, south, west)
proc place_edge {names layer_name inward edge_position start end} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set along_x [expr {$inward in {north south}}]
  set tracks [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
  set usable [lmap track $tracks {expr {$track >= min($start, $end) && $track <= max($start, $end) ? $track : [continue]}}]
  if {$start > $end} {
    set usable [lreverse $usable]
  }
  set step [expr {min(8, [llength $usable] / max(1, [llength $names]))}]
  if {$step < 2} {
    utl::error FLW 734 "[llength $names] pins do not fit between [expr {double($start) / $dbu}] and [expr {double($end) / $dbu}] um"
  }
  set half_width [expr {[$layer getWidth] / 2}]
  set depth [expr {4 * [$layer getPitch]}]
  set index 0
  foreach name $names {
    set track [lindex $usable $index]
    switch $inward {
      north {set box [list [expr {$track - $half_width}] $edge_position [expr {$track + $half_width}] [expr {$edge_position + $depth}]]}
      south {set box [list [expr {$track - $half_width}] [expr {$edge_position - $depth}] [expr {$track + $half_width}] $edge_position]}
      east {set box [list $edge_position [expr {$track - $half_width}] [expr {$edge_position + $depth}] [expr {$track + $half_width}]]}
      west {set box [list [expr {$edge_position - $depth}] [expr {$track - $half_width}] $edge_position [expr {$track + $half_width}]]}
    }
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
    incr index $step
  }
  puts "pins: [llength $names] on $layer_name facing $inward, every $step tracks"
}

set ::placed_pins {}
set fragments [ports {frag0_valid frag0_ready frag0_* frag1_valid frag1_ready frag1_*}]
set south [ports {axi_aw* axi_w* axi_b* ahb_* fab_clk fab_rst_n scan_en scan_in scan_out}]
set descriptor [ports {gpu_clk bin_tile_*}]
set done [ports {gpu_rst_n bin_done_*}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $::placed_pins [$bterm getName]]} {
    utl::error FLW 735 "top port [$bterm getName] belongs to no pin group"
  }
}

set corner_gap [expr {2 * $margin}]
place_edge $fragments M4 east [$die xMin] [expr {$leg_y - $margin}] $margin
place_edge $south M5 north [$die yMin] $margin [expr {$leg_x - $margin}]
place_edge $descriptor M5 south $leg_y [expr {$leg_x + $corner_gap}] [$die xMax]
place_edge $done M4 west $leg_x [expr {$leg_y + $corner_gap}] [$die yMax]
