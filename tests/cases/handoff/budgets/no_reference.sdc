# expect: no reference register for fab_clk
create_clock -name gpu_clk -period 1000.0000 [get_ports {gpu_clk}]
create_clock -name fab_clk -period 2500.0000 [get_ports {fab_clk}]
set_input_delay 0.0000 -clock [get_clocks {gpu_clk}] -min -add_delay [get_ports {gpu_rst_n}]
set_input_delay 300.0000 -clock [get_clocks {gpu_clk}] -max -add_delay [get_ports {gpu_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay [get_ports {fab_rst_n}]
set_input_delay 1100.0000 -clock [get_clocks {fab_clk}] -max -add_delay [get_ports {fab_rst_n}]
