source flow/track_partition/floorplan.tcl
create_spares $spare_clusters
