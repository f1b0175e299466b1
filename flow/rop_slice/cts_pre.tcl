source $::env(LAYOUT_DIR)/rules/padding.tcl

# Clock wires are estimated as M5, where the trunk is routed. The platform's
# value is about three times its resistance.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the clock net while the tree is built, so that the
# tree builder puts them on no macro tree of their own. The post hook hangs
# them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Case analysis keeps scan_en out of repair, so its port gets its buffer here.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set box [$port getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y [expr {double([$box yMin]) / $dbu - 2.0}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_tree \
  -location [list $x $y]
