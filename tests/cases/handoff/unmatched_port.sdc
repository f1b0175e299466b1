# expect: dn_tile_end.*not found
create_clock -name gpu_clk -period 1000 [get_ports gpu_clk]
set_input_delay -clock gpu_clk -max 550 [get_ports {dn_valid dn_tile_end}]
