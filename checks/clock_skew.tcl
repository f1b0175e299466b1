set check_name "clock skew"
source [file join [file dirname [info script]] flat_design.tcl]

set max_skew $::env(CHECK_MAX_SKEW)
set max_insertion $::env(CHECK_MAX_INSERTION)
set macro_patterns [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : "fakeram*"}]

proc is_macro {pin patterns} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  foreach pattern $patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Every register of the project is rising-edge triggered, so the rising arrival at the clock pin is compared,
# late at both ends, and the insertion delay counts from the clock's source port.
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  set root 0.0
  foreach source $sources {
    set root [expr {max($root, [get_property $source arrival_max_rise])}]
  }
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      puts "$check_name: FAIL, no arrival at [get_full_name $pin]"
      exit 1
    }
    if {[is_macro $pin $macro_patterns]} {
      lappend macros [list [expr {$arrival - $root}] [get_full_name $pin]]
    } else {
      lappend flops [list [expr {$arrival - $root}] [get_full_name $pin]]
    }
  }
  if {[llength $flops] == 0} {
    puts "$check_name: FAIL, clock $name reaches no flip-flop"
    exit 1
  }
  set flops [lsort -real -index 0 $flops]
  lassign [lindex $flops 0] early early_pin
  lassign [lindex $flops end] late late_pin
  set skew [expr {$late - $early}]
  set verdict pass
  if {$skew > $max_skew || $late > $max_insertion} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s: %d flip-flops, insertion %.1f to %.1f ps, skew %.1f ps (%s)" \
    $name [llength $flops] $early $late $skew $verdict]
  puts "  earliest $early_pin"
  puts "  latest   $late_pin"
  if {[llength $macros] > 0} {
    set macros [lsort -real -index 0 $macros]
    puts [format "  %d macro clock pins, %.1f to %.1f ps, not judged" \
      [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
  }
}
puts "$check_name: [expr {$failed ? "FAIL" : "pass"}], skew at most $max_skew ps, insertion at most $max_insertion ps"
exit $failed
