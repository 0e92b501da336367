source flow/common.tcl

# NETLIST
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# LEVEL OUTLINE, MACROS AND PINS
source [file join $level_dir floorplan.tcl]

# CHECKS
report_design_area > [file join $report_dir floorplan_area.rpt]
save_stage floorplan
