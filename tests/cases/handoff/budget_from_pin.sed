s/^\(set_input_delay -clock host_clk -max\) [-0-9.]* \(.*\) ;# \([-0-9.]*\) + [-0-9.]*$/\1 \3 \2/
