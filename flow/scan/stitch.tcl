# Chains are stitched by location after global placement. The flip-flops are
# cut into SCAN_CHAINS vertical stripes of equal count, and each chain runs
# south along the west half of its stripe and back north along the east half,
# so that it starts and ends near the pins on the north edge. SDFH has only
# QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 720 "only [llength $flops] unstitched scan flip-flops"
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

lassign $::env(SCAN_BUFFER) buffer_name buffer_input buffer_output
set buffer_master [$db findMaster $buffer_name]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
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

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 721 "no ports scan_in\[$chain\] and scan_out\[$chain\]"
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
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm $buffer_input] connect $net
  [$buffer findITerm $buffer_output] connect $port_net
  lassign [[lindex $order end 2] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "  to scan_out\[$chain\]"
}
close $report
puts "scan stitch: $total flip-flops in $chains chains"
