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
