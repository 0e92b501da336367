source flow/write_formatter_150/settings.tcl
source flow/spare_cells.tcl

# SPARE CELLS
# One cluster for each tile of logic and one more in the densest tile
set spare_tile 300.0
set spare_clusters 15
