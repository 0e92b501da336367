source flow/track_partition/settings.tcl

# FLOORPLAN
# The outline of release 1.0, whose core the starting utilization set
set released_core {1249.92 1107.54}
