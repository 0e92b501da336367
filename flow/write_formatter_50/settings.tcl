source flow/write_formatter/settings.tcl
source flow/spare_cells.tcl

# FLOORPLAN
# Two rows of two partitions, all R0, so that every copy keeps the pin order
# and the clock pins of release 4.0. The farther column is the west one: its
# PHY groups cross the block in the channel between the rows.
set partition_places {
  u_partition_0 {east north}
  u_partition_1 {west north}
  u_partition_2 {west south}
  u_partition_3 {east south}
}
set row_channel_width 151.2           ;# between the rows, 40 rows of cells
set column_channel_width 120.0        ;# between the columns
set port_strip_width 32.0
set middle_patterns {u_host_interface.* u_sequencer.* u_watchdog.* u_*clock_mux* u_*reset_sync.* u_underflow_flags.*}

# PHY PINS
# A near partition's group stands level with its forwarded clock, at the pitch
# of release 4.0. The far groups stand at the east end of the row channel,
# partition 1 above partition 2, at a closer pitch.
set phy_pin_pitch 7.56
set far_phy_pin_pitch 2.52
set phy_pin_layer Metal3
set far_driver_cell sg13g2_buf_8

# SPARE CELLS
set spare_distance 250.0              ;# um from a cluster's centre to any cell, Manhattan
set spare_margin 10.0
set spare_count_margin 25.0          ;# um kept when the floorplan counts the clusters, for blocks that stand off their target
set spare_span_margin 40.0            ;# um of an area's rows kept beyond the pins that it serves
set strip_spare_rows 4

# CLOCK TREE
set spine_lead {host 0.3 write 0.45}  ;# ns the spine's registers stay ahead of the stages' mean, before routing
set partition_leaf_cell sg13g2_buf_8  ;# the leaf at each partition clock pin
set port_buffer_cell sg13g2_buf_8     ;# an input port's own buffer, where repair took it out
