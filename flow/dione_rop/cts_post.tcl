# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again before timing repair. scan_en is left free and
# timed from that arrival, so that shift paths and the enable get hold repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival gpu_clk] [get_ports scan_en]
# The flow times scan_en at the functional periods, where its way into the
# fab_clk gates would cross clocks 500 ps apart. Shift runs both clocks at
# 100 MHz, so only hold is kept there.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks fab_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(SCAN_REORDER_WINDOW)]} {
  source $::env(LAYOUT_DIR)/scan/reorder.tcl
  estimate_parasitics -placement
}
# Case analysis keeps scan_en out of the flow's port buffering, and repair
# can then leave a register on the port's own net, so with SCAN_EN_PORT_BUFFER
# the port gets its buffer here, 2 um inside its pin on the south edge.
if {[info exists ::env(SCAN_EN_PORT_BUFFER)]} {
  set box [[[ord::get_db_block] findBTerm scan_en] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMax]) / $dbu + 2.0}]
  insert_buffer -buffer_cell $::env(SCAN_EN_PORT_BUFFER) -net scan_en -buffer_name scan_en_port \
    -net_name scan_en_tree -location [list $x $y]
  estimate_parasitics -placement
}
repair_prices
repair_timing_helper
detailed_placement
