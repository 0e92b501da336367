/^set_input_delay -clock host_clk -max \([-0-9.]*\) .*$/{
p
s//set_input_delay -clock host_clk -max [expr {\1 - 0.005}] [get_ports s_axis_tvalid]/
}
