set check_name "port reference"
source [file join [file dirname [info script]] .. .. checks flat_design.tcl]

# early and late arrival of a clock's rising edge at a pin
proc rising_arrival {clock pin} {
  with_output_to_variable arrival {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
    puts "port reference: FAIL, no rising arrival of $clock at [get_full_name $pin]"
    exit 1
  }
  return [list $early $late]
}

# reference register of each clock, counted from its port
# The constraints choose it among every register of the flat top, slices
# included, which no session with the slice's model can see. Both arrivals
# are kept, because an input budget launches at the late one for setup and at
# the early one for hold, and an output budget captures the other way round.
set result [open $::env(PORT_REFERENCE_REPORT) w]
puts $result "# clock reference_pin early_ps late_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "port reference: FAIL, the constraints name no reference register of $name"
    exit 1
  }
  set pin [lindex $words [expr {$at + 1}]]
  set port [get_property $clock sources]
  if {[llength $port] != 1} {
    puts "port reference: FAIL, $name is not defined on exactly one port"
    exit 1
  }
  lassign [rising_arrival $name $port] port_early port_late
  lassign [rising_arrival $name $pin] early late
  set early [expr {$early - $port_early}]
  set late [expr {$late - $port_late}]
  puts $result [format "%s %s %.4f %.4f" $name [get_full_name $pin] $early $late]
  puts [format "port reference: %s from %s, early %.1f ps, late %.1f ps" $name [get_full_name $pin] $early $late]
}
close $result
