# Chains are stitched by location after global placement. SDFH has only QN,
# so every stage inverts the shifted data.
#
# With SCAN_CHAINS (the slice) the flip-flops are cut into vertical stripes of
# equal count, and each chain runs south along the west half of its stripe
# and back north along the east half, so that it starts and ends near the pins
# on the north edge. With SCAN_CHAIN_CLOCKS (the top, pairs of chain and clock
# port) each chain holds the flip-flops of one clock and runs in horizontal
# bands, east and west in turn.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

set ::scan_report [open $::env(REPORTS_DIR)/scan_chains.txt w]

proc connect_chain {chain order} {
  set block [ord::get_db_block]
  set report $::scan_report
  lassign $::env(SCAN_BUFFER) buffer_name buffer_input buffer_output
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 721 "no ports scan_in\[$chain\] and scan_out\[$chain\]"
  }
  if {[llength $order] == 0} {
    utl::error FLW 720 "chain $chain has no flip-flops"
  }
  set net [$input_port getNet]
  puts $report "chain $chain: [llength $order] flip-flops from scan_in\[$chain\]"
  foreach entry $order {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    puts $report "  [$inst getName]"
  }

  # the chain's end drives the port through a buffer, and a tie cell left
  # with no load goes
  set old_net [$output_port getNet]
  $output_port disconnect
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $output_port connect $port_net
  set loads 0
  set ties {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } elseif {[$iterm isOutputSignal]} {
      utl::error FLW 722 "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell"
    } else {
      incr loads
    }
  }
  # A tie net that keeps other loads is renamed, because a netlist would
  # otherwise read it as the port's own bit and join it to the chain's end.
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  } elseif {[$old_net getName] eq [$output_port getName]} {
    $old_net rename "scan_out_tie_$chain"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm $buffer_input] connect $net
  [$buffer findITerm $buffer_output] connect $port_net
  lassign [[lindex $order end 2] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "  to scan_out\[$chain\]"
}

if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  # clock of each flip-flop, traced from the clock ports through buffers and gates
  set clock_of {}
  foreach {chain port} $::env(SCAN_CHAIN_CLOCKS) {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
          dict set clock_of [$inst getName] $chain
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set band [expr {int(10.8 * $dbu)}]
  foreach {chain port} $::env(SCAN_CHAIN_CLOCKS) {
    set members {}
    foreach entry $flops {
      lassign $entry x y inst
      if {[dict exists $clock_of [$inst getName]] && [dict get $clock_of [$inst getName]] == $chain} {
        set row [expr {$y / $band}]
        lappend members [list [expr {$row % 2 ? -$x : $x}] $row $inst]
      }
    }
    set order [lsort -integer -index 0 $members]
    set order [lsort -integer -index 1 $order]
    connect_chain $chain $order
  }
} else {
  set chains $::env(SCAN_CHAINS)
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]] \
      [lsort -integer -increasing -index 1 [lrange $stripe $middle end]]]
    connect_chain $chain $order
  }
}
close $::scan_report

# the chain-end buffers join the supply nets
global_connect
puts "scan stitch: [llength $flops] flip-flops"
