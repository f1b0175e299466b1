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

# Hold buffers that the routed layout no longer needs. Each buffer off the
# ports' nets whose worst hold path keeps `keep` at every corner without it
# is taken out, one at a time on the current timing: the fast corner's
# early delay of the buffer against that corner's slack, its slow corner's
# late delay against the slack of the others, which over-states it there. The router then
# takes the changed nets again and the extraction follows.
proc trim_hold_buffers {corners keep rules} {
  follow_edits
  set removed 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
      continue
    }
    # one that touches a port's net stays: it may be the port's only buffer
    set on_port 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        set on_port 1
      }
    }
    if {$on_port} {
      incr kept
      continue
    }
    set out [get_pins $name/Y]
    set in [get_pins $name/A]
    if {[catch {
      set early [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise], \
        [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
      set late [expr {max([get_property $out arrival_max_rise] - [get_property $in arrival_max_rise], \
        [get_property $out arrival_max_fall] - [get_property $in arrival_max_fall])}]
    }]} {
      # no arrival through it (an untimed branch): kept
      incr kept
      continue
    }
    set ok 1
    foreach corner $corners {
      set paths [find_timing_paths -through $out -path_delay min -corner $corner -group_path_count 1]
      if {![llength $paths]} {
        set ok 0
        break
      }
      set slack [get_property [lindex $paths 0] slack]
      set delay [expr {$corner eq "fast" ? $early : $late}]
      if {$slack - $delay < $keep} {
        set ok 0
        break
      }
    }
    if {$ok} {
      remove_buffers [list $name]
      incr removed
    } else {
      incr kept
    }
  }
  puts "trim: removed $removed hold buffers, kept $kept"
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
  puts "trim: routed again, [dict get $result violations] router violations"
  extract_routed $rules
}
