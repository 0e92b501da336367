source flow/common.tcl
load_stage detail_place {slow fast}

# TREE
estimate_parasitics -placement
source [file join $level_dir clock_tree.tcl]

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the tree's mean arrival, and the forwarded clocks are
# created only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage clock_tree
report_clock_skew > [file join $report_dir clock_tree_skew.rpt]
save_stage clock_tree
