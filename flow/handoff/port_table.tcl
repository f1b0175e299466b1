if {[llength $argv] != 4} {
  puts stderr "usage: port_table.tcl SLOW_MODEL SLOW_FLAT FAST_MODEL FAST_FLAT"
  exit 1
}

# slack by corner, view, port and check
set slacks {}
set directions {}
set srams {}
foreach corner {SS SS FF FF} path $argv {
  set file [open $path r]
  set rows 0
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 8} {
      puts stderr "$path: unreadable line: $line"
      exit 1
    }
    lassign $line view port direction check slack sram
    dict set slacks $corner $view $port $check $slack
    dict set directions $port $direction
    if {$sram} {
      dict set srams $port 1
    }
    incr rows
  }
  close $file
  if {$rows == 0} {
    puts stderr "$path: no paths"
    exit 1
  }
}

proc cell {corner port check} {
  global slacks
  foreach view {model flat} {
    if {![dict exists $slacks $corner $view $port $check]} {
      return "missing"
    }
    set $view [dict get $slacks $corner $view $port $check]
  }
  if {$model eq "-" && $flat eq "-"} {
    return ""
  }
  if {$model eq "-" || $flat eq "-"} {
    return "path in one view only"
  }
  return [format "%.1f (%+.1f)" $flat [expr {$model - $flat}]]
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - port"
foreach heading {"setup, SS" "hold, SS" "setup, FF" "hold, FF"} {
  puts "     - $heading"
}
set missing 0
foreach port [lsort [dict keys $directions]] {
  set cells {}
  foreach {corner check} {SS setup SS hold FF setup FF hold} {
    lappend cells [cell $corner $port $check]
  }
  if {[join $cells ""] eq ""} {
    continue
  }
  if {"missing" in $cells} {
    incr missing
  }
  set name "``$port`` ([dict get $directions $port])"
  if {[dict exists $srams $port]} {
    append name ", estimate"
  }
  puts "   * - $name"
  foreach text $cells {
    puts "     - $text"
  }
}
exit [expr {$missing > 0}]
