# expect: ^set_input_delay 798\.2206 -clock \[get_clocks \{gpu_clk\}\] -max
# expect: ^set_input_delay 428\.7315 -clock \[get_clocks \{gpu_clk\}\] -min
# expect: ^set_output_delay -148\.2206 -clock \[get_clocks \{gpu_clk\}\] -min
# expect: ^set_output_delay -78\.7315 -clock \[get_clocks \{gpu_clk\}\] -max
create_clock -name gpu_clk -period 1000.0000 [get_ports {gpu_clk}]
set_propagated_clock [get_clocks {gpu_clk}]
set_input_delay 0.0000 -clock [get_clocks {gpu_clk}] -min -add_delay [get_ports {gpu_rst_n}]
set_input_delay 300.0000 -clock [get_clocks {gpu_clk}] -max -add_delay [get_ports {gpu_rst_n}]
set_output_delay 350.0000 -clock [get_clocks {gpu_clk}] -min -add_delay [get_ports {bin_done_valid}]
set_output_delay 350.0000 -clock [get_clocks {gpu_clk}] -max -add_delay [get_ports {bin_done_valid}]
