source flow/track_partition_150/settings.tcl
source flow/spare_cells.tcl

# SPARE CELLS
# One cluster for each tile of logic and three more in the densest tiles
set spare_tile 200.0
set spare_clusters 42

# ECO MARGIN
# Sign-off's extraction read the precompensation path of track 0, from the
# window index through an o21ai_1 that drives 69 fF, 0.08 ns slower than the
# flow's own after the ECO (+0.052 ns in the flow, -0.030 ns at sign-off), so
# the ECO stage repairs setup to a wider margin at this level.
set eco_setup_margin 0.15
