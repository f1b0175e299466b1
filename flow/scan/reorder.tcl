# The chains of the top are stitched again once the tree is built. A chain
# takes the leaf clusters of its clock from the latest arrival to the earliest,
# choosing the nearest among those that lie within the window of the latest one
# left, so that no shift path captures more than the window after its launch.
# The order is written to the scan report anew.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set window $::env(SCAN_REORDER_WINDOW)

# chains as stitched after placement
set chains {}
set chain ""
set stream [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^chain ([0-9]+):} $line -> chain]} {
    dict set chains $chain {}
  } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain $name
  }
}
close $stream
file rename -force $::env(REPORTS_DIR)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains_placed.txt

# clock arrival of every register on the estimated tree
set arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set arrival [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin arrival_max_rise]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain names} $chains {
  set flops [lmap name $names {$block findInst $name}]
  set input [[[lindex $flops 0] findITerm SI] getNet]
  set output_buffer [$block findInst scan_out_buffer_$chain]
  if {$output_buffer eq "NULL" || [llength $flops] < 2} {
    utl::error FLW 730 "chain $chain: no scan_out_buffer_$chain or fewer than two flip-flops"
  }

  # A chain that leaves its level through a port on a budget keeps the last
  # register of its stitch by location, which lies next to that port, so
  # that the path to the port stays short. Only the shift path into it can
  # capture later than the window, and hold repair takes that one.
  set kept_end {}
  if {[info exists ::env(SCAN_REORDER_KEEP_END)]} {
    set kept_end [lindex $flops end]
  }

  # The top's last register is a port register, whose clock must lie near
  # the mean, so with SCAN_REORDER_END_WINDOW the chain ends on the register
  # nearest its scan_out buffer among those within that window of the mean.
  if {[info exists ::env(SCAN_REORDER_END_WINDOW)]} {
    set times [lmap inst $flops {dict get $arrival [$inst getName]}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set out [centre $output_buffer]
    set best_gap ""
    foreach inst $flops time $times {
      if {abs($time - $mean) > $::env(SCAN_REORDER_END_WINDOW)} {
        continue
      }
      set gap [distance $out [centre $inst]]
      if {$best_gap eq "" || $gap < $best_gap} {
        set kept_end $inst
        set best_gap $gap
      }
    }
  }

  # leaf clusters with their latest arrival
  set clusters {}
  foreach inst [expr {$kept_end eq "" ? $flops : [lsearch -all -inline -not -exact $flops $kept_end]}] {
    if {![dict exists $arrival [$inst getName]]} {
      utl::error FLW 731 "chain $chain: [$inst getName] has no clock arrival"
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend clusters $leaf $inst
  }
  set latest {}
  dict for {leaf members} $clusters {
    dict set latest $leaf [tcl::mathfunc::max {*}[lmap inst $members {dict get $arrival [$inst getName]}]]
  }

  # clusters from the latest down, nearest first within the window
  set order {}
  set position [centre [lindex $flops 0]]
  set worst_rise 0.0
  set previous_arrival ""
  while {[dict size $latest]} {
    set top [tcl::mathfunc::max {*}[dict values $latest]]
    set best ""
    dict for {leaf time} $latest {
      if {$time < $top - $window} {
        continue
      }
      set gap [tcl::mathfunc::min {*}[lmap inst [dict get $clusters $leaf] {distance $position [centre $inst]}]]
      if {$best eq "" || $gap < $best_gap} {
        set best $leaf
        set best_gap $gap
      }
    }
    set members [dict get $clusters $best]
    dict unset latest $best
    while {[llength $members]} {
      set index 0
      set nearest ""
      foreach inst $members {
        set gap [distance $position [centre $inst]]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set pick $index
        }
        incr index
      }
      set inst [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      set time [dict get $arrival [$inst getName]]
      if {$previous_arrival ne ""} {
        set worst_rise [expr {max($worst_rise, $time - $previous_arrival)}]
      }
      set previous_arrival $time
      set position [centre $inst]
      lappend order $inst
    }
  }

  if {$kept_end ne ""} {
    lappend order $kept_end
  }

  # stitch in the new order
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  [$output_buffer findITerm A] disconnect
  set net $input
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [$output_buffer findITerm A] connect $net
  set wire 0
  set position [centre [lindex $order 0]]
  foreach inst [lrange $order 1 end] {
    set wire [expr {$wire + [distance $position [centre $inst]]}]
    set position [centre $inst]
  }
  puts [format "scan reorder: chain %s, %d flip-flops in %d clusters, latest capture %.1f ps after its launch, %.0f um between stages" \
    $chain [llength $order] [dict size $clusters] $worst_rise [expr {double($wire) / $dbu}]]

  puts $report "chain $chain: [llength $order] flip-flops from scan_in\[$chain\]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts $report "  to scan_out\[$chain\]"
}
close $report

# buffers that served only an old scan input go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] > 4} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 \
          && [string match BUF* [$master getName]]} {
          puts "scan reorder: [$inst getName] drives nothing now and goes"
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
        }
        break
      }
    }
  }
}
