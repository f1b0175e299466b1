# expect: invalid command name "at_mean_arrival"
create_clock -name gpu_clk -period 1000 [get_ports gpu_clk]
set_input_delay {*}[at_mean_arrival gpu_clk] -max 550 [get_ports {dn_*}]
