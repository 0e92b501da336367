# PATHS
set level $::env(LEVEL)
set level_dir [file join flow $level]
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# LOADING AND SAVING
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::env(RC_SETTINGS)
  set_dont_use $::dont_use_cells
}

proc load_stage {stage} {
  read_libraries
  read_db [file join $::build_dir $stage.odb]
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}

# HELPERS
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "$::level: $message"
  }
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# KIT
source flow/kit.tcl

# LEVEL SETTINGS
source [file join $level_dir settings.tcl]
