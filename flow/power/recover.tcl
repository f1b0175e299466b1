set_thread_count $::env(RECOVER_THREADS)
source $::env(LAYOUT_HOOKS)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(RECOVER_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RECOVER_START_DB)
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
set_propagated_clock [all_clocks]
extract_routed $::env(RCX_RULES)

set db [ord::get_db]
set swap_slack $::env(RECOVER_SWAP_SLACK)
set keep_slack $::env(RECOVER_KEEP_SLACK)

proc output_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# logic off the clock network, in the flavour to swap from, with a twin of
# the same width in the flavour to swap to
proc candidates {from to swap_slack} {
  set found {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_$from $name] || [$master isBlock] || [$master isSequential]
        || [string match ICG* $name] || [string match spare_* [$inst getName]]} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    if {$on_clock || $twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
      continue
    }
    if {[output_slack $cell] > $swap_slack} {
      lappend found [list $cell $inst $master $twin]
    }
  }
  return $found
}

# Every step swaps all its candidates, then takes back those left under the
# slack to keep, until none is.
foreach step $::env(RECOVER_STEPS) {
  lassign [split $step :] from to
  set swapped [candidates $from $to $swap_slack]
  puts [format "recover: %s to %s, %d cells with more than %.0f ps of setup slack" $from $to [llength $swapped] $swap_slack]
  foreach entry $swapped {
    lassign $entry cell inst master twin
    $inst swapMaster $twin
  }
  for {set round 1} {$round <= 5} {incr round} {
    set kept {}
    set reverted 0
    foreach entry $swapped {
      lassign $entry cell inst master twin
      if {[output_slack $cell] < $keep_slack} {
        $inst swapMaster $master
        incr reverted
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
    if {$reverted == 0} {
      break
    }
  }
  puts [format "recover: %s to %s, %d cells kept after %d rounds" $from $to [llength $swapped] $round]
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(RECOVER_DB)
