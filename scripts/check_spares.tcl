# INPUTS
set level $::env(LEVEL)
set def $::env(DEF)
set cluster_plan $::env(SPARE_CLUSTERS)
set distance_limit $::env(SPARE_DISTANCE)
set mix_plan $::env(SPARE_MIX)
set eco [expr {[info exists ::env(SPARE_ECO)] && $::env(SPARE_ECO) eq "1"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]

proc fail {message} {
  puts "SPARES FAIL $::level: $message"
  exit 1
}

set failures {}
proc failure {message} {
  lappend ::failures $message
}

# PLAN
if {![string is integer -strict $cluster_plan] || $cluster_plan < 1} {
  fail "the plan's cluster count '$cluster_plan' is not a positive number"
}
if {![string is double -strict $distance_limit] || $distance_limit <= 0} {
  fail "the plan's largest distance '$distance_limit' is not a positive number"
}
set kinds {}
foreach entry $mix_plan {
  if {![regexp {^([a-z0-9_]+):([0-9]+)$} $entry -> kind number]} {
    fail "cannot read '$entry' in the plan's mix"
  }
  lappend kinds $kind
  set planned($kind) $number
}
if {![info exists planned(tie)]} {
  fail "the plan's mix has no tie cells"
}

# Names are spare_c<cluster>_<cell without the kit's prefix>_<index>, and the
# tie cells are spare_c<cluster>_tie_<index>.
set spare_pattern {^spare_c([0-9]{2})_([a-z0-9_]+)_([0-9]+)$}
set cell_prefix sg13g2_
set spare_tie_master sg13g2_tielo
set clock_pin CLK

# DESIGN
foreach path [list $def {*}$::env(MACRO_LEFS)] {
  if {![file readable $path]} {
    fail "cannot read '$path'"
  }
}
source flow/kit.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {[catch {read_def $def} message]} {
  fail "cannot read $def ($message, the reader's messages in the log give the cause)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The reader takes a wrong component count in the header without a word, so
# the header is held against what was read to catch a cut or edited file.
set channel [open $def]
set declared ""
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS ([0-9]+) ;} $line -> declared]} {
    break
  }
}
close $channel
set instances [$block getInsts]
if {$declared eq ""} {
  fail "$def has no COMPONENTS section"
}
if {$declared != [llength $instances]} {
  fail "$def declares $declared components and holds [llength $instances]"
}

# NETS
# A net's driver is a cell's output or an input port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [expr {[lsearch -exact $::tie_masters $master] >= 0 ? "tie" : "cell"}]
      return [list $kind "[$inst getName] ($master)"]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port "port [$bterm getName]"]
    }
  }
  return [list none nothing]
}

proc loads_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach other [$net getITerms] {
    if {$other ne $iterm && [[$other getMTerm] getIoType] ne "OUTPUT"} {
      lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads "port [$bterm getName]"
    }
  }
  return $loads
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# CELLS
# Fill and decap (spacers), taps and antenna diodes hold no logic that an ECO
# would change, so only the other standard cells are measured against the
# clusters. Macros and hardened partitions carry their own spares.
# The logic is the cells of the synthesized netlist, where one is given, since
# the buffers that placement and repair add along ports and wires change
# nothing that an ECO would mend. Names are compared without their escapes.
# Without a netlist every placed cell counts, port and repair buffers included.
set excluded_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set synthesized {}
set measured "logic cells"
if {[info exists ::env(SPARE_NETLIST)] && $::env(SPARE_NETLIST) ne ""} {
  if {[catch {open $::env(SPARE_NETLIST)} channel]} {
    fail "cannot read the netlist '$::env(SPARE_NETLIST)'"
  }
  set synthesized [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} {
      dict set synthesized [string map {\\ {}} $name] 1
    }
  }
  close $channel
  if {[dict size $synthesized] == 0} {
    fail "no cells in the netlist '$::env(SPARE_NETLIST)'"
  }
} else {
  set measured "placed cells, port and repair buffers included"
}
set logic {}
set unplaced {}
set cell_area 0.0
set spare_area 0.0
set spares {}
set ties {}
set clusters [dict create]
foreach inst $instances {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type]} {
    continue
  }
  if {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
  if {![string match spare_* $name]} {
    if {[lsearch -exact $excluded_types $type] >= 0} {
      continue
    }
    if {$synthesized ne "" && ![dict exists $synthesized [string map {\\ {}} $name]]} {
      continue
    }
    if {[$inst isPlaced]} {
      lappend logic $inst
    } else {
      lappend unplaced $name
    }
    continue
  }

  if {![regexp $spare_pattern $name -> cluster kind index]} {
    failure "cannot read the spare name $name ($master)"
    continue
  }
  set expected [expr {$kind eq "tie" ? $spare_tie_master : "$cell_prefix$kind"}]
  if {$master ne $expected} {
    failure "$name is a $master, not the $expected that its name gives"
  }
  set status [$inst getPlacementStatus]
  if {$status ne "FIRM"} {
    failure "$name is [string map {NONE unplaced} $status], not FIXED"
  }
  set spare_area [expr {$spare_area + [area_of $inst]}]
  dict lappend clusters $cluster $inst
  if {![info exists count($cluster,$kind)]} {
    set count($cluster,$kind) 0
  }
  incr count($cluster,$kind)
  if {$kind eq "tie"} {
    lappend ties $inst
  } else {
    lappend spares [list $inst $cluster $kind]
  }
}
if {[llength $unplaced] > 0} {
  fail "standard cells not placed: [llength $unplaced], such as [join [lrange $unplaced 0 4] {, }]"
}
if {[llength $logic] == 0} {
  fail "no placed logic cells"
}

