# expect: PLACED CHECK PASS
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 300 -clock clk [get_ports in_data]
set_output_delay 300 -clock clk [get_ports out_data]
