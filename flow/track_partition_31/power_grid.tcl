source flow/track_partition_150/power_grid.tcl
