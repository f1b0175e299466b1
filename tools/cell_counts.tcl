set channel [open [lindex $argv 0]]
set all 0
set area 0.0
array set count {buffers 0 ties 0 flops 0 gates 0 macros 0 slvt 0}
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)$} $line -> number cell_area cell] || $cell eq "cells"} {
        continue
    }
    incr all $number
    set area [expr {$area + $cell_area}]
    switch -glob $cell {
        BUF* { incr count(buffers) $number }
        TIE* { incr count(ties) $number }
        DFF* - SDF* { incr count(flops) $number }
        ICG* { incr count(gates) $number }
        *_ASAP7_* {}
        default { incr count(macros) $number }
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr count(slvt) $number
    }
}
close $channel

set logic [expr {$all - $count(buffers) - $count(ties)}]
puts [format "cells %d" $all]
puts [format "logic cells %d (buffers %d and ties %d aside)" $logic $count(buffers) $count(ties)]
puts [format "flops %d" $count(flops)]
puts [format "clock gates %d" $count(gates)]
puts [format "macros %d" $count(macros)]
puts [format "area %.1f um2" $area]
puts [format "slvt %d, %.1f%% of cells" $count(slvt) [expr {100.0 * $count(slvt) / max($all, 1)}]]
