source flow/common.tcl
set ::clock_tree_built 1

# RELEASED DATABASE
# The routed and filled top of the release before. Cells, places and fill stay
# as they are: the patch takes spare cells and changes only connections and
# the wires of the nets that it touches.
read_libraries {slow fast}
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_NETS)

set report [open [file join $report_dir spare_eco.rpt] w]
proc note {text} {
  puts $::report $text
  puts "spare eco: $text"
}

proc net_of {name} {
  if {[info exists ::found_net($name)]} {
    set name $::found_net($name)
  }
  set net [$::block findNet $name]
  require {$net ne "NULL"} "no net $name"
  return $net
}

# The output net of a register bit, found by the name of its flip-flop
proc register_net {register bit} {
  set pattern [string map {[ \\[ ] \\]} "$register\[$bit\]"]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match "$pattern\$*" [string map {\\ {}} [$inst getName]]] && [$inst findITerm Q] ne "NULL"} {
      lappend found $inst
    }
  }
  require {[llength $found] == 1} "[llength $found] flip-flops hold $register\[$bit\]"
  set net [[[lindex $found 0] findITerm Q] getNet]
  require {$net ne "NULL"} "$register\[$bit\] drives nothing"
  return [$net getName]
}

proc loads_of {name} {
  set loads {}
  foreach iterm [[net_of $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  require {[llength $loads] > 0} "the net $name has no loads"
  return $loads
}

# The cell that drives a net, and the net on one pin of a cell
proc driver_of {name} {
  foreach iterm [[net_of $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$::level: the net $name has no driver"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  require {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} "[$inst getName] has no net on $pin"
  return [[$iterm getNet] getName]
}

proc load_count {name} {
  return [llength [loads_of $name]]
}

# The loads of a net, but for the cells that drive one of the other nets
# named: where one polarity of a signal is made from the other, that inverter
# stays on its net, or the patch would close a loop through it.
proc loads_except {name others} {
  set drivers {}
  foreach other $others {
    foreach iterm [[net_of $other] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
  }
  set loads {}
  foreach iterm [loads_of $name] {
    if {[lsearch -exact $drivers [[$iterm getInst] getName]] < 0} {
      lappend loads $iterm
    }
  }
  require {[llength $loads] > 0} "the net $name has no loads besides the drivers of $others"
  return $loads
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# SPARES BY CLUSTER
# A spare is free while every input sits on one of its cluster's tie nets and
# its output drives nothing.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match $::spare_prefix*_tie_*_net [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc free_spares {cluster kind} {
  set free {}
  for {set k 0} {[set inst [$::block findInst ${cluster}_${kind}_$k]] ne "NULL"} {incr k} {
    if {[spare_free $inst]} {
      lappend free $inst
    }
  }
  return $free
}

proc cluster_centre {cluster} {
  set x 0.0
  set y 0.0
  set cells [spare_cells_of $cluster]
  foreach inst $cells {
    lassign [centre_of $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# The cluster nearest to the centre of the pins of the nets that the patch
# joins, among those with free cells of every kind that it needs
proc cluster_near {names needs} {
  set x 0.0
  set y 0.0
  set count 0
  foreach name $names {
    foreach iterm [[net_of $name] getITerms] {
      lassign [centre_of [$iterm getInst]] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set best ""
  set best_distance inf
  for {set index 0} {[llength [spare_cells_of [set cluster [spare_cluster_name $index]]]] > 0} {incr index} {
    set enough 1
    foreach {kind count} $needs {
      if {[llength [free_spares $cluster $kind]] < $count} {
        set enough 0
      }
    }
    lassign [cluster_centre $cluster] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$enough && $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  require {$best ne ""} "no cluster holds free cells for $needs"
  note [format "cluster %s, %.1f um from the centre of the pins of %s" $best [expr {$best_distance / $::dbu}] [join $names {, }]]
  return $best
}

# A free spare of the kind takes its inputs off the tie nets, gets the nets
# given, and drives a new net of the name given.
set touched [dict create]
proc spare_gate {cluster kind inputs output} {
  set inst [lindex [free_spares $cluster $kind] 0]
  require {$inst ne ""} "no free $kind in $cluster"
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
      dict set ::touched [$tie_net getName] 1
      $tie_net setDoNotTouch 0
      $iterm disconnect
      $tie_net setDoNotTouch 1
    }
  }
  foreach {pin name} $inputs {
    set net [net_of $name]
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
  }
  set net [odb::dbNet_create $::block $output]
  [$inst findITerm Y] connect $net
  dict set ::touched $output 1
  $inst setDoNotTouch 1
  note "[$inst getName] ([[$inst getMaster] getName]) drives $output from [join [lmap {pin name} $inputs {string cat $pin = [[net_of $name] getName]}] {, }]"
  return $output
}

proc move_loads {loads name} {
  set net [net_of $name]
  foreach iterm $loads {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
  }
  note "[llength $loads] loads moved to $name"
}

# PATCH
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set cells_before [llength [$block getInsts]]
source $::env(ECO_PATCH)
require {[llength [$block getInsts]] == $cells_before} "the patch added or removed cells"

# ROUTE
# Only the nets whose pins changed lose their wires and are routed again.
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets whose pins changed: [dict size $touched] ([join [lsort [dict keys $touched]] {, }])"
global_route -end_incremental
detailed_route -output_drc [file join $report_dir spare_eco_drc.rpt] -verbose 1
set antenna_nets [check_antennas -report_file [file join $report_dir spare_eco_antennas.rpt]]
note "antenna violations: $antenna_nets nets"
require {$antenna_nets == 0 || !$::env(FLOW_STRICT)} "$antenna_nets nets break the antenna rule"
close $report

save_stage eco
