create_clock -name gpu_clk -period 1000 [get_ports gpu_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dione_rop.tcl]
