source flow/common.tcl
load_stage power_grid

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

report_design_area > [file join $report_dir global_place_area.rpt]
save_stage global_place

# CHECKS
# Every endpoint must be constrained.
set report [file join $report_dir global_place_unconstrained.rpt]
check_setup -unconstrained_endpoints -verbose > $report
set channel [open $report]
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained} [read $channel] -> unconstrained
close $channel
require {$unconstrained == 0 || !$::env(FLOW_STRICT)} "$unconstrained unconstrained endpoints, listed in $report"
