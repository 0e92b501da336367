source flow/common.tcl
set ::clock_tree_built 1

# LIBRARIES AND DATABASE
read_scene_libraries $eco_corners
read_db [file join $build_dir detail_route.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
# As at sign-off, one extraction with the kit's nominal rules, whose
# capacitance each corner then scales by the spread of the kit's other rule
# sets, and couplings under the threshold grounded.
define_process_corner -ext_model_index 0 nominal
proc extract_corners {} {
  extract_parasitics -ext_model_file $::extraction_rules -coupling_threshold $::eco_coupling_threshold
  set nominal [file join $::build_dir eco_nominal.spef]
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  file delete $nominal
  foreach corner $::eco_corners {
    set file [file join $::build_dir eco_$corner.spef]
    set channel [open $file w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::spef_capacitance_scale $corner] PF"]
    close $channel
    read_spef -name $corner $file
  }
}
extract_corners

# MODES AND CORNERS
# Repair sees every check that sign-off times, with each mode's own port
# budgets and forwarded clocks, from the folder of the level's constraints.
set constraints_dir [file dirname $::env(SDC)]
set scenes [define_scenes [concat {*}[lmap mode $eco_modes {list $mode [file join $constraints_dir $mode.sdc]}]] \
  $eco_corners 1]
read_rc_settings $scenes

# REPORT
set report [open [file join $report_dir eco.rpt] w]
proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

# KEPT PATHS
# Repair must not buffer or resize the way out of the ports that the level's
# settings name. Each is followed back through buffers, inverters and delay
# cells to the first cell that does more or a net that branches.
set kept {}
foreach pattern $eco_kept_ports {
  foreach port [$block getBTerms] {
    if {![string match $pattern [$port getName]]} {
      continue
    }
    set net [$port getNet]
    while {$net ne "NULL"} {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || [llength [$net getITerms]] > 2} {
        break
      }
      set inst [$driver getInst]
      set input NULL
      foreach {pattern_cell input_pin output_pin inverting} $clock_path_cells {
        if {[string match $pattern_cell [[$inst getMaster] getName]]} {
          set input [$inst findITerm $input_pin]
        }
      }
      if {$input eq "NULL"} {
        break
      }
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
      set net [$input getNet]
    }
  }
}
note "kept: [llength $kept] nets and cells on the way out to [join $eco_kept_ports {, }]"

# FIGURES
# Ends under a margin in one scene, with their slack
proc short_ends {scene side margin} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3]
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+).*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
      lappend ends [list $pin $slack]
    }
  }
  return $ends
}

# Worst setup and hold of each scene, and the ends under the margins
proc scene_figures {} {
  set figures {}
  foreach {scene corner} $::scenes {
    dict set figures $scene [list [format %.3f [worst_slack -max -scene $scene]] \
      [short_ends $scene max $::eco_setup_margin] [format %.3f [worst_slack -min -scene $scene]] \
      [short_ends $scene min $::eco_hold_margin]]
  }
  return $figures
}

proc electrical_figures {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

proc cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $::fill_cells $master]} {
      dict set found [$inst getName] $master
    }
  }
  return $found
}

# What a step added, took out and resized, against the cells before it
proc changes {before after} {
  set added {}
  set removed {}
  set resized {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend added "$name $master"
    } elseif {[dict get $before $name] ne $master} {
      lappend resized "$name [dict get $before $name] $master"
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      lappend removed "$name $master"
    }
  }
  return [list $added $removed $resized]
}

proc note_scenes {label figures} {
  note "$label:"
  note [format "  %-20s %9s %7s %9s %7s" scene setup_ns short hold_ns short]
  dict for {scene values} $figures {
    lassign $values setup setup_ends hold hold_ends
    note [format "  %-20s %9s %7d %9s %7d" $scene $setup [llength $setup_ends] $hold [llength $hold_ends]]
  }
  dict for {scene values} $figures {
    lassign $values setup setup_ends hold hold_ends
    foreach {kind ends} [list setup $setup_ends hold $hold_ends] {
      foreach end $ends {
        puts $::report "  $scene $kind [lindex $end 1] [lindex $end 0]"
      }
    }
  }
}

note "margins: setup $eco_setup_margin ns, hold $eco_hold_margin ns, slew $eco_slew_margin %, capacitance $eco_cap_margin %"
note "scenes: [dict keys $scenes]"
set before_figures [scene_figures]
note_scenes "before (setup worst and ends under margin, hold worst and ends under margin)" $before_figures
note "electrical violations before: [electrical_figures]"

