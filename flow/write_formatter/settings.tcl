# CELLS
set site CoreSite
set site_width 0.48
set row_height 3.78
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}

# FLOORPLAN
set core_margin {3.78 3.78 4.8 4.8}   ;# bottom top left right
set partition_master track_partition
set partition_count 4
set channel_width 40.0
set partition_halo 2.0
set spine_utilization 0.45
set least_spine_width 150.0
set port_strip_width 24.0
set partition_stage_patterns {u_partition_stage_%d.* u_sequencer_stage_%d.*}   ;# %d is the partition
set middle_patterns {u_host_interface.* u_sequencer.* u_watchdog.* u_*clock_mux*}
set stage_region_width 60.0
set region_utilization 0.5            ;# before scan flip-flops and repair

# PINS
set west_pin_layers {Metal3 Metal5}
set west_pin_span 600.0                ;# centred on mid-height

# ROUTING
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set track_x_pitch 0.48
set track_y_pitch 0.42

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set grid_strap_width 5.0
set grid_strap_pitch 60.0
set grid_strap_offset 20.0

# PLACEMENT
set place_density 0.55

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_bits {20 21 22 23 24}     ;# bits of the scan ports that carry this level's own chains
set scan_chain_limit 1000
set synchronizer_first_stage *stage1_q*   ;# never the last flip-flop of a chain

# CLOCK TREE
set trunk_clocks {
  host u_host_clock_mux.u_cell host_clk host_clk
  write u_write_clock_mux.u_cell wclk wclk_a
}                                     ;# name, root cell, partition pin, clock in band A
set source_clock_cells {u_source_a_clock_mux.u_cell u_source_b_clock_mux.u_cell}
set source_scan_clock_pin A1          ;# the scan clock's input of a source test mux
set root_output_pin X
set trunk_buffer_cell sg13g2_buf_16
set trunk_spacing 12.0                ;# between the two clocks' trunks
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}   ;# coarse, fine
set delay_limit 8
set padded_ports {phy*_slot* sg13g2_dlygate4sd1_1}   ;# 0.03 ns short of hold in scan shift at the typical corner
set spine_lead {host 0.0 write 0.45}  ;# ns the spine's registers stay ahead of the stages' mean, before routing
set branch_inset 20.0                 ;# branch buffers from the spine's east edge
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_cluster_size 8
set tree_cluster_diameter 60.0
set tree_max_skew 0.15

# REPAIR
set setup_margin 0.05
set hold_margin 0.1
set shift_hold_margin 0.1

# ROUTE
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set antenna_margin 10
set diode_offset 4.0                  ;# from a partition's edge

# VIEWS
set raw_reset_ports {host_rst_n wclk_rst_n}   ;# hand-off views state their checks as recovery and removal

# ECO
# The router's extraction reads hold at single ends up to 30 ps better than
# sign-off's, so a hold margin of 0.05 keeps 0.02 at sign-off.
set eco_modes {band_a band_b scan_shift}
set eco_corners {slow typ fast}
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_slew_margin 10                 ;# percent
set eco_cap_margin 10                  ;# percent
set eco_coupling_threshold 0.1         ;# fF, as sign-off's extraction
# The router times a port's hold against the late arrival of its reference
# register, sign-off against the early one. That reads the PHY slots 0.1 to
# 0.2 ns short in scan shift, so their padded way out is kept as it is.
set eco_kept_ports {phy*_fwd_clk phy*_slot*}
