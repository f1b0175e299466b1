set_thread_count $::env(HOLD_THREADS)
source $::env(LAYOUT_HOOKS)

# every sign-off corner, each with its own libraries and slice model
define_corners {*}$::env(HOLD_CORNERS)
foreach corner $::env(HOLD_CORNERS) {
  foreach lib $::env(HOLD_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_START_DB)
repair_prices
source $::env(LAYOUT_DIR)/rules/padding.tcl

# one mode a run, with the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc report_hold {label} {
  foreach corner $::env(HOLD_CORNERS) {
    puts "hold: $::env(HOLD_MODE) $label $corner"
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
  }
}

extract_routed $::env(RCX_RULES)
report_hold routed

set block [ord::get_db_block]
# Hold buffers put in before routing for arrivals that later moved are taken
# out first where the routed layout keeps HOLD_TRIM_KEEP of hold without them
# (functional mode, whose paths include the scan links).
if {[info exists ::env(HOLD_TRIM_KEEP)] && $::env(HOLD_MODE) eq "func"} {
  trim_hold_buffers $::env(HOLD_CORNERS) $::env(HOLD_TRIM_KEEP) $::env(RCX_RULES)
  report_hold trimmed
}
set before [llength [$block getInsts]]
repair_routed $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $::env(RCX_RULES)
report_hold repaired
puts "hold: $::env(HOLD_MODE) added [expr {[llength [$block getInsts]] - $before}] cells"

if {[info exists ::env(HOLD_FILL_CELLS)]} {
  filler_placement $::env(HOLD_FILL_CELLS)
  check_placement
}
write_db $::env(HOLD_DB)
