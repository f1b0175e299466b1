foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# Units of each level with their highlight group, port groups, and the legend
# place as a fraction of the die. The viewer draws highlight groups 0 to 7 in
# the fixed colours below, and the legend repeats them. Yellow is left to the
# selected port nets.
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #a000a0 #4060ff}
set level [dict get {
  rop_slice {
    units {
      u_encoder {^u_encoder\.} 0
      u_tag_array {^u_tag_array\.} 2
      u_slice_in {^u_slice_in\.} 3
      u_bank_merge {^u_bank_merge\.} 4
      u_bank_arb {^u_bank_arb\.} 7
      "SRAM banks" {^u_bank\d\.u_ram$} 5
    }
    ports {dn_* up_*}
    legend {1.05 0.98}
  }
  dione_rop {
    units {
      u_distributor {^u_distributor\.} 0
      u_write_packer {^u_write_packer\.} 2
      u_tile_seq {^u_tile_seq\.} 3
      u_axi_wr_master {^u_axi_wr_master\.} 4
      "u_frag_in0, 1" {^u_frag_in\d\.} 7
      "u_ahb_cfg, u_cfg_cdc" {^u_(ahb_cfg|cfg_cdc)\.} 5
    }
    ports {frag0_* frag1_* axi_* ahb_* bin_tile_* bin_done_*}
    legend {0.45 0.95}
  }
} $design]

# spare-cell groups of release 1.2, alone in yellow
if {[info exists ::env(LAYOUT_SPARES)]} {
  dict set level units [list "spare cells" {^spare_g} 1]
  dict set level ports {}
}

# cells of an ECO, alone in yellow
if {[info exists ::env(LAYOUT_ECO)]} {
  dict set level units [list "ECO cells" $::env(LAYOUT_ECO) 1]
  dict set level ports {}
}

# units by name
# Macros take no part in the vote below, because their nets say nothing of the
# unit next to them.
set unit_of [dict create]
set macros [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set group -1
  foreach {unit pattern unit_group} [dict get $level units] {
    if {[regexp $pattern $name]} {
      set group $unit_group
      break
    }
  }
  if {[$master isBlock]} {
    if {$group >= 0} {
      dict set macros $name $group
    }
  } elseif {$group >= 0} {
    dict set unit_of $name $group
  } else {
    lappend open $inst
  }
}
set named [dict size $unit_of]

# Synthesis leaves most gates and every repair buffer without a hierarchical
# name. Each takes the unit that most of its neighbours on short signal nets
# belong to, repeated until nothing changes, so a chain of repeaters takes the
# unit at its end. Buffer trees of wide nets are reached once the limit is
# lifted.
# The cells of an ECO stand alone and take no neighbours.
set net_limits {16 1000000}
if {[info exists ::env(LAYOUT_ECO)]} {
  set net_limits {}
}
foreach net_limit $net_limits {
  while {[llength $open] > 0} {
    set found {}
    set still_open {}
    foreach inst $open {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $net_limit} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[dict exists $unit_of $other_name]} {
            dict incr votes [dict get $unit_of $other_name]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still_open $inst
      } else {
        lappend found [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    if {[llength $found] == 0} {
      break
    }
    set unit_of [dict merge $unit_of $found]
    set open $still_open
  }
}
puts "units: $named cells by name, [expr {[dict size $unit_of] - $named}] by connection, [llength $open] left out"

# display
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" color "#40404060"
dict for {name group} [dict merge $unit_of $macros] {
  gui::highlight_inst $name $group
}

# picture area, widened below for labels outside the die
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set low_x [expr {-0.02 * max($die_x, $die_y)}]
set low_y $low_x
set high_x [expr {$die_x - $low_x}]
set high_y [expr {$die_y - $low_y}]
set text_size [expr {int(round(15 * $::env(IMAGE_SIZE) / 1300.0))}]
set pixel [expr {1.1 * max($die_x, $die_y) / $::env(IMAGE_SIZE)}]
set character [expr {0.8 * $text_size * $pixel}]
set line [expr {1.8 * $text_size * $pixel}]

# port groups
# The nets of the ports are selected, and the name of each group is written
# outside the edge its pins sit on, next to their span. A name that would
# cover an earlier one moves away from it along its edge.
set gap [expr {0.5 * $character}]
set boxes {}
foreach pattern [dict get $level ports] {
  select -type Net -name $pattern
  set x0 {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set pin [$bpin getBBox]
      if {$x0 eq {}} {
        lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$pin xMin])}]
      set y0 [expr {min($y0, [$pin yMin])}]
      set x1 [expr {max($x1, [$pin xMax])}]
      set y1 [expr {max($y1, [$pin yMax])}]
    }
  }
  if {$x0 eq {}} {
    continue
  }
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] x0 y0 x1 y1
  set width [expr {[string length $pattern] * $character}]
  if {$x1 - $x0 >= $y1 - $y0 && $y0 < $gap} {
    set x [expr {($x0 + $x1 - $width) / 2}]
    set y [expr {-$gap - $line}]
    set step [list $gap 0]
  } elseif {$x1 - $x0 >= $y1 - $y0} {
    set x $x0
    set y [expr {$y1 + $gap}]
    set step [list $gap 0]
  } elseif {$x0 < $gap} {
    set x [expr {-$gap - $width}]
    set y [expr {($y0 + $y1 - $line) / 2}]
    set step [list 0 $gap]
  } else {
    set x [expr {$x1 + $gap}]
    set y [expr {$y1 + $gap}]
    set step [list 0 $gap]
  }
  set clear 0
  while {!$clear} {
    set clear 1
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x < $right && $x + $width > $left && $y < $top && $y + $line > $bottom} {
        set clear 0
        set x [expr {$x + [lindex $step 0]}]
        set y [expr {$y + [lindex $step 1]}]
        break
      }
    }
  }
  lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $line}]]
  add_label -position [list $x $y] -anchor "bottom left" -color yellow -size $text_size $pattern
  set low_x [expr {min($low_x, $x - $gap)}]
  set low_y [expr {min($low_y, $y - $gap)}]
  set high_x [expr {max($high_x, $x + $width + $gap)}]
  set high_y [expr {max($high_y, $y + $line + $gap)}]
}

# legend
lassign [dict get $level legend] legend_x legend_y
set x [expr {$legend_x * $die_x}]
set y [expr {$legend_y * $die_y}]
set entries [list "$design, routed" white]
foreach {unit pattern group} [dict get $level units] {
  lappend entries $unit [lindex $colours $group]
}
if {[llength [dict get $level ports]] > 0} {
  lappend entries "port nets" yellow
}
lappend entries "signal routing" "#a0a0a0" "power grid hidden" "#a0a0a0"
foreach {text colour} $entries {
  add_label -position [list $x $y] -anchor "top left" -color $colour -size $text_size $text
  set high_x [expr {max($high_x, $x + [string length $text] * $character)}]
  set y [expr {$y - $line}]
}

set width [expr {$high_x - $low_x}]
set height [expr {$high_y - $low_y}]
set pixels [expr {int($::env(IMAGE_SIZE) * min(1.0, $width / $height))}]
save_image -area [list $low_x $low_y $high_x $high_y] -width $pixels $::env(LAYOUT_IMAGE)
