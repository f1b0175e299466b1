read_db $::env(HANDOFF_DB)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
if {[info exists ::env(HANDOFF_DEF)]} {
  write_def $::env(HANDOFF_DEF)
}
if {![info exists ::env(HANDOFF_LEF)]} {
  exit
}

# abstract with the L outline
# The abstract writer blocks every layer in use over the whole bounding box,
# which would close the notch and the reserved tracks. Its pins are kept, and
# its blockages are drawn again over the outline alone, with the reserved M6
# and M7 tracks left open at minimum spacing for routes over the block. The
# kit's technology LEF has no overlap layer, so the SIZE stays the bounding box.
set abstract $::env(HANDOFF_LEF).whole
write_abstract_lef -bloat_occupied_layers $abstract

source [file join [file dirname [info script]] .. rules outline.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set heights [lsort -integer -unique [lmap point [outline_points] {lindex $point 1}]]
set outline {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  foreach span [outline_spans 1 [expr {($low + $high) / 2}]] {
    lappend outline [list [lindex $span 0] $low [lindex $span 1] $high]
  }
}

# open bands across each reserved track, every fourth from the die origin
set open_bands {}
foreach layer_name $::env(RESERVED_TRACK_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set bands {}
  for {set i 0} {$i < [llength $tracks]} {incr i 4} {
    set centre [lindex $tracks $i]
    lappend bands [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
  }
  dict set open_bands $layer_name [list $horizontal $bands]
}

proc microns {args} {
  global dbu
  return [join [lmap value $args {format %.3f [expr {double($value) / $dbu}]}]]
}

# rectangle x0 y0 x1 y1 cut across its width or height by the open bands
proc cut_rect {rect horizontal bands} {
  lassign $rect x0 y0 x1 y1
  set low [expr {$horizontal ? $y0 : $x0}]
  set high [expr {$horizontal ? $y1 : $x1}]
  set pieces {}
  set from $low
  foreach band $bands {
    lassign $band band_low band_high
    if {$band_high <= $from || $band_low >= $high} {
      continue
    }
    if {$band_low > $from} {
      lappend pieces [list $from $band_low]
    }
    set from $band_high
  }
  if {$from < $high} {
    lappend pieces [list $from $high]
  }
  return [lmap piece $pieces {
    lassign $piece a b
    expr {$horizontal ? [list $x0 $a $x1 $b] : [list $a $y0 $b $y1]}
  }]
}

set file [open $abstract r]
set lines [split [read $file] "\n"]
close $file
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
if {$start < 0 || $end < 0} {
  utl::error FLW 750 "no blockage section in $abstract"
}
set layers {}
foreach line [lrange $lines $start $end] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    lappend layers $layer_name
  }
}

set blockages [list "  OBS"]
set open_count 0
foreach layer_name $layers {
  lappend blockages "    LAYER $layer_name ;"
  foreach rect $outline {
    set pieces [list $rect]
    if {[dict exists $open_bands $layer_name]} {
      lassign [dict get $open_bands $layer_name] horizontal bands
      set pieces [cut_rect $rect $horizontal $bands]
      incr open_count [expr {[llength $pieces] - 1}]
    }
    foreach piece $pieces {
      lappend blockages "      RECT [microns {*}$piece] ;"
    }
  }
}
lappend blockages "  END"

set file [open $::env(HANDOFF_LEF) w]
puts $file [join [concat [lrange $lines 0 [expr {$start - 1}]] $blockages [lrange $lines [expr {$end + 1}] end]] "\n"]
close $file
file delete $abstract
puts "abstract: [llength $layers] layers blocked over [llength $outline] outline rectangles, $open_count reserved track gaps on $::env(RESERVED_TRACK_LAYERS)"
