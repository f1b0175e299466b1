# one site each side for every core cell with five or more signal pins
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![string match CORE* [$master getType]] || [$master isFiller]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}

set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: [llength $padded_masters] masters with five or more signal pins"
