create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]

source [file join [file dirname [info script]] rop_slice.tcl]

# scan enable
budget input $gpu_outside 5000 [get_ports scan_en]
