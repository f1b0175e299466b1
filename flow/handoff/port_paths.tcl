if {$::env(PORT_PATHS_VIEW) eq "flat"} {
  set check_name "port paths"
  source [file join [file dirname [info script]] .. .. checks flat_design.tcl]
} else {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_TOP_SPEF)
  set clock_tree_built 1
  foreach sdc $::env(CHECK_SDC) {
    source $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_TOP_SPEF)
}

# worst setup and hold slack of the paths through each port of the slice,
# over all copies
set block $::env(CHECK_BLOCK)
set copies [get_cells -filter "ref_name==$block"]
if {[llength $copies] == 0} {
  puts "port paths: FAIL, no instance of $block"
  exit 1
}
set groups {}
set directions {}
foreach copy $copies {
  foreach pin [get_pins -of_objects $copy] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set port [regsub {\[\d+\]$} [get_property $pin name] {}]
    dict lappend groups $port $pin
    dict set directions $port $direction
  }
}

set result [open $::env(PORT_PATHS_REPORT) w]
puts $result "# view port direction check slack_ps through_sram start end"
set found 0
foreach port [lsort [dict keys $groups]] {
  set pins [dict get $groups $port]
  set direction [dict get $directions $port]
  foreach {check delay} {setup max hold min} {
    # A model input is an endpoint of its own, so its paths are found by -to.
    set through [expr {$direction eq "input" && $::env(PORT_PATHS_VIEW) ne "flat" ? "-to" : "-through"}]
    set paths [find_timing_paths $through $pins -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $result "$::env(PORT_PATHS_VIEW) $port $direction $check - 0 - -"
      continue
    }
    set path [lindex $paths 0]
    set sram 0
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]} {
        set sram 1
      }
    }
    puts $result [format "%s %s %s %s %.1f %d %s %s" $::env(PORT_PATHS_VIEW) $port $direction $check \
      [get_property $path slack] $sram [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    incr found
  }
}
close $result
puts "port paths: $found worst paths of [dict size $groups] ports of $block, [llength $copies] copies"
