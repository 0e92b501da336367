source flow/track_partition/floorplan.tcl
