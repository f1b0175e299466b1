set steps $::env(ACCOUNT_STEPS)
set out [open $::env(ACCOUNT_OUT) w]

proc emit {args} {
  puts $::out [join $args \t]
}

proc ps {value} {
  format %.3f $value
}

set_thread_count $::env(ACCOUNT_THREADS)
foreach lib $::env(ACCOUNT_LIBS) {
  read_liberty $lib
}
read_db $::env(ACCOUNT_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
emit run $::env(ACCOUNT_DB) $::env(ACCOUNT_CORNER) $::env(ACCOUNT_MODE) $::env(ACCOUNT_SPEF)

# cell list
if {"cells" in $steps} {
  emit units $dbu
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    emit cell [$inst getName] [$master getName] [format %.5f $area] {*}[$inst getLocation] [$inst getOrient]
  }
}
if {$steps eq "cells"} {
  emit end
  close $out
  exit
}

# hold buffers
set hold_names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    if {![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
      error "hold_account: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
    }
    lappend hold_names [$inst getName]
  }
}
set hold_names [lsort -dictionary $hold_names]
emit hold_buffers [llength $hold_names]

# parasitics
set estimate [expr {$::env(ACCOUNT_SPEF) eq ""}]
set patch [expr {"patch" in $steps}]
if {$patch && $estimate} {
  error "hold_account: the patch step needs a SPEF"
}
if {$estimate || $patch} {
  source $::env(ACCOUNT_RC)
} else {
  read_spef $::env(ACCOUNT_SPEF)
}

# The SPEF holds the buffered layout, so the nets on either side of each
# hold buffer are dropped from a copy of it and take placement estimates
# once the buffers are out. Every other net keeps its extraction.
if {$patch} {
  set patched {}
  foreach name $hold_names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        dict set patched [string map {\\ {}} [[$iterm getNet] getName]] 1
      }
    }
  }
  set patched_spef $::env(ACCOUNT_OUT).spef
  set source [open $::env(ACCOUNT_SPEF)]
  set target [open $patched_spef w]
  set names {}
  set mapping 0
  set dropped 0
  set skip 0
  while {[gets $source line] >= 0} {
    if {$skip} {
      if {[string match {[*]END*} $line]} {
        set skip 0
      }
      continue
    }
    if {$line eq "*NAME_MAP"} {
      set mapping 1
    } elseif {$mapping && [regexp {^([*][0-9]+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    } elseif {[regexp {^[*]D_NET (\S+)} $line -> key]} {
      set mapping 0
      set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
      if {[dict exists $patched $name]} {
        incr dropped
        set skip 1
        continue
      }
    } elseif {[string match {[*]PORTS} $line]} {
      set mapping 0
    }
    puts $target $line
  }
  close $source
  close $target
  if {$dropped != [dict size $patched]} {
    error "hold_account: the SPEF holds $dropped of the [dict size $patched] nets of the hold buffers"
  }
  emit patched $dropped
}

# Removal is checked against the instance count, because remove_buffers
# strips every buffer of the design, the clock tree's too, when its list
# is empty or names nothing.
if {"remove" in $steps} {
  if {!$estimate && !$patch} {
    error "hold_account: removal is timed on placement estimates or with the patch step"
  }
  if {![llength $hold_names] || [llength [get_cells $hold_names]] != [llength $hold_names]} {
    error "hold_account: the hold buffer list is empty or names missing instances"
  }
  set before [llength [$block getInsts]]
  remove_buffers [get_cells $hold_names]
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed > [llength $hold_names]} {
    error "hold_account: remove_buffers took $removed instances for [llength $hold_names] hold buffers"
  }
  set kept [lmap name $hold_names { if {[$block findInst $name] eq "NULL"} continue; set name }]
  emit removed $removed [llength $kept] {*}$kept
}

proc read_parasitics {} {
  if {$::estimate || $::patch} {
    estimate_parasitics -placement
  }
  if {$::patch} {
    read_spef $::patched_spef
  } elseif {!$::estimate} {
    read_spef $::env(ACCOUNT_SPEF)
  }
}
if {$estimate || $patch} {
  read_parasitics
}

set ::clock_tree_built 1
read_sdc $::env(ACCOUNT_SDC)
set_propagated_clock [all_clocks]

# The timer keeps each net's reduced model from the budgets' arrival queries,
# so the parasitics are read again under the full constraints, as sign-off
# does.
read_parasitics

# The estimator passes over nets that case analysis holds constant, such as
# the scan enable tree in the functional mode. Any other loaded net without
# parasitics stops the run.
if {$patch} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set constant 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      continue
    }
    set net [$pin net]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      error "hold_account: net [get_full_name $net] has no parasitics"
    }
    incr constant
  }
  emit unannotated $constant
}
emit worst_hold [ps [worst_slack -min]]

