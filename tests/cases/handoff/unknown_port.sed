/^set_load 0\.020 \[get_ports {phy\*_slot\* phy\*_fwd_clk}\]$/a\
set_load 0.020 [get_ports phy4_slot*]
