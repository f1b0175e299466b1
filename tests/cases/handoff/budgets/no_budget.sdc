# expect: no port budget
create_clock -name gpu_clk -period 1000.0000 [get_ports {gpu_clk}]
set_propagated_clock [get_clocks {gpu_clk}]
set_load -pin_load 10.0000 [get_ports {bin_done_valid}]
