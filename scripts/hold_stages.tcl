read_db $::env(HOLD_STAGES_DB)
set block [ord::get_db_block]

# hold buffers of this stage, by name
set listing [open $::env(HOLD_STAGES_LISTING) w]
puts $listing "database [file normalize $::env(HOLD_STAGES_DB)]"
puts $listing "design [$block getName]"
set instances [$block getInsts]
puts $listing "instances [llength $instances]"

set count 0
foreach inst $instances {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    puts $listing "hold $name [[$inst getMaster] getName]"
    incr count
  }
}

puts $listing "end $count"
close $listing
