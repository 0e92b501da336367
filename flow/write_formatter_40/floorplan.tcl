source flow/write_formatter/floorplan.tcl
create_spares $spare_clusters
