# CLOCKS
# The test clock muxes give every register the scan clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Each forwarded clock is the scan clock inverted by the cell at a partition's east edge. They are created
# only after the tree is built, when the flow reads this file again, so that the tree builder never meets a
# generated clock on a port.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach partition {0 1 2 3} {
        create_generated_clock -name phy${partition}_fwd_clk -source [get_ports scan_clk] -divide_by 1 -invert \
            [get_ports phy${partition}_fwd_clk]
        set_clock_uncertainty -setup 1.2 [get_clocks phy${partition}_fwd_clk]
        set_clock_uncertainty -hold 0.05 [get_clocks phy${partition}_fwd_clk]
    }
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The test clock muxes pass the scan clock, every scan flop takes its scan input, and the reset
# synchronizers pass the raw resets through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts, since a reset would clear the chains.
set_case_analysis 1 [get_ports {host_rst_n wclk_rst_n}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {phy*_slot* phy*_fwd_clk}]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]
set_input_delay {*}$scan_side -max 3.6 [get_ports scan_in*]
set_input_delay {*}$scan_side -min 0.4 [get_ports scan_in*]
set_output_delay {*}$scan_side -max 3.6 [get_ports scan_out*]
set_output_delay {*}$scan_side -min 0.0 [get_ports scan_out*]

# HOST STREAMS
set stream_inputs [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$scan_side -max 3.6 $stream_inputs
set_input_delay {*}$scan_side -min 0.4 $stream_inputs
set_output_delay {*}$scan_side -max 3.6 $stream_outputs
set_output_delay {*}$scan_side -min 0.0 $stream_outputs

# PHY SLOTS
# In shift the slots carry scan data that no PHY samples, so the tester's budget of the other scan
# outputs applies to them, against the scan clock's mean arrival.
set_output_delay {*}$scan_side -max 3.6 [get_ports phy*_slot*]
set_output_delay {*}$scan_side -min 0.0 [get_ports phy*_slot*]
