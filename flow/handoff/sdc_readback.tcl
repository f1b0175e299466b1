# The kit's Liberty files put timing groups on output ports, which the timer
# reports at every read (message 1212). That one message is silenced, so that
# any warning left in the log comes from the constraints.
suppress_msg 1212

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(READBACK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(READBACK_TOP)

set procs_before [info procs]
puts "readback: reading $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)

# a proc defined by the file means it sourced helpers of its own
set procs_added {}
foreach name [info procs] {
  if {$name ni $procs_before} {
    lappend procs_added $name
  }
}
if {[llength $procs_added] > 0} {
  puts "readback: error, the file defines procs: $procs_added"
  exit 1
}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  puts "readback: error, the file defines no clock"
  exit 1
}

puts "readback: [llength $clocks] clocks ([join [lmap clock $clocks {get_name $clock}] {, }]), [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
puts "readback: done"
