# expect: the budget names a reference pin
create_clock -name gpu_clk -period 1000.0000 [get_ports {gpu_clk}]
set_input_delay 0.0000 -clock [get_clocks {gpu_clk}] -min -add_delay [get_ports {gpu_rst_n}]
set_input_delay 300.0000 -clock [get_clocks {gpu_clk}] -max -add_delay -reference_pin [get_pins {u_write_packer.g_fifo[2].u_fifo.count[3]$_SDFF_PP0_/CLK}] [get_ports {gpu_rst_n}]
