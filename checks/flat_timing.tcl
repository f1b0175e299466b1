set check_name "flat timing"
source [file join [file dirname [info script]] flat_design.tcl]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

set failed 0
foreach {kind analysis} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $analysis]]
  set count [llength [find_timing_paths -path_delay $analysis -group_path_count 100000 -slack_max 0]]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "%s: worst slack %.1f ps, %d violating endpoints" $kind $slack $count]
}
puts "$check_name: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