# USE
# A spare is in use when its output drives a load or an input has left the
# tie nets. Without an ECO nothing may be in use, so every input of every
# spare must be on a tie cell. After an ECO that holds for the spares whose
# outputs are still free.
set used_list {}
foreach entry $spares {
  lassign $entry inst cluster kind
  set name [$inst getName]
  set loads {}
  set loose {}
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend loads {*}[loads_of $iterm]
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend loose [list $pin "on no net"]
      continue
    }
    lassign [driver_of $net] driver_kind driver
    if {$driver_kind ne "tie"} {
      lappend loose [list $pin "on net [$net getName], driven by $driver"]
    }
  }
  if {[llength $loads] == 0 && [llength $loose] == 0} {
    continue
  }

  if {![info exists used($cluster)]} {
    set used($cluster) 0
  }
  incr used($cluster)
  set how {}
  if {[llength $loads] > 0} {
    lappend how "drives [join [lrange $loads 0 2] {, }][expr {[llength $loads] > 3 ? " and [expr {[llength $loads] - 3}] more" : ""}]"
  }
  if {[llength $loose] > 0} {
    lappend how "inputs [join [lmap item $loose {lindex $item 0}] {, }] off the ties"
  }
  lappend used_list [format "%s (%s%s): %s" $name $cell_prefix $kind [join $how {; }]]

  if {!$eco && [llength $loads] > 0} {
    failure "$name drives [join [lrange $loads 0 2] {, }] in a level without an ECO"
  }
  if {!$eco || [llength $loads] == 0} {
    foreach item $loose {
      lassign $item pin where
      if {$pin eq $clock_pin} {
        failure "spare flop $name has its clock $pin $where, not tied off"
      } else {
        failure "$name has input $pin $where, not on a tie cell"
      }
    }
  }
}

# Spare tie cells may feed logic only through an ECO.
set ties_used 0
foreach tie $ties {
  set foreign {}
  foreach iterm [signal_iterms $tie] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [loads_of $iterm] {
      if {![string match spare_* $load]} {
        lappend foreign $load
      }
    }
  }
  if {[llength $foreign] > 0} {
    incr ties_used
    if {!$eco} {
      failure "[$tie getName] drives pins that are not spare inputs: [join [lrange $foreign 0 2] {, }]"
    }
  }
}

# CLUSTERS
set cluster_names [lsort [dict keys $clusters]]
if {[llength $cluster_names] < $cluster_plan} {
  failure "[llength $cluster_names] clusters, fewer than the plan's $cluster_plan"
}
set centres {}
foreach cluster $cluster_names {
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach inst [dict get $clusters $cluster] {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set centre_x($cluster) [expr {($x_min + $x_max) / 2.0}]
  set centre_y($cluster) [expr {($y_min + $y_max) / 2.0}]
  set extent($cluster) [format "%.1f x %.1f" [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}]]
  lappend centres $cluster $centre_x($cluster) $centre_y($cluster)

  foreach kind $kinds {
    set have [expr {[info exists count($cluster,$kind)] ? $count($cluster,$kind) : 0}]
    if {$have < $planned($kind)} {
      failure "cluster c$cluster holds $have $kind against the plan's $planned($kind)"
    }
  }
}

set others {}
foreach key [lsort [array names count]] {
  lassign [split $key ,] cluster kind
  if {![info exists planned($kind)]} {
    lappend others "c$cluster $kind x $count($key)"
  }
}

