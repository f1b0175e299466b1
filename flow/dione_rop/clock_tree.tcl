# The gpu_clk root sits at the inside corner of the L. A trunk of repeaters
# runs up each spine, one repeater level with each slice's clock pin, and a
# tap buffer beside each repeater drives that pin across the channel. The
# registers of the corner square hang on a buffer beside the root. The tree
# builder then builds the register trees below, and the branches are padded
# to one latency: each slice counts with the insertion delay of its own
# timing model, so the near taps get delay and the top registers aim at the
# latency of the slice flops. fab_clk gets a tree of its own.
source $::env(LAYOUT_DIR)/rules/padding.tcl
source $::env(LAYOUT_DIR)/rules/outline.tcl
source $::env(LAYOUT_DIR)/dione_rop/clock_layers.tcl
source $::env(LAYOUT_HOOKS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
lassign [inside_corner] leg_x leg_y

source $::env(LAYOUT_DIR)/dione_rop/clock_pads.tcl

# sinks of the port net: the slices, and the registers and gates of the corner
set port_net [[$block findBTerm gpu_clk] getNet]
set slices {}
set corner_sinks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "rop_slice"} {
    lappend slices [$iterm getInst]
  } else {
    lappend corner_sinks $iterm
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 740 "gpu_clk reaches [llength $slices] slices, not 8"
}

# root and corner buffer at the inside corner
set inset [expr {3 * $dbu}]
set root_x [expr {$leg_x - 2 * $inset}]
set root_y [expr {$leg_y - 2 * $inset}]
set root [clock_buffer clock_root $trunk_master $port_net $root_x $root_y]
set corner [clock_buffer clock_corner $trunk_master $root [expr {$root_x - $inset}] [expr {$root_y - $inset}]]
foreach iterm $corner_sinks {
  $iterm disconnect
  $iterm connect $corner
}

