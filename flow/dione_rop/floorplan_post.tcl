source $::env(LAYOUT_DIR)/scan/swap.tcl
source $::env(LAYOUT_DIR)/rules/reserved_tracks.tcl
