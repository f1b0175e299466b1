# The tree is balanced on placement estimates, and global route moves the
# arrivals by tens of ps: at 909 ps the port registers came 70 ps before the
# budgets' reference. The leaves of the corner and port branches, and then
# the port branch as a whole, are balanced again here on the global-route
# parasitics, and timing is repaired again on the new arrivals.
source $::env(LAYOUT_DIR)/rules/padding.tcl
source $::env(LAYOUT_DIR)/dione_rop/clock_pads.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# new pads are numbered after the tree's
set ::clock_pads 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_pad_([0-9]+)$} [$inst getName] -> number] && $number > $::clock_pads} {
    set ::clock_pads $number
  }
}

# arrivals of the top's own gpu_clk registers, with those of the port branch apart
proc register_arrivals {port_leaves} {
  set all {}
  set ports {}
  foreach pin [all_registers -clock gpu_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rop_slice"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    set driver [driver_of [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]]
    if {$driver ne "" && [dict exists $port_leaves [$driver getName]]} {
      lappend ports $arrival
    }
  }
  list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]
}

proc report_arrivals {label port_leaves} {
  lassign [register_arrivals $port_leaves] mean port_mean low high
  puts [format "clock routed: %s, top registers %.1f to %.1f ps, mean %.1f ps, port registers mean %.1f ps" \
    $label $low $high $mean $port_mean]
}

global_route -start_incremental

# leaves again, on the routed estimate
set ::clock_leaf_parasitics -global_routing
source $::env(LAYOUT_DIR)/dione_rop/clock_leaves.tcl

set port_leaves {}
foreach leaf [dict get $branch_leaves clock_ports] {
  dict set port_leaves [[lindex $leaf 0] getName] 1
}
estimate_parasitics -placement
report_arrivals "placement estimate" $port_leaves
estimate_parasitics -global_routing
report_arrivals "global route" $port_leaves

# The port branch is padded up to the mean less the lead, a pad at a time
# of the size that lands nearest, since its own registers move the mean.
set ports_inst [$block findInst clock_ports]
for {set round 1} {$round <= 4} {incr round} {
  lassign [register_arrivals $port_leaves] mean port_mean
  set gap [expr {$mean - $::env(PORT_CLOCK_LEAD) - $port_mean}]
  set best ""
  foreach size $::env(CLOCK_TRIM_BUFFERS) {
    pad_branch $ports_inst 1 [$db findMaster $size]
    lassign [register_arrivals $port_leaves] trial_mean trial_port_mean
    set trial_gap [expr {$trial_mean - $::env(PORT_CLOCK_LEAD) - $trial_port_mean}]
    if {abs($trial_gap) < abs($gap)} {
      set gap $trial_gap
      set best $size
    }
    unpad_branch $ports_inst
  }
  if {$best eq ""} {
    break
  }
  pad_branch $ports_inst 1 [$db findMaster $best]
  puts [format "clock routed: port branch pad %d %s, %.1f ps from its target" $round $best $gap]
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_arrivals "balanced" $port_leaves

# timing again on the new arrivals
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
write_guides $::env(RESULTS_DIR)/route.guide
