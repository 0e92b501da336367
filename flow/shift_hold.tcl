source flow/common.tcl
set ::clock_tree_built 1
read_libraries {slow fast}
read_db [file join $build_dir clock_tree.odb]

# SCAN SHIFT
# In shift both clock ports carry the scan clock, so paths between the trees,
# which the bands leave without a hold check, are checked here. The mode's own
# constraints are read alone in this session.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SETTINGS)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
set hook [file join $level_dir shift_hold.tcl]
if {[file exists $hook]} {
  source $hook
}
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
report_stage shift_hold

save_stage shift_hold
