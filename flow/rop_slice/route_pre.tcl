source $::env(LAYOUT_DIR)/rules/padding.tcl
source $::env(LAYOUT_HOOKS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router counts a clock gate as a register, so the nets into the gates
# would leave the trunk layers. Every clock net that reaches no flip-flop or
# SRAM is held to them by name.
set block [ord::get_db_block]
set trunk {}
set pending [list [[$block findBTerm gpu_clk] getNet]]
set visited {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ([$master isBlock] ||
        ([$master isSequential] && ![string match ICG* [$master getName]]))} {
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
    lappend trunk [$net getName]
  }
}
hold_net_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $trunk]
puts "clock: [llength $trunk] trunk nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
