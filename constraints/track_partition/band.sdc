# HOST INTERFACE
source /opt/signoff/sdc.tcl
set host_side [at_mean_arrival host_clk]
set host_inputs [get_ports {in_valid in_track* in_data* cfg_valid cfg_write cfg_track* cfg_address* cfg_wdata*}]
set host_outputs [get_ports {in_ready* cfg_rdata*}]
set_input_delay {*}$host_side -max 2.0 $host_inputs
set_input_delay {*}$host_side -min -0.35 $host_inputs
set_output_delay {*}$host_side -max 2.0 $host_outputs
set_output_delay {*}$host_side -min -0.35 $host_outputs

# SEQUENCER BROADCAST AND RUN STATUS
set write_side [at_mean_arrival wclk]
set broadcast [get_ports {seq_ratio* seq_band seq_run}]
set run_status [get_ports {track_primed* track_low*}]
set_input_delay {*}$write_side -max 3.0 $broadcast
set_input_delay {*}$write_side -min -0.35 $broadcast
set_output_delay {*}$write_side -max 3.0 $run_status
set_output_delay {*}$write_side -min -0.35 $run_status

# PHY SLOTS
# The window is 0.2 ns wider on each side than at the top's pins, for the port buffers that the top adds.
set slots [get_ports phy_slot*]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_output_delay -clock phy_fwd_clk -max 1.8 $slots
    set_output_delay -clock phy_fwd_clk -min -1.0 $slots
} else {
    set_output_delay -clock wclk -clock_fall -max 1.8 $slots
    set_output_delay -clock wclk -clock_fall -min -1.0 $slots
}

# RESETS
# Raw resets are asynchronous and reach only the reset synchronizers, so they are bounded instead of timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {host_rst_n wclk_rst_n}]
set_false_path -hold -from [get_ports {host_rst_n wclk_rst_n}]

# SCAN PORTS
# The scan ports carry nothing in the bands and are timed in scan_shift. Scan inputs are taken as held, since
# scan flops ignore them while scan_en is low, and the chain outputs are only bounded.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]

# CLOCK CROSSINGS
# The host and write clocks are asynchronous. FIFO pointers in Gray code, the write side's reset release and the
# static tables and trims cross between them, so each path is bounded to the crossing bound, less than either period, and its
# hold check is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks wclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks wclk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks wclk]
set_false_path -hold -from [get_clocks wclk] -to [get_clocks host_clk]
