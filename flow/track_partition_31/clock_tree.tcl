source flow/track_partition_150/clock_tree.tcl
