set check_name "clock slew"

# The limit is taken from the constraints as they are read, so it is recorded before the command runs.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}]
    set names {}
    foreach object [lindex $args end] {
      lappend names [get_name $object]
    }
    lappend clock_limits [list [lindex $values 0] $names]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] flat_design.tcl]

if {[llength $clock_limits] == 0} {
  puts "$check_name: no set_max_transition -clock_path in $::env(CHECK_SDC), nothing to judge"
  exit 0
}

set macro_patterns [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : "fakeram*"}]

proc passes_clock {instance patterns} {
  set master [get_property $instance ref_name]
  foreach pattern $patterns {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  set cell [get_lib_cells -of_objects $instance]
  return [expr {[get_property $cell is_clock_gate] || ![get_property $cell is_sequential]}]
}

# walk each clock from its source through buffers, inverters, gates and muxes to the clock pins
set failed 0
foreach entry $clock_limits {
  lassign $entry limit clock_names
  puts "limit $limit ps on the clock paths of $clock_names"
  foreach name $clock_names {
    set seen [dict create]
    set queue [get_property [get_clocks $name] sources]
    set worst 0.0
    set worst_pin ""
    set over 0
    while {[llength $queue] > 0} {
      set queue [lassign $queue driver]
      set net [get_nets -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      set pins [sta::net_connected_pins_sorted $net]
      foreach pin [concat [list $driver] $pins] {
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} {
          continue
        }
        dict set seen $pin_name 1
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $pin_name
        }
        if {$slew > $limit} {
          incr over
          if {$over <= 20} {
            puts [format "  %s %.1f ps" $pin_name $slew]
          }
        }
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
          continue
        }
        set instance [get_cells -of_objects $pin]
        if {[passes_clock $instance $macro_patterns]} {
          foreach output [get_pins -of_objects $instance -filter "direction==output"] {
            lappend queue $output
          }
        }
      }
    }
    if {$over > 0} {
      set failed 1
    }
    puts [format "%s: %d clock tree pins, worst %.1f ps at %s, %d over %s ps" \
      $name [dict size $seen] $worst $worst_pin $over $limit]
  }
}
puts "$check_name: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
