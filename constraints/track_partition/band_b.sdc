source constraints/speed_grade.sdc

# CLOCKS
create_clock -name host_clk -period 8.0 [get_ports host_clk]
create_clock -name wclk -period 10.0 [get_ports wclk]
set_clock_uncertainty -setup 0.24 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]
set_clock_uncertainty -setup 0.30 [get_clocks wclk]
set_clock_uncertainty -hold 0.05 [get_clocks wclk]

# The forwarded clock is wclk inverted by the cell at the east edge. It is created only after the tree is built,
# when the flow reads this file again, so that the tree builder never meets a generated clock on a port.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name phy_fwd_clk -source [get_ports wclk] -divide_by 1 -invert [get_ports phy_fwd_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks phy_fwd_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks phy_fwd_clk]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift and the test bypasses of the reset synchronizers stay off in the bands.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
# The partition's timing views are written without port drivers, so that the top's own buffers are not counted twice.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port delays and exceptions, alike in both bands
source constraints/track_partition/band.sdc
