source flow/common.tcl
set ::clock_tree_built 1

# LIBRARIES AND DATABASE
# The start is the released routed database, and the patch the list of cells
# and connections that scripts/eco_patch.py derived from the two netlists.
read_libraries {slow fast}
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)
source [file join $::env(ECO_FLOW_DIR) settings.tcl]

set report [open [file join $report_dir functional_eco.rpt] w]
proc note {text} {
  puts $::report $text
  puts "functional eco: $text"
}

# NAMES
# The netlists escape brackets with a leading backslash on the whole name,
# the database escapes each bracket.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  return [$::block findInst [database_name $name]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean_place {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A reference names an old net by its driver, or a port, together with the
# pins that load it in the old netlist. The new load joins the nearest
# branch of that net with room under the fanout limit: repair put buffer
# trees on many of them, and every branch carries the same value. A clock
# pin takes only a leaf of the tree, and only one with room.
# The source of a net: the port or the pin that drives it, followed back
# through buffers and inverters, with the count of inversions on the way
proc net_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set input ""
    foreach {pattern input_pin output_pin inverts} $::eco_repeater_cells {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set input $input_pin
        set inverted [expr {$inverted ^ $inverts}]
        break
      }
    }
    if {$input eq ""} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list none "" $inverted]
}

# Nets that carry the reference's value: its own net and every net at one of
# the old loads whose source, through buffers and an even number of
# inverters, is the reference. Repair swapped the pins of some gates, so a
# load pin alone does not tell the net.
proc candidates {ref} {
  lassign $ref kind name pin taps
  set found {}
  if {$kind eq "driver"} {
    set inst [find_inst $name]
    require {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} "no driver $name/$pin in the design"
    set net [[$inst findITerm $pin] getNet]
    set source [net_source $net]
  } else {
    set port [$::block findBTerm [database_name $name]]
    require {$port ne "NULL"} "no port $name"
    set net [$port getNet]
    set source [net_source $net]
    set taps $pin
  }
  lappend found $net
  foreach {tap_inst tap_pin} $taps {
    set inst [find_inst $tap_inst]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $tap_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[net_source [$iterm getNet]] eq $source} {
      lappend found [$iterm getNet]
    }
  }
  return [lsort -unique $found]
}

