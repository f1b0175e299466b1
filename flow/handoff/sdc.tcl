foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The constraints count the port budgets from the routed tree's mean clock
# arrival, which they find only when told that the tree is built. The file
# written here holds the resolved reference pins, so it needs none of the
# sign-off procs that the constraints source.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)
