# PATHS
set level $::env(LEVEL)
set level_dir [file join flow $level]
if {[info exists ::env(FLOW_LEVEL)]} {
  set level_dir [file join flow $::env(FLOW_LEVEL)]
}
set build_dir $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# LOADING AND SAVING
# Stages before the tree repair at the slow corner alone. From the tree on,
# the fast corner is loaded too, so that hold is repaired where it is worst.
proc read_libraries {{corners slow}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    read_liberty $::env([string toupper $corners]_LIB)
    foreach lib $::env(MACRO_[string toupper $corners]_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::env([string toupper $corner]_LIB)
    foreach lib $::env(MACRO_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# Behind the tree the constraints count port budgets from the tree's mean
# arrival and create the forwarded clocks. The modes hold the scan enable and
# the chain inputs constant, and behind the tree the flow frees them, so that
# repair pads the hold of the shift paths on the functional clocks and a
# partition's timing view keeps its scan pins.
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports [list $::scan_enable_port $::scan_in_port*]]
  }
  source $::env(RC_SETTINGS)
  set_dont_use $::dont_use_cells
}

# Wire estimates at each corner's capacitance, scaled from the platform's
# nominal values as the extracted parasitics are, for scenes and corners in
# pairs
proc read_rc_settings {scenes} {
  set channel [open $::env(RC_SETTINGS)]
  set commands [split [read $channel] \n]
  close $channel
  foreach {scene corner} $scenes {
    set scale [dict get $::spef_capacitance_scale $corner]
    foreach command $commands {
      if {[lindex $command 0] ni {set_layer_rc set_wire_rc}} {
        continue
      }
      set at [lsearch -exact $command -capacitance]
      if {$at >= 0} {
        lset command $at+1 [expr {[lindex $command $at+1] * $scale}]
      }
      {*}$command -corner $scene
    }
  }
}

# SCENES
# Several modes at several corners in one session, each pair a scene of its
# own, as sign-off times them one session each. Every corner's libraries are
# read plainly, and each scene takes its own by name.
proc read_scene_libraries {corners} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach corner $corners {
    set ::scene_libraries($corner) [concat $::env([string toupper $corner]_LIB) $::env(MACRO_[string toupper $corner]_LIBS)]
    foreach library $::scene_libraries($corner) {
      read_liberty $library
    }
  }
}

# Modes come as names and constraint files. The scenes are all made before the
# first constraints are read, since the first mode named takes over the
# session's default one and its constraints. With parasitics, each scene times
# the file that read_spef -name read under its corner's name. Returns scenes
# and corners in pairs.
proc define_scenes {modes corners {parasitics 0}} {
  set scenes {}
  foreach {mode file} $modes {
    set_mode $mode
    foreach corner $corners {
      set spef [expr {$parasitics ? [list -spef $corner] : {}}]
      define_scene ${mode}_$corner -mode $mode -liberty $::scene_libraries($corner) {*}$spef
      lappend scenes ${mode}_$corner $corner
    }
  }
  foreach {mode file} $modes {
    set_mode $mode
    read_sdc $file
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
  set_dont_use $::dont_use_cells
  return $scenes
}

proc load_stage {stage {corners slow}} {
  read_libraries $corners
  read_db [file join $::build_dir $stage.odb]
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}

# REPORTS
# Worst paths and a summary of slack and size, for each corner that is loaded.
proc report_stage {stage} {
  set prefix [file join $::report_dir $stage]
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > ${prefix}_hold.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $::fill_cells [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set figures [list \
    wns [format %.3f [worst_slack -max]] \
    tns [format %.3f [total_negative_slack -max]] \
    hold_wns [format %.3f [worst_slack -min]] \
    hold_tns [format %.3f [total_negative_slack -min]] \
    cells $cells \
    cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]]
  set summary [open ${prefix}_summary.txt w]
  foreach {name value} $figures {
    puts $summary "$name $value"
  }
  close $summary
  puts "$stage: $figures"
}

# HELPERS
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "$::level: $message"
  }
}

# A cell put in by script joins the region that holds its place, since the
# legalizer keeps other cells out of a region.
proc join_region {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        [[ord::get_db_block] findGroup [$region getName]] addInst $inst
        return
      }
    }
  }
}

# Delay cells go ahead of the pins one at a time, coarse ones first, while
# each brings the lag that the command measures closer to zero.
proc close_lag {pins name measure} {
  set lag [uplevel #0 $measure]
  set count 0
  foreach cell $::delay_cells {
    while {$count < $::delay_limit && $lag > 0} {
      begin_trial
      insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets -buffer_name $name -net_name $name
      estimate_parasitics -placement
      set next [uplevel #0 $measure]
      if {abs($next) >= abs($lag)} {
        end_trial -undo
        break
      }
      end_trial -keep
      set lag $next
      incr count
    }
  }
  return [list $count $lag]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# KIT
source flow/kit.tcl
set extraction_rules $::env(EXTRACTION_RULES)

# LEVEL SETTINGS
source [file join $level_dir settings.tcl]
