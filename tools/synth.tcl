proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir

# LIBRARIES
set_thread_count [setting SYNTH_THREADS 8]
read_liberty [setting SLOW_LIB]
foreach lib [setting MACRO_SLOW_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
read_lef -tech [setting TECH_LEF]
read_lef [setting CELL_LEF]
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}

# SOURCES
set blackboxes [setting SYNTH_BLACKBOXES]
set rtl_options [list -top $top -include [setting RTL_DIR rtl]]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options -ignore_assertions {*}[setting SYNTH_FILES]

# RULES
# Registers keep their names and stay even where constant or equal, so that the
# netlist pairs register for register with the RTL in the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Buffer trees that only serve the estimate are left for placement to rebuild.
set_layout_estimate -figures {hand_over 0.1}

# CONSTRAINTS
# The speed grade's figures lie beside the levels' folders, which the reader
# would not open on its own.
read_sdc -read_dir [file normalize constraints] constraints/speed_grade.sdc
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
