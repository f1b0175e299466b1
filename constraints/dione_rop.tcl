set_clock_uncertainty -setup 30 [get_clocks {gpu_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {gpu_clk fab_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set fab_outside [at_mean_arrival fab_clk]

proc budget {direction clock delay ports} {
    set_${direction}_delay {*}$clock -max $delay $ports
    set_${direction}_delay {*}$clock -min 0 $ports
}

# fragment ports
budget input $gpu_outside 450 [get_ports {frag?_valid frag?_quad_x* frag?_quad_y* frag?_rate* frag?_coverage* frag?_color* frag?_mask* frag?_tile_end}]
budget output $gpu_outside 450 [get_ports {frag?_ready}]

# binner handshake
budget input $gpu_outside 350 [get_ports {bin_tile_valid bin_tile_x* bin_tile_y* bin_done_ready}]
budget output $gpu_outside 350 [get_ports {bin_tile_ready bin_done_valid bin_done_x* bin_done_y*}]

# axi write master
budget input $gpu_outside 500 [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
budget output $gpu_outside 500 [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awid* axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]

# ahb-lite slave
budget input $fab_outside 1100 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
budget output $fab_outside 1100 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# resets
# Both resets are released on an edge of their own clock. gpu_rst_n gets 300 ps outside, because the rest of the
# period carries it from the inside corner to the register beside the pin of the farthest slice.
budget input $gpu_outside 300 [get_ports gpu_rst_n]
budget input $fab_outside 1100 [get_ports fab_rst_n]

# configuration crossings
# cfg_cdc sends whole held words under a four-phase request and acknowledge through two-stage synchronizers, and
# the receiving side takes a word at least one of its own periods after the request arrives. Every path across
# is bounded by one functional gpu_clk period of the speed grade, the shorter of the two, in both modes.
set crossing_bound [expr {[info exists ::env(GPU_PERIOD_PS)] ? $::env(GPU_PERIOD_PS) : 1000}]
set_max_delay -ignore_clock_latency -from [all_registers -clock fab_clk] -to [all_registers -clock gpu_clk] $crossing_bound
# no hold check across the two asynchronous clocks, the bound above limits these paths
set_false_path -hold -from [all_registers -clock fab_clk] -to [all_registers -clock gpu_clk]
# status words and the acknowledge come back under the same handshake, with the same bound
set_max_delay -ignore_clock_latency -from [all_registers -clock gpu_clk] -to [all_registers -clock fab_clk] $crossing_bound
# no hold check across the two asynchronous clocks, the bound above limits these paths
set_false_path -hold -from [all_registers -clock gpu_clk] -to [all_registers -clock fab_clk]
