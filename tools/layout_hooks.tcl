# route nets only on the given layer range, such as M5-M6
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# register trees below a trunk that is already built, within the slew and skew limits in ps
proc build_clock_tree {buffers root_buffer max_slew max_skew cluster_size} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -max_slew $max_slew -max_skew $max_skew \
    -sink_clustering_size $cluster_size -apply_ndr none
}

# Repair on a routed design, on extracted parasitics: hold to its margin,
# setup where it lies under its margin. The router takes the changed nets
# again and the extraction follows, round by round.
proc repair_routed {hold_margin setup_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -extract_args [list -ext_model_file $rules]
  extract_routed $rules
}

# parasitics of the routed wires, handed to the timer
proc extract_routed {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Setup repair prices area against period, and stops where a step is not
# worth its area though ends still miss. A layout that names a lower price
# in REPAIR_AREA_PER_PERIOD (percent of area that 1 % of period is worth)
# goes on, and closes the ends that are within reach. At that price repair
# took out two input port buffers, which sign-off asks for, so they are kept.
proc repair_prices {} {
  if {[info exists ::env(REPAIR_AREA_PER_PERIOD)]} {
    set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD) -close_reachable 1 -keep_port_buffers 1
  }
}
