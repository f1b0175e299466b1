lassign $argv top clocks resets findings
set libs [lrange $argv 4 end]

proc quoted {words} {
    return "\[[join [lmap word $words {string cat ' $word '}] {, }]\]"
}

puts "input_paths:"
puts "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts "  - [quoted {in/net.v in/ref.v.boxes}]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libs]"
puts "mode: replace"

# x in the reference, such as a read past the end of an array, may take any value in the netlist
set channel [open $findings]
set unknown [regexp -line {^(x|undriven|full_case|parallel_case) } [read $channel]]
close $channel
puts "golden_x: [expr {$unknown ? {dont_care} : {free}}]"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
puts "reset: {[join [lmap reset $resets {string cat $reset ": 0"}] {, }]}"
puts "reset_cycles: 4"
puts "constants: {scan_en: 0}"
puts "hints: [quoted in/stages]"
puts "threads: 4"
puts "budget_wall_s: 3600"
puts "report_json: report.json"

# two clocks leave crossings and glitches to the crossing check
if {[llength $clocks] > 1} {
    puts "control_rule: off"
}
