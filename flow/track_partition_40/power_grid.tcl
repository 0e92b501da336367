source flow/track_partition/power_grid.tcl
