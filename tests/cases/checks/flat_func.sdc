create_clock -name gpu_clk -period 1000 [get_ports gpu_clk]
set_max_transition -clock_path 15 [get_clocks gpu_clk]
set_input_delay -clock gpu_clk 0 [get_ports din]
set_output_delay -clock gpu_clk 0 [get_ports dout]
