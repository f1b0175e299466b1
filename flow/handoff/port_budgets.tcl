if {[llength $argv] != 2} {
  puts stderr "usage: port_budgets.tcl WRITTEN_SDC REFERENCES"
  exit 1
}
lassign $argv written_path references_path

proc fail {message} {
  puts stderr "port budgets: FAIL, $message"
  exit 1
}

# clock, reference pin, early and late arrival
set references {}
set file [open $references_path r]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> clock pin early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    fail "$references_path: unreadable line: $line"
  }
  dict set references $clock [list $pin $early $late]
}
close $file

# An input budget moves by the arrival at which the reference launches, and an
# output budget by the arrival at which it captures. Setup launches late and
# captures early, hold the other way round.
set shifts {
  input,max {1 late}
  input,min {1 early}
  output,max {-1 early}
  output,min {-1 late}
}
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay (\[get_ports .*\])$}

set file [open $written_path r]
set lines [split [read $file] "\n"]
close $file
set budgets {}
set count 0
set used {}
set number 0
foreach line $lines {
  incr number
  if {![string match set_input_delay* $line] && ![string match set_output_delay* $line]} {
    lappend budgets $line
    continue
  }
  if {[string match *-reference_pin* $line]} {
    fail "$written_path:$number: the budget names a reference pin: $line"
  }
  if {![regexp $pattern $line -> direction delay clock bound ports] || ![string is double -strict $delay]} {
    fail "$written_path:$number: unparsed budget: $line"
  }
  if {![dict exists $references $clock]} {
    fail "$written_path:$number: no reference register for $clock"
  }
  lassign [dict get $shifts $direction,$bound] sign side
  set arrival [lindex [dict get $references $clock] [expr {$side eq "early" ? 1 : 2}]]
  lappend budgets [format "set_%s_delay %.4f -clock \[get_clocks \{%s\}\] -%s -add_delay %s" \
    $direction [expr {$delay + $sign * $arrival}] $clock $bound $ports]
  dict set used $clock 1
  incr count
}
if {$count == 0} {
  fail "$written_path: no port budget"
}

puts "# Port budgets against the clock ports. Each one holds the arrival of its clock's"
puts "# reference register at this corner, on the flat top:"
foreach clock [lsort [dict keys $used]] {
  lassign [dict get $references $clock] pin early late
  puts "#   $clock $pin early $early late $late"
}
puts [string trimright [join $budgets "\n"]]
puts stderr "port budgets: $count budgets against [join [lsort [dict keys $used]] {, }]"
