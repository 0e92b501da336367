source flow/common.tcl
set ::clock_tree_built 1
load_stage global_route {slow fast}

# GUIDES
# The guides come from a global route on the settings of its own stage.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [file join $report_dir detail_route_congestion.rpt]

# DETAILED ROUTE
detailed_route -output_drc [file join $report_dir detail_route_drc.rpt] -verbose 1
check_antennas -report_file [file join $report_dir detail_route_antennas.rpt]

save_stage detail_route
