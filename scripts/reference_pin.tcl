# Which register the port budgets take as their reference, on the flat design of both levels: the mean clock
# arrival, the registers nearest it, and the arrival of the registers named in REFERENCE_PINS (with # for the
# dollar sign of a register's name), at the corner read. It reads the arrivals through the procedures of the
# sign-off command's SDC helper that the constraints source, so the timer must be the one that takes them.
set check_name "reference pin"
source [file join [file dirname [info script]] .. checks flat_design.tcl]

set clock gpu_clk
if {[info commands ::clock_arrival::sinks] eq ""} {
  puts "$check_name: FAIL, the SDC helper's arrival procedures are not loaded in this timer"
  exit 1
}
set found [::clock_arrival::sinks $clock]
if {[dict size $found] != 1} {
  puts "$check_name: FAIL, [dict size $found] corners with arrivals of $clock, one expected"
  exit 1
}
set corner [lindex [dict keys $found] 0]
set pins [dict get $found $corner]
set mean [::clock_arrival::mean $pins]
puts [format "%s: %d registers, mean arrival %.4f ps at %s" $clock [dict size $pins] $mean $corner]
set ranked {}
dict for {pin time} $pins {
  lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $time]
}
set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
foreach entry [lrange $ranked 0 9] {
  lassign $entry off label time
  puts [format "nearest: %-90s arrival %.4f ps, off %.4f ps" $label $time $off]
}
set words [at_mean_arrival $clock]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  puts "$check_name: FAIL, no reference pin for $clock"
  exit 1
}
puts "chosen: [get_full_name [lindex $words $at+1]]"
set missing 0
foreach label [expr {[info exists ::env(REFERENCE_PINS)] ? [string map {# $} $::env(REFERENCE_PINS)] : {}}] {
  set at [lsearch -exact -index 1 $ranked $label]
  if {$at < 0} {
    puts "named: $label is no register clock pin of $clock"
    set missing 1
    continue
  }
  lassign [lindex $ranked $at] off label time
  puts [format "named: %-90s arrival %.4f ps, off %.4f ps, rank %d" $label $time $off [expr {$at + 1}]]
}
puts "$check_name: [expr {$missing ? "FAIL" : "done"}]"
exit $missing
