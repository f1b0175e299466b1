# Each SRAM clock pin gets a leaf buffer of its own beside the pin, driven by
# the net that feeds the nearest leaf of the register tree, so that it sits at
# the registers' depth without a long wire on a leaf. No leaf behind a clock
# gate is taken.
set block [ord::get_db_block]
set leaves {}
set pending [list [[$block findBTerm gpu_clk] getNet]]
set visited {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isBlock]} {
      continue
    } elseif {[$master isSequential]} {
      if {![string match ICG* [$master getName]]} {
        incr registers
      }
    } else {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $driver [$driver getLocation]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 750 "no leaf of the register tree found"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach entry $::sram_clock_pins {
  lassign $entry iterm
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver location
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set sram [$iterm getInst]
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_[string map {. _} [$sram getName]]"]
  set leaf_net [odb::dbNet_create $block "clknet_[string map {. _} [$sram getName]]"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  set x [expr {$pin_x + ($pin_x < $middle ? 3 : -3) * $dbu}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock: [$sram getName] on [$buffer getName], fed like [$best getName]"
}
global_connect

# Port budgets count from the mean clock arrival, which the SDC reads from the
# built tree. scan_en is left free and timed from that arrival, so that shift
# paths and the enable itself get hold repair.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival gpu_clk] [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
  source $::env(LAYOUT_DIR)/rop_slice/sram_clock.tcl
  estimate_parasitics -placement
}
if {[info exists ::env(SCAN_REORDER_WINDOW)]} {
  source $::env(LAYOUT_DIR)/scan/reorder.tcl
  estimate_parasitics -placement
}
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
