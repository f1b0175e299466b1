# The tree builder leaves the top's registers of one branch up to 70 ps
# apart at SS, and the registers behind clock gates come earliest. Each leaf
# driver of the corner and port branches, buffer or clock gate, is therefore
# sized so that the mean arrival of its registers lands nearest the
# CLOCK_LEAF_TARGET percentile of its branch's leaves. The branches are then
# padded as wholes, so the pad procs of the caller serve here too. After
# global route the caller names its parasitics in clock_leaf_parasitics.
if {![info exists ::clock_leaf_parasitics]} {
  set ::clock_leaf_parasitics -placement
}
estimate_parasitics $::clock_leaf_parasitics

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# clock_corner or clock_ports above a leaf, or nothing
proc leaf_branch {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$inst getName] in {clock_corner clock_ports}} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set inst [driver_of [$input getNet]]
    if {$inst eq ""} {
      return ""
    }
  }
  return ""
}

# registers of each leaf driver
set leaf_pins {}
foreach pin [all_registers -clock gpu_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "rop_slice"} {
    continue
  }
  set driver [driver_of [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]]
  if {$driver ne ""} {
    dict lappend leaf_pins [$driver getName] $pin
  }
}

proc leaf_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# A weak driver on a full leaf slows the edge at its registers past the
# sign-off's limit on clock-pin slew, so no size or pad may take the slew of
# the leaf's registers over CLOCK_MAX_SLEW.
proc leaf_gap {pins target} {
  foreach pin $pins {
    if {[get_property $pin slew_max] > $::env(CLOCK_MAX_SLEW)} {
      return ""
    }
  }
  expr {abs([leaf_mean $pins] - $target)}
}

# leaves of each branch with their mean arrival
set branch_leaves {}
dict for {name pins} $leaf_pins {
  set inst [$block findInst $name]
  set branch [leaf_branch $inst]
  if {$branch eq ""} {
    continue
  }
  dict lappend branch_leaves $branch [list $inst [leaf_mean $pins]]
}

set buffer_sizes [lmap name $::env(CLOCK_LEAF_BUFFERS) {$db findMaster $name}]
set gate_sizes [lmap name $::env(CLOCK_LEAF_GATES) {$db findMaster $name}]
# Resizing a leaf changes the load on its parent and so moves its siblings,
# so every leaf is judged again from its present arrival, in a few passes.
dict for {branch leaves} $branch_leaves {
  set percentile $::env(CLOCK_LEAF_TARGET)
  if {$branch eq "clock_ports" && [info exists ::env(CLOCK_LEAF_PORT_TARGET)]} {
    set percentile $::env(CLOCK_LEAF_PORT_TARGET)
  }
  set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  set target [lindex $means [expr {int(($percentile / 100.0) * ([llength $means] - 1))}]]
  set originals {}
  set padded {}
  for {set pass 1} {$pass <= $::env(CLOCK_LEAF_PASSES)} {incr pass} {
    foreach leaf $leaves {
      set inst [lindex $leaf 0]
      set pins [dict get $leaf_pins [$inst getName]]
      set sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_sizes : $buffer_sizes}]
      if {![dict exists $originals [$inst getName]]} {
        dict set originals [$inst getName] [[$inst getMaster] getName]
      }
      set best [$inst getMaster]
      set best_gap [leaf_gap $pins $target]
      foreach size $sizes {
        $inst swapMaster $size
        set gap [leaf_gap $pins $target]
        if {$gap ne "" && ($best_gap eq "" || $gap < $best_gap)} {
          set best $size
          set best_gap $gap
        }
      }
      $inst swapMaster $best

      # A small leaf sits a level higher than the rest, and no size of its
      # driver moves it far: it gets one pad in front, the size that lands
      # nearest the target.
      if {[$inst findITerm A] ne "NULL" && ![dict exists $padded [$inst getName]]
          && $target - [leaf_mean $pins] > $::env(CLOCK_LEAF_PAD_GAP)} {
        set best_gap [leaf_gap $pins $target]
        set best ""
        foreach size $buffer_sizes {
          pad_branch $inst 1 $size
          set gap [leaf_gap $pins $target]
          if {$gap ne "" && ($best_gap eq "" || $gap < $best_gap)} {
            set best $size
            set best_gap $gap
          }
          unpad_branch $inst
        }
        if {$best ne ""} {
          pad_branch $inst 1 $best
          dict set padded [$inst getName] 1
        }
      }
    }
  }
  set resized 0
  set after {}
  foreach leaf $leaves {
    set inst [lindex $leaf 0]
    if {[[$inst getMaster] getName] ne [dict get $originals [$inst getName]]} {
      incr resized
    }
    lappend after [leaf_mean [dict get $leaf_pins [$inst getName]]]
  }
  set after [lsort -real $after]
  puts [format "clock leaves: %s, %d leaves, %d resized, %d padded, to %.1f ps, means %.1f to %.1f ps before and %.1f to %.1f ps after" \
    $branch [llength $leaves] $resized [dict size $padded] $target [lindex $means 0] [lindex $means end] [lindex $after 0] [lindex $after end]]
}
detailed_placement
