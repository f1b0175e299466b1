lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# port list of the top module
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^)\]*)\\);" $text -> list]} {
    puts stderr "drop_ports: no module $top in $source"
    exit 1
}
set names [string range $text {*}$list]
foreach port $ports {
    if {![regsub -all "\\s*,?\\s*\\m$port\\M" $names "" names]} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
    regsub {^\s*,\s*} $names "" names
    regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text
}
set text [string replace $text {*}$list $names]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
