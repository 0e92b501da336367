source flow/track_partition/clock_tree.tcl
