# expect: unparsed budget
create_clock -name gpu_clk -period 1000.0000 [get_ports {gpu_clk}]
set_output_delay 0.0000 -clock [get_clocks {gpu_clk}] -min -add_delay [get_ports {bin_done_valid}]
set_output_delay 350.0000 -clock [get_clocks {gpu_clk}] -clock_fall -max -add_delay [get_ports {bin_done_valid}]
