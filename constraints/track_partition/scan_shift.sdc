# CLOCKS
# The top feeds the scan clock to both clock ports in test mode.
create_clock -name scan_clk -period 40.0 [get_ports {host_clk wclk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The forwarded clock is the scan clock inverted by the cell at the east edge. It is created only after the tree is built,
# when the flow reads this file again, so that the tree builder never meets a generated clock on a port.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name phy_fwd_clk -source [get_ports wclk] -divide_by 1 -invert [get_ports phy_fwd_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks phy_fwd_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks phy_fwd_clk]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Every scan flop takes its scan input, and the reset synchronizers pass the raw resets through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts, since a reset would clear the chains.
set_case_analysis 1 [get_ports {host_rst_n wclk_rst_n}]

# PORT DRIVE AND LOAD
# The partition's timing views are written without port drivers, so that the top's own buffers are not counted twice.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]
set_input_delay {*}$scan_side -max 5.0 [get_ports scan_in*]
set_input_delay {*}$scan_side -min 0.4 [get_ports scan_in*]
set_output_delay {*}$scan_side -max 5.0 [get_ports scan_out*]
set_output_delay {*}$scan_side -min 0.0 [get_ports scan_out*]

# HOST INTERFACE
set host_inputs [get_ports {in_valid in_track* in_data* cfg_valid cfg_write cfg_track* cfg_address* cfg_wdata*}]
set host_outputs [get_ports {in_ready* cfg_rdata*}]
set_input_delay {*}$scan_side -max 2.0 $host_inputs
set_input_delay {*}$scan_side -min -0.35 $host_inputs
set_output_delay {*}$scan_side -max 2.0 $host_outputs
set_output_delay {*}$scan_side -min -0.35 $host_outputs

# SEQUENCER BROADCAST AND RUN STATUS
set broadcast [get_ports {seq_ratio* seq_band seq_run}]
set run_status [get_ports {track_primed* track_low*}]
set_input_delay {*}$scan_side -max 3.0 $broadcast
set_input_delay {*}$scan_side -min -0.35 $broadcast
set_output_delay {*}$scan_side -max 3.0 $run_status
set_output_delay {*}$scan_side -min -0.35 $run_status

# PHY SLOTS
set slots [get_ports phy_slot*]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_output_delay -clock phy_fwd_clk -max 1.8 $slots
    set_output_delay -clock phy_fwd_clk -min -1.0 $slots
} else {
    set_output_delay -clock scan_clk -clock_fall -max 1.8 $slots
    set_output_delay -clock scan_clk -clock_fall -min -1.0 $slots
}

# CLOCK PIN ARRIVALS
# The top brings the scan clock to wclk up to 0.1 ns before or after host_clk, through two test muxes and two
# trunks. The window is the clock's source latency, so paths between the partition's two trees are timed with
# either port up to 0.1 ns late, while paths within one tree keep it as reconvergence credit. It is set last, so
# that the port budgets above count from the arrival without it.
set_clock_latency -source -early 0.0 [get_clocks scan_clk]
set_clock_latency -source -late 0.100 [get_clocks scan_clk]
