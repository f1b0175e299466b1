# Each SRAM clock buffer is fed from the level of the tree and sized so that
# its SRAM's clock arrives SRAM_CLOCK_LEAD ps before the registers' mean
# arrival. Fed like a leaf, the buffer's own delay put the SRAM clock 30 to
# 60 ps after the registers, so the SRAM's 50 ps hold time cost several hold
# buffers on each input, and its read paths, the slice's longest, lost as
# much.
set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)

# mean register arrival
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]

set masters [lmap name $::env(SRAM_CLOCK_BUFFERS) {[ord::get_db] findMaster $name}]
foreach entry $::sram_clock_pins {
  lassign $entry iterm
  set sram [$iterm getInst]
  set buffer [$block findInst "clkbuf_[string map {. _} [$sram getName]]"]
  set input [$buffer findITerm A]
  set clock_pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]

  # tree nets above the buffer, up to the clock port
  set feeds {}
  set net [$input getNet]
  while {$net ne "NULL"} {
    lappend feeds $net
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  set best {}
  foreach feed $feeds {
    foreach master $masters {
      $input disconnect
      $input connect $feed
      $buffer swapMaster $master
      estimate_parasitics -placement
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $feed $master $arrival]
      }
    }
  }
  lassign $best gap feed master arrival
  $input disconnect
  $input connect $feed
  $buffer swapMaster $master
  puts [format "sram clock: %s by %s from %s, %.1f ps against %.1f" \
    [$sram getName] [$master getName] [$feed getName] $arrival $target]
}
