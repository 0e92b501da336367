source [file join $level_dir spares.tcl]

# SPARE CLUSTERS
lay_area_clusters
