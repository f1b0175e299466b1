source $::env(LAYOUT_HOOKS)
repair_prices
source $::env(LAYOUT_DIR)/rules/padding.tcl
source $::env(LAYOUT_DIR)/dione_rop/clock_layers.tcl
clock_trunk_layers
