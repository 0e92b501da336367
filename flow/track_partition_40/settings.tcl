source flow/track_partition/settings.tcl
source flow/spare_cells.tcl

# FLOORPLAN
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# SPARE CELLS
set spare_tile 200.0
set spare_clusters 42