proc net_place {net {where {}}} {
  set best {}
  foreach iterm [$net getITerms] {
    if {$where eq "" && ![$iterm isOutputSignal]} {
      continue
    }
    set place [centre [$iterm getInst]]
    if {$best eq "" || [distance $place $where] < [distance $best $where]} {
      set best $place
    }
  }
  if {$best ne ""} {
    return $best
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return {}
}

proc resolve {ref where pin} {
  if {[lindex $ref 0] eq "net"} {
    set name [database_name [lindex $ref 1]]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }
  set best NULL
  set best_distance 1e30
  set full NULL
  set full_distance 1e30
  foreach net [candidates $ref] {
    if {[$net isDoNotTouch] || ($pin eq "CLK" && [$net getSigType] ne "CLOCK")} {
      continue
    }
    set place [net_place $net $where]
    if {$place eq ""} {
      continue
    }
    set gap [distance $place $where]
    if {[sinks $net] >= $::eco_fanout_limit} {
      if {$gap < $full_distance} {
        set full $net
        set full_distance $gap
      }
    } elseif {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL" && $full ne "NULL" && $pin ne "CLK"} {
    incr ::full_joins
    return $full
  }
  require {$best ne "NULL"} "no net of the design with room under the fanout limit stands for [lrange $ref 0 2] (pin $pin)"
  return $best
}
set full_joins 0

# Where an old reference lies: its driver, or, seen from a given place, the
# nearest pin of its nets, since a new load joins a net where it passes
proc reference_place {ref {where {}}} {
  if {[lindex $ref 0] eq "net"} {
    return {}
  }
  set best {}
  foreach net [candidates $ref] {
    set place [net_place $net $where]
    if {$place eq ""} {
      continue
    }
    if {$where eq ""} {
      lappend best $place
    } elseif {$best eq "" || [distance $place $where] < [distance $best $where]} {
      set best $place
    }
  }
  if {$best eq "" || $where ne ""} {
    return $best
  }
  return [mean_place $best]
}

# RELEASED STATE
set original_cells {}
set original_place {}
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [[$inst getMaster] getName]
  dict set original_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# PLACES OF THE NEW CELLS
# Each new cell starts at the mean place of the drivers of the old nets that
# it reads, and a cell that reads only new nets at the mean of its new
# neighbours. Later passes take the nearest pin of each old net instead of
# its driver, and the new neighbours' latest places, so that a cell settles
# where the nets that it joins already run.
set new_net_cells {}
foreach item $patch_cells {
  lassign $item name cell pins
  foreach {pin ref} $pins {
    if {[lindex $ref 0] eq "net"} {
      dict lappend new_net_cells [lindex $ref 1] $name
    }
  }
}
set fixed_place {}
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach item $patch_cells {
    lassign $item name cell pins
    set here [expr {[dict exists $fixed_place $name] ? [dict get $fixed_place $name] : {}}]
    set places {}
    foreach {pin ref} $pins {
      if {[lindex $ref 0] eq "net"} {
        foreach other [dict get $new_net_cells [lindex $ref 1]] {
          if {$other ne $name && [dict exists $fixed_place $other]} {
            lappend places [dict get $fixed_place $other]
          }
        }
      } else {
        set place [reference_place $ref $here]
        if {$place ne ""} {
          lappend places $place
        }
      }
    }
    if {$places ne ""} {
      dict set fixed_place $name [mean_place $places]
    }
  }
}
foreach item $patch_cells {
  require {[dict exists $fixed_place [lindex $item 0]]} "no place found for [lindex $item 0]"
}

# NEW CELLS
# Flip-flops are made as their scan twins, as the flow's scan swap does.
set enable_port [$block findBTerm $scan_enable_port]
require {$enable_port ne "NULL"} "no port $scan_enable_port"
set added {}
set new_flops {}
foreach item $patch_cells {
  lassign $item name cell pins
  if {[dict exists $scan_twins $cell]} {
    set cell [dict get $scan_twins $cell]
  }
  set master [$db findMaster $cell]
  require {$master ne "NULL"} "no cell $cell"
  set inst [odb::dbInst_create $block $master [database_name $name]]
  require {$inst ne "NULL"} "cannot make $name"
  lassign [dict get $fixed_place $name] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  join_region $inst
  lappend added $inst
  if {[$inst findITerm $scan_data_pin] ne "NULL"} {
    lappend new_flops $inst
  }
}
set new_loads {}
foreach item $patch_cells inst $added {
  lassign $item name cell pins
  set where [centre $inst]
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    require {$iterm ne "NULL"} "$name has no pin $pin"
    set net [resolve $ref $where $pin]
    $iterm connect $net
    if {[lindex $ref 0] ne "net" && [$iterm isInputSignal]} {
      dict lappend new_loads [$net getName] $iterm
    }
  }
}

# ISOLATION
# New loads on a net that a gate drives go behind one new buffer beside that
# gate, so that the released logic sees a single small load and not the new
# wire. Registers, ports and the clock tree drive their new loads directly.
set isolated 0
dict for {net_name iterms} $new_loads {
  set net [$block findNet $net_name]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $eco_isolation_cell] "${eco_prefix}isolation_$isolated"]
  set output [odb::dbNet_create $block "${eco_prefix}isolated_$isolated"]
  lassign [centre $driver] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  join_region $buffer
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lappend added $buffer
  lappend patch_cells [list [$buffer getName] $eco_isolation_cell {}]
  dict set fixed_place [$buffer getName] [list $x $y]
  incr isolated
}
note "buffers that keep new loads off released logic: $isolated"
note "cells added by the patch: [llength $added], of which [llength $new_flops] flip-flops"
note "pins that joined a net at the fanout limit, for repair to buffer: $full_joins"

