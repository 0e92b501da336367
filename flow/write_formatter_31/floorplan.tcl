source flow/write_formatter_150/floorplan.tcl
create_spares $spare_clusters
