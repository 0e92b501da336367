source flow/write_formatter/settings.tcl
source flow/spare_cells.tcl

# SPARE CELLS
set spare_tile 300.0
set spare_clusters 15