# What a repair step changed, into the report
proc repair_step {step command} {
  set before [cells]
  uplevel #0 $command
  lassign [changes $before [cells]] added removed resized
  note "$step: [llength $added] added, [llength $removed] removed, [llength $resized] resized"
  foreach line [concat [lmap item $added {string cat "  + " $item}] [lmap item $removed {string cat "  - " $item}] \
    [lmap item $resized {string cat "  ~ " $item}]] {
    puts $::report $line
  }
}

proc placement {} {
  set found {}
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

proc net_pins {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $found
}

# REPAIR
# Repair of slew, capacitance and fanout runs only where a limit is broken,
# since it would also buffer nets against crosstalk, which sign-off does not
# judge. Hold repair pads only the ends under the margin, setup repair leaves
# the clock tree as it is, and neither moves a routed cell.
set original_cells [cells]
set original_placement [placement]
set original_pins [net_pins]
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Repair can take a port's buffer out as one that no path needs and leave the
# input port on logic, which sign-off refuses. Such a port gets a buffer again
# at its pin, ahead of every load but its antenna diode. The modes hold the
# scan enable and test mode constant, so those have none, as at detailed
# placement, and a clock's port is the root of its tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$port getName] in [concat $clock_ports [list $scan_enable_port test_mode]]} {
    continue
  }
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq [lindex $antenna_cell 0]} {
      continue
    }
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[$pin_box xCenter] / double([$block getDbUnitsPerMicron])}] \
    [expr {[$pin_box yCenter] / double([$block getDbUnitsPerMicron])}]]
  set name "port_[string map {[ _ ] {}} [$port getName]]"
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $loads] -location $location \
    -buffer_name $name -net_name $name
  note "port buffer: [$port getName] drives [llength $loads] loads through a new buffer"
  incr port_buffers
}
note "port buffers: $port_buffers added"

if {[electrical_figures] > 0} {
  repair_step "electrical" {repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin}
}
repair_step "setup" {repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_cell_moves}
repair_step "hold" {repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -setup_margin $eco_setup_margin \
  -skip_cell_moves}
lassign [changes $original_cells [cells]] added removed resized
set changed [expr {[llength $added] + [llength $removed] + [llength $resized]}]

# LEGALIZE
# The unchanged cells are locked while the legalizer makes room, so that only
# new and resized cells move and the routes of the others stay valid.
set rerouted {}
if {$changed} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_cells $name] && [dict get $original_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, or whose cells moved or were resized, lose their
  # wires and are routed again.
  set moved {}
  dict for {name place} [placement] {
    if {[dict exists $original_placement $name] && [dict get $original_placement $name] ne $place} {
      lappend moved $name
    }
  }
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $original_pins $name] || [dict get $original_pins $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [concat $moved [lmap item $added {lindex $item 0}]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "placement: [llength $moved] cells moved, [llength $rerouted] nets to route again"
  filler_placement $fill_masters
  global_connect
  global_route -end_incremental

  # DETAILED ROUTE
  detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
  set antenna_nets [check_antennas -report_file [file join $report_dir eco_antennas.rpt]]

  # Long rerouted nets can break the antenna rule again.
  if {$antenna_nets > 0} {
    lassign $antenna_cell antenna_master antenna_pin
    set before [cells]
    remove_fillers
    global_route -start_incremental
    repair_antennas $antenna_master -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $fill_masters
    global_connect
    global_route -end_incremental
    detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
    set diodes [llength [lindex [changes $before [cells]] 0]]
    set antenna_nets [check_antennas -report_file [file join $report_dir eco_antennas.rpt]]
    note "antennas: $diodes diodes added, $antenna_nets nets left over the rule"
  }
  check_placement -verbose
} else {
  global_route -end_incremental
  filler_placement $fill_masters
  global_connect
  note "no change"
}
note "nets rerouted: [llength $rerouted]"
puts $report [join [lmap name $rerouted {string cat "  " $name}] \n]

# RESULT
# The marks of the kept paths are taken off again, and a fresh extraction of
# the new wires is timed in every scene.
foreach object $kept {
  $object setDoNotTouch 0
}
save_stage eco
extract_corners
set after_figures [scene_figures]
note_scenes "after (setup worst and ends under margin, hold worst and ends under margin)" $after_figures

# Ends that repair was not to touch
set kept_ends 0
set short_ends 0
dict for {scene values} $after_figures {
  foreach end [concat [lindex $values 1] [lindex $values 3]] {
    incr short_ends
    foreach pattern $eco_kept_ports {
      if {[string match $pattern [lindex $end 0]]} {
        incr kept_ends
        break
      }
    }
  }
}
note "ends under margin after: $short_ends, of which $kept_ends at kept ports"
note "electrical violations after: [electrical_figures]"
close $report
foreach corner $eco_corners {
  file delete [file join $build_dir eco_$corner.spef]
}
