# gpu_clk period of the speed grade, 1000 ps unless the run names another
set gpu_period [expr {[info exists ::env(GPU_PERIOD_PS)] ? $::env(GPU_PERIOD_PS) : 1000}]
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dione_rop.tcl]

# scan chains
# Chains 0 to 4 hold gpu_clk registers and chain 5 the fab_clk registers.
budget input $gpu_outside 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
budget output $gpu_outside 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
budget input $fab_outside 500 [get_ports {scan_in[5]}]
budget output $fab_outside 500 [get_ports {scan_out[5]}]
