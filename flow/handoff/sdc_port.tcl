foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# The constraints put each budget on the clock port as long as the tree is
# not built, so no register of this session is taken as the reference. The
# flat reference's arrivals are added to the written file afterwards.
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)
