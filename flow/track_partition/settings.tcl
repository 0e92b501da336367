# CELLS
set site CoreSite
set site_width 0.48
set row_height 3.78
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}

# FLOORPLAN
set utilization 0.53
set core_margin {3.78 3.78 4.8 4.8}   ;# bottom top left right
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_count 4
set sram_halo 20.0
set band_height 90.0                  ;# between the pin edges of a facing pair
set east_zone_width 507.0
set least_middle_zone 150.0
set least_east_zone 300.0

# PINS
set west_pin_layers {Metal3 Metal5}
set east_pin_layer Metal3
set east_pin_pitch 8.4
set band_port_patterns {in_ready track_primed track_low}   ;# bit t sits in the band of track t
set forwarded_clock_port phy_fwd_clk
set slot_port phy_slot
set slot_bits_per_track 14

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set track_x_pitch 0.48
set track_y_pitch 0.42

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set core_strap_width 1.0
set core_strap_pitch 151.2
set core_strap_offset 1.68            ;# a Metal5 track near the middle of a row
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# PLACEMENT
set place_density 0.62

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_bits {0 1 2 3 4}            ;# bits of the scan ports that carry this level's own chains
set scan_chain_limit 1000
set synchronizer_first_stage *stage1_q*   ;# never the last flip-flop of a chain

# CLOCK TREE
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_cluster_size 8
set tree_cluster_diameter 60.0
set tree_max_skew 0.15
set sram_read_clock_pin B_CLK
set sram_read_data_pins B_DOUT*
set capture_root_buffer sg13g2_buf_16
set capture_leaf_buffer sg13g2_buf_4
set capture_group_size 5               ;# a root drives its read clock pin and seven leaves, within the fanout limit of 8

# REPAIR
set setup_margin 0.05
set hold_margin 0.1                   ;# the routed estimate before the ECO; the ECO repairs to sign-off's extraction
set shift_hold_margin 0.1

# ROUTE
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set antenna_margin 10

# VIEWS
set raw_reset_ports {host_rst_n wclk_rst_n}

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
set eco_kept_ports {phy_fwd_clk}