# every endpoint's worst hold path
if {"hold" in $steps} {
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    emit hold [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [ps [get_property $end slack]]
  }
}

# clock arrivals of the registers and the port budgets' reference
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

if {"clock" in $steps} {
  set registers [all_registers -clock_pins]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    emit reference $name [get_full_name $reference] {*}[lmap time [arrival $reference $name] { ps $time }]
    set mean [mean_clock_arrival $name]
    emit mean $name [ps $mean]

    # The budgets' mean takes the rising-edge registers of the clock, without
    # macros and clock gates. The same set is summed here and must give the
    # same mean, so that the members listed are the ones the budgets used.
    set members {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
        continue
      }
      dict set members [get_full_name $pin] 1
    }
    set sum 0.0
    set count 0
    foreach pin $registers {
      set label [get_full_name $pin]
      set times [arrival $pin $name]
      set member [dict exists $members $label]
      set driver -
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
          }
        }
      }
      if {![llength $times]} {
        emit register $name $label - - - $member $driver
        continue
      }
      lassign $times early late
      emit register $name $label [ps $early] [ps $late] [ps [expr {($early + $late) / 2}]] $member $driver
      if {$member} {
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
      }
    }
    if {!$count || abs($sum / $count - $mean) > 0.001} {
      error "hold_account: $count registers give a mean of $name apart from the budgets' [ps $mean] ps"
    }
  }

  # registers that an input port reaches without passing a register
  set sources [concat {*}[lmap clock [all_clocks] { lmap pin [$clock sources] { get_full_name $pin } }]]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_property $pin instance]
      if {[get_property $cell is_macro]} {
        emit capture [get_full_name $port] [get_full_name $pin] macro
        continue
      }
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
      emit capture [get_full_name $port] [get_full_name $pin] \
        [expr {[llength $clock_pin] ? [get_full_name [lindex $clock_pin 0]] : "logic"}]
    }
  }
}

# the external delay of each named port, as the worst path from it reads it
if {"ports" in $steps} {
  foreach port $::env(ACCOUNT_PORTS) {
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -from [get_ports $port] -path_delay $side -format full_clock_expanded -digits 4
      }
      set reference -
      set delay -
      foreach line [split $text \n] {
        if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+ \^ (\S+/CLK) } $line -> pin]} {
          set reference $pin
        }
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+) [\^v] input external delay} $line -> delay]} {
          break
        }
      }
      if {$delay eq "-"} {
        error "hold_account: no input external delay on the $side path from $port"
      }
      emit external $port $side $delay $reference
    }
  }
}

# Each hold buffer is followed forward through buffers to the pins that it
# serves, and back through buffers to the cell that drives its chain.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::buffer_masters $master]} {
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    dict set ::buffer_masters $master [expr {[llength $cell] && [get_property $cell is_buffer]}]
  }
  dict get $::buffer_masters $master
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[dict exists $::register_cells [$inst getName]]} {
    return register
  }
  if {[string match TIE* [$master getName]]} {
    return tie
  }
  return logic
}

if {"trace" in $steps} {
  set buffer_masters {}
  set register_cells {}
  foreach cell [all_registers -cells] {
    dict set register_cells [[sta::sta_to_db_inst $cell] getName] 1
  }
  foreach name $hold_names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [$inst getLocation] x y

    set head -
    set head_kind undriven
    set step $inst
    while {$step ne ""} {
      set net [[lindex [lmap iterm [$step getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
      set step ""
      foreach bterm [$net getBTerms] {
        set head [$bterm getName]
        set head_kind port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        if {[is_buffer [$iterm getInst]]} {
          set step [$iterm getInst]
        } else {
          set head [$iterm getName /]
          set head_kind [pin_kind $iterm]
        }
      }
    }

    set sinks {}
    set waiting [list $inst]
    while {[llength $waiting]} {
      set waiting [lassign $waiting step]
      set net [[lindex [lmap iterm [$step getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
      foreach bterm [$net getBTerms] {
        lappend sinks [list [$bterm getName] port]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_buffer [$iterm getInst]]} {
          lappend waiting [$iterm getInst]
        } else {
          lappend sinks [list [$iterm getName /] [pin_kind $iterm]]
        }
      }
    }

    set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    set ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set path [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [ps [get_property $end slack]]]
    } else {
      set path {- - -}
    }
    emit buffer $name [$master getName] [format %.5f $area] [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]] $head $head_kind {*}$path
    foreach sink $sinks {
      emit sink $name {*}$sink
    }
    foreach pin [get_fanout -from $output -endpoints_only] {
      emit reach $name [get_full_name $pin]
    }
  }
}

if {$patch} {
  file delete $patched_spef
}
emit end
close $out