# RECONNECTED PINS
set freed_nets {}
foreach item $patch_reconnect {
  lassign $item name pin ref
  set inst [find_inst $name]
  require {$inst ne "NULL"} "no cell $name to reconnect"
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $ref [centre $inst] $pin]
  if {$old ne "NULL"} {
    lappend freed_nets $old
  }
  note "reconnected: $name/$pin"
}
require {[llength $patch_ports] == 0} "the patch changes output ports, which this stage does not do"

# UNREAD LOGIC
# Cells that only fed the reconnected pins are left unread. They go, one
# level of logic at a time, back to the first cell that still has a reader.
set removed {}
set touched_nets {}
while {[llength $freed_nets] > 0} {
  set net [lindex $freed_nets 0]
  set freed_nets [lrange $freed_nets 1 end]
  if {[catch {$net getName} net_name]} {
    continue
  }
  dict set touched_nets $net_name 1
  if {[sinks $net] > 0 || [$net isSpecial]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      lappend freed_nets $input_net
      dict set touched_nets [$input_net getName] 1
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
  }
}
note "cells left unread and removed: [llength $removed]"
puts $report [join [lmap name $removed {string cat "  " $name}] \n]

# SCAN
# The new flip-flops of each clock tree go at the head of the tree's chain
# whose head lies nearest, ordered from the chain's scan input towards that
# head. A synchronizer's first stage is followed by the flip-flop that it
# feeds, so that it never drives another register in shift.
source [file join $::env(ECO_FLOW_DIR) scan.tcl]

# LEGALIZE
# Released cells are locked, so that only the new cells move into free sites
# next to the places estimated above.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $original_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# NEW PATHS
# Synthesis sized the new cells for short wires, and free sites lie up to
# 160 um from their estimates. With every released cell and net held, repair
# sizes and buffers only the new logic at the slow corner, to the margin that
# the released paths keep.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set released 1
  foreach iterm [$net getITerms] {
    if {![dict exists $original_cells [[$iterm getInst] getName]]} {
      set released 0
      break
    }
  }
  if {$released} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $eco_new_path_margin -skip_cell_moves
foreach inst [$block getInsts] {
  if {![dict exists $original_cells [$inst getName]] && [$inst getRegion] eq "NULL"} {
    join_region $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
note "cells that repair added to the new paths: [expr {[llength [$block getInsts]] - $before}]"
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_place $name]
      && [dict get $original_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    note "released cell moved: $name"
  }
}
note "released cells moved: $moved"
set displacement 0.0
foreach item $patch_cells {
  set inst [find_inst [lindex $item 0]]
  if {$inst ne "NULL"} {
    set gap [distance [centre $inst] [dict get $fixed_place [lindex $item 0]]]
    set displacement [expr {max($displacement, $gap)}]
  }
}
note [format "largest move of a new cell from its estimate: %.1f um" $displacement]

# ROUTE
# Nets on the new and reconnected pins lose their wires and are routed again
# with the rest left as it is.
set added [lmap inst [$block getInsts] {
  if {[dict exists $original_cells [$inst getName]]} continue
  set inst
}]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach item $patch_reconnect {
  set net [[[find_inst [lindex $item 0]] findITerm [lindex $item 1]] getNet]
  dict set touched_nets [$net getName] 1
}
foreach name $scan_touched {
  dict set touched_nets $name 1
}
set rerouted {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets to route: [llength $rerouted]"
filler_placement $fill_masters
global_connect
global_route -end_incremental
detailed_route -output_drc [file join $report_dir functional_eco_drc.rpt] -verbose 1
set antenna_nets [check_antennas -report_file [file join $report_dir functional_eco_antennas.rpt]]
note "nets over the antenna rule: $antenna_nets"
check_placement -verbose
close $report
save_stage detail_route
