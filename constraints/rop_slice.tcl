set_clock_uncertainty -setup 30 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads
# The timing views are written without drivers, because a driver on the clock port is counted into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]

proc budget {direction clock delay ports} {
    set_${direction}_delay {*}$clock -max $delay $ports
    set_${direction}_delay {*}$clock -min 0 $ports
}

# link from the top
budget input $gpu_outside 550 [get_ports {dn_*}]
budget output $gpu_outside 550 [get_ports {up_*}]

# reset
# The top spreads gpu_rst_n from its port to all eight slices, so the slice keeps only 200 ps of the functional
# period of the speed grade for the register beside its pin, in both modes.
set reset_budget [expr {([info exists ::env(GPU_PERIOD_PS)] ? $::env(GPU_PERIOD_PS) : 1000) - 200}]
budget input $gpu_outside $reset_budget [get_ports gpu_rst_n]

# scan chains
budget input $gpu_outside 550 [get_ports {scan_in*}]
budget output $gpu_outside 550 [get_ports {scan_out*}]
