source constraints/speed_grade.sdc

# CLOCKS
create_clock -name host_clk -period 8.0 [get_ports host_clk]
create_clock -name wclk_a -period $wclk_a_period [get_ports wclk_a]
create_clock -name wclk_b -period 10.0 [get_ports wclk_b]
set_clock_uncertainty -setup 0.24 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]
set_clock_uncertainty -setup $wclk_a_uncertainty [get_clocks wclk_a]
set_clock_uncertainty -hold 0.05 [get_clocks wclk_a]
set_clock_uncertainty -setup 0.30 [get_clocks wclk_b]
set_clock_uncertainty -hold 0.05 [get_clocks wclk_b]

# Each forwarded clock is the band A write clock inverted by the cell at a partition's east edge. They are created
# only after the tree is built, when the flow reads this file again, so that the tree builder never meets a
# generated clock on a port.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach partition {0 1 2 3} {
        create_generated_clock -name phy${partition}_fwd_clk -source [get_ports wclk_a] -divide_by 1 -invert \
            [get_ports phy${partition}_fwd_clk]
        set_clock_uncertainty -setup $wclk_a_uncertainty [get_clocks phy${partition}_fwd_clk]
        set_clock_uncertainty -hold 0.05 [get_clocks phy${partition}_fwd_clk]
    }
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The test clock muxes pass the functional clocks, and scan shift and the reset bypasses stay off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Band A: only wclk_a passes the glitch-free mux. Its other side keeps its clock, so that side's select synchronizer
# and enable stay timed.
set_case_analysis 0 [get_pins u_clock_mux.u_or/B]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {phy*_slot* phy*_fwd_clk}]

# HOST STREAMS
source /opt/signoff/sdc.tcl
set host_side [at_mean_arrival host_clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$host_side -max 3.6 $stream_inputs
set_input_delay {*}$host_side -min 0.4 $stream_inputs
set_output_delay {*}$host_side -max 3.6 $stream_outputs
set_output_delay {*}$host_side -min 0.0 $stream_outputs

# PHY SLOTS
foreach partition {0 1 2 3} {
    set slots [get_ports phy${partition}_slot*]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_output_delay -clock phy${partition}_fwd_clk -max 1.6 $slots
        set_output_delay -clock phy${partition}_fwd_clk -min -0.8 $slots
    } else {
        # Before the tree no forwarded clock exists, and the partition's timing view already counts
        # its write-tree insertion (1.2 ns at the slow corner) into the slots' clock-to-output. The
        # forwarded clock cancels that insertion once it exists, so the stand-in allows 1.0 ns of it.
        set_output_delay -clock wclk_a -clock_fall -max 0.6 $slots
        set_output_delay -clock wclk_a -clock_fall -min -0.8 $slots
    }
}

# RESETS
# Raw resets are asynchronous. They reach the reset synchronizers, here and in the partitions, and, unsynchronized,
# the gating of s_axis_tready and m_axis_tvalid and through it the skid buffer's and the return FIFO's
# registers, so that both handshakes are low from a reset's first edge. Every path from them is bounded instead of
# timed, those to the two outputs with the outputs' budgets.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {host_rst_n wclk_rst_n}]
set_false_path -hold -from [get_ports {host_rst_n wclk_rst_n}]

# SCAN PORTS
# The scan ports carry nothing in the bands and are timed in scan_shift. Scan inputs are taken as held, since
# scan flops ignore them while scan_en is low, and the chain outputs are only bounded.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]

# Crossings, alike in both bands
source constraints/write_formatter/crossings.sdc
