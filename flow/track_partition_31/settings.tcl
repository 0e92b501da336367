source flow/track_partition_150/settings.tcl
source flow/spare_cells.tcl

# SPARE CELLS
# One cluster for each tile of logic and three more in the densest tiles
set spare_tile 200.0
set spare_clusters 42
