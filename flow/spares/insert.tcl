set_thread_count $::env(SPARES_THREADS)
read_db $::env(SPARES_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set level $::env(SPARES_LEVEL)
set report [open $::env(SPARES_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

# plan
set kinds {}
set groups_planned 0
foreach line [split [read [open $::env(SPARES_PLAN)]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  switch [lindex $line 0] {
    kind {
      lassign $line word name kind cell count tie
      if {$name ne $level} {
        continue
      }
      if {[$db findMaster $cell] eq "NULL"} {
        error "spares: no master $cell"
      }
      lappend kinds $kind $cell $count $tie
    }
    level {
      if {[lindex $line 1] eq $level} {
        lassign $line word name groups_planned reach_um
      }
    }
    share {}
    default {
      error "spares: unparsed plan line: $line"
    }
  }
}
if {$groups_planned == 0} {
  error "spares: the plan has no line for $level"
}
set reach [expr {round($reach_um * $dbu)}]

# targets: the registers and logic gates of synthesis, wherever layout put them
set synthesized [dict create]
set netlist [open $::env(SPARES_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
    dict set synthesized [string map {\\ ""} $name] 1
  }
}
close $netlist

set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master isFiller]
      || [$master getType] in {CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![$master isSequential] && ![dict exists $synthesized [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set box [$inst getBBox]
  lappend targets [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
note "spares: $level has [expr {[llength $targets] / 2}] registers and logic gates"

# Targets are counted in square bins. A group within the cover radius of a
# bin's centre is within the reach of every target in the bin, once the
# group's own spread and the bin's size are taken off.
set bin [expr {round($::env(SPARES_BIN_UM) * $dbu)}]
set spread [expr {round($::env(SPARES_SPREAD_UM) * $dbu)}]
set radius [expr {$reach - $spread - $bin}]
set core [$block getCoreArea]
set counts [dict create]
foreach {x y} $targets {
  dict incr counts [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
}

proc cover {x y} {
  set keys {}
  set i0 [expr {($x - [$::core xMin]) / $::bin}]
  set j0 [expr {($y - [$::core yMin]) / $::bin}]
  set span [expr {$::radius / $::bin + 1}]
  for {set i [expr {$i0 - $span}]} {$i <= $i0 + $span} {incr i} {
    for {set j [expr {$j0 - $span}]} {$j <= $j0 + $span} {incr j} {
      if {![dict exists $::counts $i,$j]} {
        continue
      }
      set bx [expr {[$::core xMin] + $i * $::bin + $::bin / 2}]
      set by [expr {[$::core yMin] + $j * $::bin + $::bin / 2}]
      if {abs($bx - $x) + abs($by - $y) <= $::radius} {
        lappend keys $i,$j
      }
    }
  }
  return $keys
}

# a group stands in the core, clear of the macros by a margin
set margin [expr {round($::env(SPARES_MARGIN_UM) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box xMin] + $margin}] [$box yMin] [expr {[$box xMax] - $margin}] [$box yMax]]
}

proc on_row {x y} {
  set best -1
  foreach box $::rows {
    lassign $box left bottom right top
    set px [expr {max($left, min($right, $x))}]
    set py [expr {max($bottom, min($top, $y))}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set where [list $px $py]
    }
  }
  return $where
}

# the nearest point on a row, moved off any macro and back onto a row
proc placeable {x y} {
  for {set round 0} {$round < 3} {incr round} {
    lassign [on_row $x $y] x y
    set moved 0
    foreach box $::macros {
      lassign $box left bottom right top
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
        continue
      }
      set moves [list [expr {$x - $left}] $left $y [expr {$right - $x}] $right $y \
        [expr {$y - $bottom}] $x $bottom [expr {$top - $y}] $x $top]
      lassign [lrange [lsort -integer -stride 3 -index 0 $moves] 0 2] distance x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Manhattan lattice: rows one radius apart, nodes two radii apart along a
# row, every other row shifted by one radius, so that no point is farther
# than the radius from a node. Nodes over no target are dropped, nodes on a
# macro move off it, and targets that are then left uncovered get a group of
# their own. Of several lattice offsets the one with the fewest groups wins.
proc lattice {offset_x offset_y} {
  set centres {}
  set row 0
  for {set y [expr {[$::core yMin] - $::radius + $offset_y}]} {$y < [$::core yMax] + $::radius} {incr y $::radius} {
    set shift [expr {($row % 2) * $::radius}]
    for {set x [expr {[$::core xMin] - 2 * $::radius + $offset_x + $shift}]} {$x < [$::core xMax] + $::radius} \
        {incr x [expr {2 * $::radius}]} {
      if {[llength [cover $x $y]] > 0} {
        lappend centres {*}[placeable $x $y]
      }
    }
    incr row
  }
  set uncovered $::counts
  foreach {x y} $centres {
    foreach key [cover $x $y] {
      dict unset uncovered $key
    }
  }
  while {[dict size $uncovered] > 0} {
    set best_gain 0
    foreach key [lsort -dictionary [dict keys $uncovered]] {
      lassign [split $key ,] i j
      set x [expr {[$::core xMin] + $i * $::bin + $::bin / 2}]
      set y [expr {[$::core yMin] + $j * $::bin + $::bin / 2}]
      set gain 0
      foreach other [cover $x $y] {
        if {[dict exists $uncovered $other]} {
          incr gain [dict get $uncovered $other]
        }
      }
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $x $y]
      }
    }
    lappend centres {*}$best
    foreach key [cover {*}$best] {
      dict unset uncovered $key
    }
  }
  return $centres
}

set centres {}
set trials $::env(SPARES_OFFSETS)
for {set a 0} {$a < $trials} {incr a} {
  for {set b 0} {$b < $trials} {incr b} {
    set trial [lattice [expr {2 * $radius * $a / $trials}] [expr {$radius * $b / $trials}]]
    if {$centres eq {} || [llength $trial] < [llength $centres]} {
      set centres $trial
      set chosen [list $a $b]
    }
  }
}
note [format "spares: cover radius %.2f um, %.1f um bins, %d bins of targets, lattice offset %s of %d x %d" \
  [expr {double($radius) / $dbu}] [expr {double($bin) / $dbu}] [dict size $counts] $chosen $trials $trials]

# A layout that the lattice covers with fewer groups than the plan gets the
# others where targets lie farthest from any group.
while {[llength $centres] / 2 < $groups_planned} {
  set best_gap -1
  foreach key [lsort -dictionary [dict keys $counts]] {
    lassign [split $key ,] i j
    set x [expr {[$core xMin] + $i * $bin + $bin / 2}]
    set y [expr {[$core yMin] + $j * $bin + $bin / 2}]
    set gap ""
    foreach {cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
    if {$gap > $best_gap} {
      set best_gap $gap
      set best [list $x $y]
    }
  }
  lappend centres {*}[placeable {*}$best]
  note [format "spares: a group added at %.1f %.1f um, %.1f um from the nearest" \
    [expr {double([lindex $centres end-1]) / $dbu}] [expr {double([lindex $centres end]) / $dbu}] [expr {double($best_gap) / $dbu}]]
}

# One that the lattice covers with more loses the groups whose removal
# leaves the smallest largest gap between a target and its nearest group.
proc largest_gap {centres} {
  set largest 0
  foreach key [dict keys $::counts] {
    lassign [split $key ,] i j
    set x [expr {[$::core xMin] + $i * $::bin + $::bin / 2}]
    set y [expr {[$::core yMin] + $j * $::bin + $::bin / 2}]
    set gap ""
    foreach {cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
    set largest [expr {max($largest, $gap)}]
  }
  return $largest
}
while {[llength $centres] / 2 > $groups_planned} {
  set best ""
  for {set index 0} {$index < [llength $centres]} {incr index 2} {
    set gap [largest_gap [lreplace $centres $index [expr {$index + 1}]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
  }
  note [format "spares: the group at %.1f %.1f um goes, the largest gap is then %.1f um" \
    [expr {double([lindex $centres $best]) / $dbu}] [expr {double([lindex $centres [expr {$best + 1}]]) / $dbu}] \
    [expr {double($best_gap) / $dbu}]]
  set centres [lreplace $centres $best [expr {$best + 1}]]
}

set group_count [expr {[llength $centres] / 2}]
note "spares: $group_count groups (plan $groups_planned)"
if {$group_count != $groups_planned} {
  error "spares: $group_count groups found, the plan has $groups_planned"
}

# Room: the fillers and decaps around each centre go. The window grows
# until they cover a few times the group's area, because a dense region
# leaves only short gaps between the cells that stay.
set group_area 0
foreach {kind cell count tie} $kinds {
  set master [$db findMaster $cell]
  set group_area [expr {$group_area + $count * double([$master getWidth]) * [$master getHeight]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set widest 0
set widest_count 0
foreach {kind cell count tie} $kinds {
  set width [[$db findMaster $cell] getWidth]
  if {$width > $widest} {
    set widest $width
    set widest_count $count
  }
}
set run_needed [expr {$widest + 2 * $site_width}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spacers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend spacers [expr {[$box yMin] / $row_height}] [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set gone [dict create]

proc spacers_in {x y half_width half_height} {
  set found {}
  set first [expr {($y - $half_height) / $::row_height - 1}]
  set last [expr {($y + $half_height) / $::row_height + 1}]
  for {set row $first} {$row <= $last} {incr row} {
    if {![dict exists $::spacers $row]} {
      continue
    }
    foreach spacer [dict get $::spacers $row] {
      lassign $spacer name left bottom right top
      if {$right > $x - $half_width && $left < $x + $half_width && $top > $y - $half_height && $bottom < $y + $half_height
          && ![dict exists $::gone $name]} {
        lappend found $spacer
      }
    }
  }
  return $found
}

set removed 0
foreach {x y} $centres {
  set half_width [expr {round($::env(SPARES_ROOM_UM) * $dbu)}]
  set half_height [expr {$::env(SPARES_ROOM_ROWS) * $row_height}]
  while 1 {
    set found [spacers_in $x $y $half_width $half_height]
    set area 0.0
    set by_row [dict create]
    foreach spacer $found {
      lassign $spacer name left bottom right top
      set area [expr {$area + double($right - $left) * ($top - $bottom)}]
      dict lappend by_row $bottom [list $left $right]
    }
    # gaps long enough for the widest cell with its padding
    set runs 0
    foreach bottom [dict keys $by_row] {
      set run_left -1
      set run_right -1
      foreach span [lsort -integer -index 0 [dict get $by_row $bottom]] {
        lassign $span left right
        if {$left == $run_right} {
          set run_right $right
          continue
        }
        if {$run_right - $run_left >= $run_needed} {
          incr runs
        }
        set run_left $left
        set run_right $right
      }
      if {$run_right - $run_left >= $run_needed} {
        incr runs
      }
    }
    if {$area >= $::env(SPARES_ROOM_FACTOR) * $group_area && $runs >= 2 * $widest_count} {
      break
    }
    set half_width [expr {$half_width * 3 / 2}]
    set half_height [expr {$half_height * 3 / 2}]
  }
  foreach spacer $found {
    set name [lindex $spacer 0]
    odb::dbInst_destroy [$block findInst $name]
    dict set gone $name 1
    incr removed
  }
  note [format "room at %.3f %.3f: %.1f x %.2f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {2.0 * $half_width / $dbu}] [expr {2.0 * $half_height / $dbu}]]
}
note "spares: $removed fillers and decaps removed"

# groups, each cell first at its centre
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set added {}
set nets {}
set group 0
foreach {x y} $centres {
  incr group
  set prefix [format spare_g%02d $group]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  set one [odb::dbNet_create $block ${prefix}_one]
  lappend nets $zero $one
  foreach {kind cell count tie} $kinds {
    set master [$db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$kind in {tiehi tielo} ? "${prefix}_$kind" : "${prefix}_$kind$index"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          switch $kind {
            tiehi { $iterm connect $one }
            tielo { $iterm connect $zero }
          }
          continue
        }
        if {[$master isSequential] || $tie eq "low"} {
          $iterm connect $zero
        } else {
          $iterm connect $one
        }
      }
    }
  }
}

# legalize the spares with every other cell locked
source $::env(LAYOUT_DIR)/rules/padding.tcl
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

set group 0
foreach {x y} $centres {
  incr group
  note [format "group spare_g%02d at %.3f %.3f" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach inst $added {
  set box [$inst getBBox]
  note [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# reach of each kind after legalization
proc nearest {x y points} {
  set best -1
  foreach {px py} $points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set worst_reach 0
foreach {kind cell count tie} $kinds {
  set places {}
  foreach inst $added {
    if {[[$inst getMaster] getName] eq $cell && [string match "*_$kind*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend places [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set worst 0
  foreach {x y} $targets {
    set distance [nearest $x $y $places]
    if {$distance > $worst} {
      set worst $distance
    }
  }
  note [format "reach %s %.2f um" $kind [expr {double($worst) / $dbu}]]
  if {$worst > $worst_reach} {
    set worst_reach $worst
  }
}
if {$worst_reach > $reach} {
  error [format "spares: reach %.2f um is over %.1f um" [expr {double($worst_reach) / $dbu}] $reach_um]
}

# only the tie nets are routed, on the low layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SPARES_TOP_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(LAYOUT_HOOKS)
set tie_names {}
foreach net $nets {
  lappend tie_names [$net getName]
}
hold_net_layers $::env(MIN_ROUTING_LAYER)-$::env(SPARES_TOP_LAYER) [get_nets $tie_names]
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(SPARES_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# wires of the tie nets by layer
set layers [dict create]
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "spares: [$net getName] has no wire"
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
}
note "tie net wire shapes by layer: $layers"

set cells_gone 0
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr cells_gone
    note "start cell $name is gone"
  } elseif {[$inst getPlacementStatus] ne [dict get $start_cells $name]} {
    note "start cell $name is [$inst getPlacementStatus], was [dict get $start_cells $name]"
  }
}
note "spares: [llength $added] cells added in $group_count groups, $cells_gone start cells removed, [llength $nets] tie nets routed"
close $report
write_db $::env(SPARES_DB)
