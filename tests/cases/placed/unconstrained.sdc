# expect: unconstrained endpoint out_data
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 300 -clock clk [get_ports in_data]
