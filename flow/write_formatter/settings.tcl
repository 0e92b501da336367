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
set scan_chain_bits {16 17}              ;# bits of the scan ports that carry this level's own chains
set scan_chain_limit 1000
set synchronizer_first_stage *stage1_q*   ;# never the last flip-flop of a chain
# Two chains cannot hold the top's trees apart, so chains cross trees through lockup latches.
set scan_lockup_cell $lockup_cell_pins
