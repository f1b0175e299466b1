# gpu_clk period of the speed grade, 1000 ps unless the run names another
set gpu_period [expr {[info exists ::env(GPU_PERIOD_PS)] ? $::env(GPU_PERIOD_PS) : 1000}]
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]

# scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rop_slice.tcl]
