package require json

lassign $argv design log_dir threads timeout models cell_models
set channel [open $design]
set config [json::json2dict [read $channel]]
close $channel

set bench [dict get $config bench]
set includes {}
foreach folder [concat [dict get $config inc] [dict get $bench inc]] {
    lappend includes +incdir+$folder
}

# a missing file fails every run
set files [concat $models [dict get $config files] [dict get $bench files]]
foreach path [concat $files $cell_models] {
    if {![file isfile $path]} {
        puts "FAIL missing file $path"
        exit 1
    }
}

# macro models ahead of the design, the kit's cell models last as libraries
# The kit's files set their own timescale, which would carry over into the files after them.
set sources [concat $includes $files]
foreach path $cell_models {
    lappend sources "-v $path"
}
file mkdir $log_dir
set file_list [file join $log_dir files.f]
set channel [open $file_list w]
puts $channel [join $sources "\n"]
close $channel

set timescale 1ns/1ps
if {[dict exists $bench timescale]} {
    set timescale [dict get $bench timescale]
}
set period [format %g [dict get [lindex [dict get $config clocks] 0] period_ns]]
set options [list -f $file_list --top [dict get $bench top] --timescale $timescale -nospecify --seed 1 \
    --threads $threads --build-threads $threads]

# one run for each set of plusargs, with the first clock's period added last
# A run passes when the simulator ends with status 0 and the log's last line is BENCH PASS, with no BENCH FAIL.
set runs [dict get $bench plusargs]
if {[llength $runs] == 0} {
    puts "FAIL no runs in $design"
    exit 1
}
set failed 0
foreach plusargs $runs {
    set name [string map {+ "" " " , / _} $plusargs]
    set log [file join $log_dir $name.log]
    set command [list timeout $timeout poppy sim {*}$options {*}$plusargs +period_ns=$period]
    set channel [open $log.cmd w]
    puts $channel "cd [pwd] && $command"
    close $channel

    set start [clock milliseconds]
    set status [catch {exec {*}$command >& $log}]
    set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
    set exit_code 0
    if {$status} {
        set exit_code [lindex $::errorCode 2]
    }

    set channel [open $log]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split $text "\n"] {
        if {[string trim $line] ne ""} {
            lappend lines [string trim $line]
        }
    }
    set last [lindex $lines end]
    if {$exit_code == 124} {
        puts "FAIL $plusargs ($seconds s, time-out after $timeout s, $log)"
        set failed 1
    } elseif {$status || $last ne "BENCH PASS" || [lsearch -glob $lines "*BENCH FAIL*"] >= 0} {
        puts "FAIL $plusargs ($seconds s, exit $exit_code, $log): $last"
        set failed 1
    } else {
        puts "pass $plusargs ($seconds s): $last"
    }
}
exit $failed
