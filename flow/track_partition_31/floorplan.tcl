source flow/track_partition_150/floorplan.tcl
create_spares $spare_clusters