# DISTANCE
# Manhattan distance from the centre of each logic cell to the nearest
# cluster's centre, as an ECO wire would run
set worst_distance -1
set beyond 0
if {[llength $centres] > 0} {
  foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach {cluster cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_cluster $cluster
      }
    }
    set nearest [expr {$nearest / $dbu}]
    if {$nearest > $distance_limit} {
      incr beyond
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst_cell $inst
      set worst_x [expr {$x / $dbu}]
      set worst_y [expr {$y / $dbu}]
      set worst_cluster $nearest_cluster
    }
  }
}

# TABLE
proc row {cells} {
  set line [format "%-7s %-16s %-12s" {*}[lrange $cells 0 2]]
  foreach kind $::kinds value [lrange $cells 3 end-3] {
    append line [format " %*s" [expr {max(4, [string length $kind])}] $value]
  }
  append line [format " %5s %5s %5s" {*}[lrange $cells end-2 end]]
  return $line
}

set lines [list "Spare cells of $level in [file normalize $def]" ""]
lappend lines [row [list Cluster "Centre (um)" "Extent (um)" {*}$kinds Used Left Other]]
set plan_cells 0
foreach kind $kinds {
  if {$kind ne "tie"} {
    incr plan_cells $planned($kind)
  }
}
lappend lines [row [list plan "" "" {*}[lmap kind $kinds {set planned($kind)}] 0 $plan_cells ""]]
set total_used 0
set total_left 0
foreach kind $kinds {
  set total($kind) 0
}
set total_other 0
foreach cluster $cluster_names {
  set values {}
  set cells 0
  foreach kind $kinds {
    set have [expr {[info exists count($cluster,$kind)] ? $count($cluster,$kind) : 0}]
    lappend values $have
    incr total($kind) $have
    if {$kind ne "tie"} {
      incr cells $have
    }
  }
  set other 0
  foreach key [array names count $cluster,*] {
    if {![info exists planned([lindex [split $key ,] 1])]} {
      incr other $count($key)
    }
  }
  incr cells $other
  incr total_other $other
  set in_use [expr {[info exists used($cluster)] ? $used($cluster) : 0}]
  incr total_used $in_use
  incr total_left [expr {$cells - $in_use}]
  set centre [format "(%.1f, %.1f)" [expr {$centre_x($cluster) / $dbu}] [expr {$centre_y($cluster) / $dbu}]]
  lappend lines [row [list c$cluster $centre $extent($cluster) {*}$values $in_use [expr {$cells - $in_use}] $other]]
}
lappend lines [row [list all "" "" {*}[lmap kind $kinds {set total($kind)}] $total_used $total_left $total_other]]
lappend lines "" "Used and left count the spares other than tie cells. Spare tie cells driving logic: $ties_used."
if {[llength $others] > 0} {
  lappend lines "Spares of kinds that the plan does not hold: [join $others {, }]"
}
if {[llength $used_list] > 0} {
  lappend lines "" "Spares in use:" {*}[lmap item $used_list {string cat "  " $item}]
}

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
lappend lines "" [format "Spare area: %.1f um2 of %.1f um2 of standard cells without fill and decap, %.2f%%" $spare_area $cell_area $share]
if {$worst_distance >= 0} {
  lappend lines [format "Largest distance: %.1f um (Manhattan) from %s (%s) at (%.1f, %.1f) to the centre of c%s, over %d %s; %d beyond the plan's %s um" \
    $worst_distance [$worst_cell getName] [[$worst_cell getMaster] getName] $worst_x $worst_y $worst_cluster \
    [llength $logic] $measured $beyond $distance_limit]
  if {$worst_distance > $distance_limit} {
    failure [format "%.1f um from %s at (%.1f, %.1f) to the nearest cluster c%s, beyond the plan's %s um (%d cells beyond)" \
      $worst_distance [$worst_cell getName] $worst_x $worst_y $worst_cluster $distance_limit $beyond]
  }
} else {
  failure "no spare cluster to measure the distance to"
}
if {$report ne ""} {
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
}
puts [join $lines "\n"]
puts ""

# VERDICT
if {[llength $failures] > 0} {
  foreach message [lrange $failures 0 19] {
    puts "SPARES FAIL $level: $message"
  }
  if {[llength $failures] > 20} {
    puts "SPARES FAIL $level: [expr {[llength $failures] - 20}] more failures"
  }
  exit 1
}
puts [format "SPARES PASS %s: %d clusters against the plan's %d, the mix of the plan in each, spares in use %d, largest distance %.1f um against %s um, %.2f%% of the cell area" \
  $level [llength $cluster_names] $cluster_plan $total_used $worst_distance $distance_limit $share]
