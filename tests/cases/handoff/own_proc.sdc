# expect: the file defines procs: budget
create_clock -name gpu_clk -period 1000 [get_ports gpu_clk]
proc budget {direction delay ports} {
    set_${direction}_delay -clock gpu_clk -max $delay $ports
}
budget input 550 [get_ports {dn_*}]
