create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

source [file join [file dirname [info script]] dione_rop.tcl]

# scan enable
budget input $gpu_outside 3000 [get_ports scan_en]
