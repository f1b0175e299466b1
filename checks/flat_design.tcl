foreach name {CHECK_LIBS CHECK_TOP CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_BLOCK CHECK_BLOCK_NETLIST CHECK_BLOCK_SPEF CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$::check_name: FAIL, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_TOP_NETLIST) $::env(CHECK_TOP_SPEF) \
    $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $path]} {
    puts "$::check_name: FAIL, cannot read $path"
    exit 1
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)

# each copy of the block gets its own parasitics under its instance path
set copies [get_cells -filter "ref_name==$::env(CHECK_BLOCK)"]
if {[llength $copies] == 0} {
  puts "$::check_name: FAIL, no instance of $::env(CHECK_BLOCK) in $::env(CHECK_TOP)"
  exit 1
}
proc read_parasitics {copies} {
  read_spef $::env(CHECK_TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(CHECK_BLOCK_SPEF)
  }
}
read_parasitics $copies

# The port budgets count from the mean clock arrival of the routed tree, which the constraints find only when told
# that the tree is built. Their output loads then need the parasitics read once more.
set clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
read_parasitics $copies

# A net that the extraction misses would be timed without its wire, so every loaded net must be annotated.
# Drivers without a load, such as unused adder outputs, need no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  puts "$::check_name: FAIL, [llength $unannotated] loaded nets without parasitics, first at [lindex $unannotated 0]"
  exit 1
}
puts "$::check_name: $::env(CHECK_TOP) with [llength $copies] copies of $::env(CHECK_BLOCK), [llength [get_cells -hierarchical *]] instances"
