if {[llength $argv] == 0 || [llength $argv] % 3 != 0} {
  puts stderr "usage: port_table.tcl CORNER MODEL FLAT ?CORNER MODEL FLAT ...?"
  exit 1
}

# slack by corner, view, port and check
set corners {}
set files {}
foreach {corner model flat} $argv {
  lappend corners $corner
  lappend files $corner $model $corner $flat
}
set slacks {}
set directions {}
set srams {}
foreach {corner path} $files {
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
foreach corner $corners {
  puts "     - setup, $corner"
  puts "     - hold, $corner"
}
set missing 0
foreach port [lsort [dict keys $directions]] {
  set cells {}
  foreach corner $corners {
    lappend cells [cell $corner $port setup] [cell $corner $port hold]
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
