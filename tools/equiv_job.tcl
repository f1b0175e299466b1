lassign $argv top clocks
set libs [lrange $argv 2 end]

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
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
puts "constants: {scan_en: 0}"
puts "hints: [quoted in/stages]"
puts "threads: 4"
puts "budget_wall_s: 3600"
puts "report_json: report.json"

# two clocks leave crossings and glitches to the crossing check
if {[llength $clocks] > 1} {
    puts "control_rule: off"
}
