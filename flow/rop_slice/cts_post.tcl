# SRAM clock pins on the nearest leaf of the register tree, none behind a
# clock gate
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
    lappend leaves [list $net [$driver getLocation]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 750 "no leaf of the register tree found"
}
foreach entry $::sram_clock_pins {
  lassign $entry iterm
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "clock: [[$iterm getInst] getName] on [$best getName], [format %.1f [expr {double($best_distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]] um from its driver"
}

# Port budgets count from the mean clock arrival, which the SDC reads from the
# built tree. scan_en is left free and timed from that arrival, so that shift
# paths and the enable itself get hold repair.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival gpu_clk] [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
