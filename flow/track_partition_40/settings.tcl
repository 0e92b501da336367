source flow/track_partition/settings.tcl
source flow/spare_cells.tcl

# FLOORPLAN
# The 512-word SRAM is narrower and taller than the 256-word one, so its two
# pairs stand 1,139 um tall. The column holds a west channel, the SRAMs and
# their east halo, the east zone keeps its width, and the middle zone takes
# the height that the starting utilization leaves.
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set west_channel_width 40.0           ;# west of the SRAMs, for the ingress feed to both bands

# PINS
# West pins of the middle zone, from its centre outwards. The clock pins stand
# at the centre, which is the partition's mid-height.
set clock_ports {host_clk wclk}
set north_port_groups {
  {in_valid in_track in_data[63:32]}
  {cfg_valid cfg_write cfg_track cfg_address cfg_wdata}
  {scan_in scan_out}
}
set south_port_groups {
  {in_data[31:0]}
  {cfg_rdata}
  {seq_ratio seq_band seq_run}
  {host_rst_n wclk_rst_n test_mode scan_en}
}
set west_pin_pitch 1.26               ;# three Metal3 tracks, layers alternating

# SPARE CELLS
# Clusters stand on a lattice from the floorplan on, so that placement works
# round them from the start and none takes the room of the logic.
set spare_clusters 32
set spare_pitch 200.0
set spare_distance 220.0
