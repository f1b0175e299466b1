read_db $::env(PLACED_DB)

# cells without signal pins (taps, fillers) stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_def $::env(PLACED_DEF)
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
