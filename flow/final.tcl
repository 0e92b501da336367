source flow/common.tcl
set ::clock_tree_built 1
load_stage eco {slow fast}

# CHECKS
global_connect
check_placement -verbose
check_antennas -report_file [file join $report_dir final_antennas.rpt]

# DATABASE
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog [file join $build_dir final.v]

# PARASITICS
# One extraction at nominal wires, written once for each corner with its
# capacitance scaled by the spread of the kit's other rule sets.
extract_parasitics -for_timing -ext_model_file $extraction_rules
set nominal [file join $build_dir final_nominal.spef]
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
foreach {corner scale} $spef_capacitance_scale {
  set channel [open [file join $build_dir final_$corner.spef] w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}
file delete $nominal

# EXTRACTED TIMING
# Each corner is timed on its own scaled parasitics, as at sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}
report_stage final
report_clock_skew > [file join $report_dir final_skew.rpt]
