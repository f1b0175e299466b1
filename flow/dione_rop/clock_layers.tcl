source $::env(LAYOUT_HOOKS)

# every clock net from the clock ports on that reaches no register clock pin
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set visited {}
  set pending {}
  foreach port $::env(CLOCK_PORTS) {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Trunk nets, the ones into the slices' clock pins included, keep to the
# clock layers. The router counts a net into a block's pin as a leaf, so its
# own clock layer range would leave those out.
proc clock_trunk_layers {} {
  set nets [lmap net [clock_trunk_nets] {$net getName}]
  hold_net_layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $nets]
  puts "clock layers: [llength $nets] trunk nets on $::env(CLOCK_TRUNK_LAYERS)"
}