# Registers that capture from the input ports named in PORT_CLOCK_INPUTS
# hang on a branch of their own beside the corner's, which is balanced to
# reach them ahead of the port budgets' reference. Their input paths then
# meet hold without padding. Registers behind a clock gate stay where they are.
set ::port_registers {}
if {[info exists ::env(PORT_CLOCK_INPUTS)] && $::env(PORT_CLOCK_INPUTS) ne ""} {
  set captures {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(PORT_CLOCK_INPUTS) {
      if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      if {[$master isSequential]} {
        dict set captures [$inst getName] 1
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set ports [clock_buffer clock_ports $trunk_master $root [expr {$root_x - $inset}] [expr {$root_y + $inset}]]
  set gated 0
  foreach iterm $corner_sinks {
    set inst [$iterm getInst]
    if {![dict exists $captures [$inst getName]]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gated
      continue
    }
    $iterm disconnect
    $iterm connect $ports
    dict set ::port_registers [$inst getName] 1
  }
  puts "clock balance: [dict size $::port_registers] port registers on clock_ports, $gated clock gates that capture from ports stay on clock_corner"
  if {[dict size $::port_registers] == 0} {
    utl::error FLW 742 "no register captures from the ports $::env(PORT_CLOCK_INPUTS)"
  }
}

# one trunk a leg, slices in order of distance from the root
set vertical {}
set horizontal {}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box xMin] < $leg_x} {
    lappend vertical [list [$box yMin] $inst]
  } else {
    lappend horizontal [list [$box xMin] $inst]
  }
}
foreach leg {vertical horizontal} {
  set previous $root
  foreach entry [lsort -integer -index 0 [set $leg]] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set pin [[$inst findITerm gpu_clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set name [$inst getName]
    if {$leg eq "vertical"} {
      set spine [expr {([$box xMax] + $leg_x) / 2}]
      set trunk [clock_buffer clock_trunk_$name $trunk_master $previous $spine $pin_y]
      set tap [clock_buffer clock_tap_$name $trunk_master $trunk [expr {[$box xMax] + $inset}] $pin_y]
    } else {
      set spine [expr {([$box yMax] + $leg_y) / 2}]
      set trunk [clock_buffer clock_trunk_$name $trunk_master $previous $pin_x $spine]
      set tap [clock_buffer clock_tap_$name $trunk_master $trunk $pin_x [expr {[$box yMax] + $inset}]]
    }
    set slice_pin [$inst findITerm gpu_clk]
    $slice_pin disconnect
    $slice_pin connect $tap
    set previous $trunk
  }
}
detailed_placement
clock_trunk_layers

# Every clock gate takes the strongest size, so that the registers behind it
# come no later than the others.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Register trees of both clocks. The trunk is held while the tree builder
# runs, which otherwise buffers it again.
set held_cells [get_cells clock_*]
set held_nets [get_nets {clock_root_out clock_trunk_*_out clock_tap_*_out}]
set_dont_touch $held_cells
set_dont_touch $held_nets
build_clock_tree $::env(CLOCK_TREE_BUFFERS) $::env(CLOCK_TRUNK_BUFFER) $::env(CLOCK_MAX_SLEW) $::env(CLOCK_MAX_SKEW) \
  $::env(CLOCK_CLUSTER_SIZE)
unset_dont_touch $held_nets
unset_dont_touch $held_cells

# Insertion delay of the slice flops, from the rising max_clock_tree_path
# arc of the slice's slow timing model. Its first entry, at no input slew, is
# taken, which the tap's sharp edge at the pin raises by only a few ps.
set ::slice_insertion ""
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  if {[string match rop_slice* [file tail $lib]]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set arc [string first max_clock_tree_path $text [string first {pin("gpu_clk")} $text]]
    regexp -start $arc {values\("([-0-9.]+)} $text -> ::slice_insertion
    break
  }
}
if {$::slice_insertion eq ""} {
  utl::error FLW 741 "no max_clock_tree_path on gpu_clk in a slow timing model of the slice"
}

# Latency of each branch of the root: the slice flops behind each tap, and
# the middle of the spread of the corner registers. The corner's tree is the
# densest and routes later than its estimate, so it counts CLOCK_CORNER_LATE
# later, a figure measured flat on the routed top.
proc branch_latencies {} {
  estimate_parasitics -placement
  set latencies {}
  foreach pin [get_pins u_slice*/gpu_clk] {
    set slice [get_property [get_cells -of_objects $pin] full_name]
    dict set latencies clock_tap_$slice [expr {[get_property $pin arrival_max_rise] + $::slice_insertion}]
  }
  set arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock gpu_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rop_slice"} {
      continue
    }
    if {[dict size $::port_registers] && [dict exists $::port_registers [[sta::sta_to_db_inst $cell] getName]]} {
      lappend port_arrivals [get_property $pin arrival_max_rise]
    } else {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set all [concat $arrivals $port_arrivals]
  set ::mean_arrival [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set arrivals [lsort -real $arrivals]
  dict set latencies clock_corner [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2 + $::env(CLOCK_CORNER_LATE)}]
  puts [format "clock balance: corner registers %.1f to %.1f ps, mean of all %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $::mean_arrival]
  if {[llength $port_arrivals]} {
    set port_arrivals [lsort -real $port_arrivals]
    dict set latencies clock_ports [expr {([lindex $port_arrivals 0] + [lindex $port_arrivals end]) / 2}]
    puts [format "clock balance: port registers %.1f to %.1f ps" [lindex $port_arrivals 0] [lindex $port_arrivals end]]
  }
  dict for {branch latency} $latencies {
    puts [format "clock balance: %s %.1f ps" $branch $latency]
  }
  return $latencies
}

# Pad every early branch up to the latest one. A round adds no more pads
# than fit into the deficit at the delay that a pad last added to that
# branch, so branches approach the latest from below.
set ::clock_pads 0
set pad_master [$db findMaster $::env(CLOCK_PAD_BUFFER)]
set pad_delay {}

# the latest branch, and for the port registers the mean arrival less the lead
proc branch_target {branch latencies} {
  if {$branch eq "clock_ports"} {
    return [expr {$::mean_arrival - $::env(PORT_CLOCK_LEAD)}]
  }
  return [tcl::mathfunc::max {*}[dict values [dict remove $latencies clock_ports]]]
}

if {[info exists ::env(CLOCK_LEAF_TARGET)]} {
  source $::env(LAYOUT_DIR)/dione_rop/clock_leaves.tcl
}

set latencies [branch_latencies]
for {set round 1} {$round <= 6} {incr round} {
  set target [branch_target clock_corner $latencies]
  set added {}
  dict for {branch latency} $latencies {
    if {![dict exists $pad_delay $branch]} {
      dict set pad_delay $branch $::env(CLOCK_PAD_DELAY)
    }
    set count [expr {int(([branch_target $branch $latencies] - $latency) / [dict get $pad_delay $branch])}]
    if {$count > 0} {
      pad_branch [$block findInst $branch] $count $pad_master
      dict set added $branch $count
    }
  }
  puts [format "clock balance: round %d to %.1f ps, %d pads" $round $target [tcl::mathop::+ 0 {*}[dict values $added]]]
  if {[dict size $added] == 0} {
    break
  }
  set previous $latencies
  set latencies [branch_latencies]
  dict for {branch count} $added {
    set gain [expr {([dict get $latencies $branch] - [dict get $previous $branch]) / $count}]
    dict set pad_delay $branch [expr {max($gain, 1.0)}]
  }
}

# The last step, under one pad, is taken by the size of each tap: the weakest
# size that keeps the slice at or ahead of the latest branch.
set target [branch_target clock_corner $latencies]
foreach branch [dict keys $latencies] {
  if {![string match clock_tap_* $branch]} {
    continue
  }
  set inst [$block findInst $branch]
  set best [$inst getMaster]
  foreach size $::env(CLOCK_TRIM_BUFFERS) {
    $inst swapMaster [$db findMaster $size]
    set latency [dict get [branch_latencies] $branch]
    if {$latency <= $target + 2.0} {
      set best [$inst getMaster]
    } else {
      break
    }
  }
  $inst swapMaster $best
  puts "clock balance: $branch trimmed to [$best getName]"
}

# The port branch keeps its strong buffer, whose sharp edge scales with the
# corner's. Its last step is one more pad, of the size that lands nearest
# its target, or none.
if {[dict exists $latencies clock_ports]} {
  set inst [$block findInst clock_ports]
  set latencies [branch_latencies]
  set best_gap [expr {abs([dict get $latencies clock_ports] - [branch_target clock_ports $latencies])}]
  set best ""
  foreach size $::env(CLOCK_TRIM_BUFFERS) {
    pad_branch $inst 1 [$db findMaster $size]
    set trial [branch_latencies]
    set gap [expr {abs([dict get $trial clock_ports] - [branch_target clock_ports $trial])}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $size
    }
    unpad_branch $inst
  }
  if {$best ne ""} {
    pad_branch $inst 1 [$db findMaster $best]
  }
  puts [format "clock balance: clock_ports last pad %s, %.1f ps from its target" [expr {$best eq "" ? "none" : $best}] $best_gap]
}
branch_latencies

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
clock_trunk_layers
