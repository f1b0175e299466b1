package require json

lassign $argv design period log_dir
set channel [open $design]
set config [json::json2dict [read $channel]]
close $channel

set bench [dict get $config bench]
set includes {}
foreach folder [concat [dict get $config inc] [dict get $bench inc]] {
    lappend includes +incdir+$folder
}
set sources [concat $includes [dict get $config files] [dict get $bench files]]
file mkdir $log_dir

# one run for each set of plusargs, judged by its last line as the sign-off bench check does
set failed 0
foreach plusargs [dict get $bench plusargs] {
    set name [string map {+ "" " " , / _} $plusargs]
    set log [file join $log_dir $name.log]
    set status [catch {exec poppy sim {*}$sources --top [dict get $bench top] {*}$plusargs +period_ns=$period >& $log}]
    set lines [split [string trim [exec cat $log]] "\n"]
    if {$status || [lindex $lines end] ne "BENCH PASS" || [lsearch -glob $lines "*BENCH FAIL*"] >= 0} {
        puts "FAIL $plusargs ($log)"
        set failed 1
    } else {
        puts "pass $plusargs"
    }
}
exit $failed
