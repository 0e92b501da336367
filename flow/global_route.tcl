source flow/common.tcl
set ::clock_tree_built 1
load_stage shift_hold {slow fast}

# LEVEL PREPARATION
set hook [file join $level_dir global_route.tcl]
if {[file exists $hook]} {
  source $hook
}

# GLOBAL ROUTE
# Capacity is held back most on the crowded lower layers, which the detailed
# router then finishes in far less time.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [file join $report_dir global_route_congestion.rpt]
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
lassign $antenna_cell antenna_master antenna_pin
global_route -start_incremental
repair_antennas $antenna_master -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas -report_file [file join $report_dir global_route_antennas.rpt]

# FILL
# Fill goes in ahead of the detailed route, which then keeps clear of it.
filler_placement $fill_masters
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
