source flow/write_formatter/settings.tcl
source flow/spare_cells.tcl

# FLOORPLAN
# The east strip holds the PHY port buffers and a spare cluster beside each
# partition's PHY pins. Its clusters are laid in four rows, so that the strip
# stays a plain channel with room for the port buffers beside the block.
set port_strip_width 32.0

# The reset synchronizers and the underflow flags stand in the middle region
# with the clock muxes. Outside it the legalizer put them beyond the region's
# ends, and the trees of the mux's source clocks spanned 760 um for six sinks.
set middle_patterns {u_host_interface.* u_sequencer.* u_watchdog.* u_*clock_mux* u_*reset_sync.* u_underflow_flags.*}

# PHY PINS
# Each partition's 57 PHY pins stand in one group at the height of its
# forwarded clock, in the partition's order, so that one spare cluster in the
# strip reaches every port buffer of the group.
set phy_pin_pitch 7.56
set phy_pin_layer Metal3

# SPARE CELLS
set spare_distance 250.0              ;# um from a cluster's centre to any cell, Manhattan
set spare_margin 10.0                 ;# um kept for a block that stands off the spine's middle
set strip_spare_rows 4

# CLOCK TREE
set spine_lead {host 0.3 write 0.45}  ;# ns the spine's registers stay ahead of the stages' mean, before routing
set partition_leaf_cell sg13g2_buf_8  ;# the leaf at each partition clock pin
