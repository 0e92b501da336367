set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc to_dbu {value step} {
  return [expr {round([snap $value $step] * $::dbu)}]
}

proc clock_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [to_dbu $x $::site_width] [to_dbu $y $::row_height]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# CAPTURE REGISTERS
# The registers that take an SRAM's read data from its pins, with no more than
# the buffers and inverter pairs of repair between.
proc capture_registers {sram} {
  set flops {}
  set waiting {}
  foreach iterm [$sram getITerms] {
    if {[string match $::sram_read_data_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend waiting [list [$iterm getNet] $iterm]
    }
  }
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting entry]
    lassign $entry net data_pin
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $sram || [$sink isOutputSignal]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        if {![dict exists $flops $inst]} {
          dict set flops $inst $data_pin
        }
      } else {
        foreach {pattern input output inverts} $::repeater_cells {
          if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend waiting [list [[$inst findITerm $output] getNet] $data_pin]
          }
        }
      }
    }
  }
  return $flops
}

# The clock gate that drives every capture register of one SRAM, if any
proc capture_gate {flops} {
  set nets [lsort -unique [lmap flop $flops {[$flop findITerm CLK] getNet}]]
  if {[llength $nets] != 1} {
    return ""
  }
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match $::clock_gate_cells [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# Placement may pull a capture register round its SRAM towards the logic that
# reads it. Each one goes back into the band, in front of its own data pin.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set captures [dict create]
foreach sram $srams {
  set sram_box [$sram getBBox]
  set clock_box [[$sram findITerm $sram_read_clock_pin] getBBox]
  set pins_below [expr {[$clock_box yMin] == [$sram_box yMin]}]
  set flops [capture_registers $sram]
  dict for {flop data_pin} $flops {
    set pin_x [expr {([[$data_pin getBBox] xMin] + [[$data_pin getBBox] xMax]) / 2.0 / $dbu}]
    set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
    if {$pins_below} {
      set y [expr {[$sram_box yMin] / double($dbu) - $sram_halo - $row_height}]
    } else {
      set y [expr {[$sram_box yMax] / double($dbu) + $sram_halo}]
    }
    $flop setLocation [to_dbu [expr {$pin_x - $width / 2.0}] $site_width] [to_dbu [expr {ceil($y / $row_height) * $row_height}] $row_height]
  }
  dict set captures $sram [dict keys $flops]
}
detailed_placement

# CAPTURE TREES
# An SRAM's read clock and its capture registers share a small tree ahead of
# the main one: a root at the read clock pin drives that pin and the leaves,
# and each leaf clocks a few registers along the pin edge. The registers so
# clock after the SRAM, never before it. The tree builder counts the time
# behind each root, so it drives the roots early and the capture registers
# meet the other leaves near one arrival.
set moved 0
foreach sram $srams {
  set name [string map {. _ [ _ ] _ \\ {}} [$sram getName]]
  set clock_iterm [$sram findITerm $sram_read_clock_pin]
  set clock_x [expr {[[$clock_iterm getBBox] xMin] / double($dbu)}]
  set clock_net [$clock_iterm getNet]
  set flops [dict get $captures $sram]
  set root_y [expr {[lindex [[lindex $flops 0] getLocation] 1] / double($dbu)}]
  set root_net [clock_buffer ${name}_capture_root $capture_root_buffer $clock_x $root_y $clock_net]
  $clock_iterm disconnect
  $clock_iterm connect $root_net

  # Where the capture registers share a clock gate, the gate goes between the
  # root and the leaves, beside the root, and the leaves hang on its output.
  set leaf_source $root_net
  set gate [capture_gate $flops]
  if {$gate ne ""} {
    set gate_clock [$gate findITerm $clock_gate_clock_pin]
    $gate_clock disconnect
    $gate_clock connect $root_net
    $gate setLocation [to_dbu $clock_x $site_width] [to_dbu $root_y $row_height]
    set leaf_source [[$gate findITerm $clock_gate_output_pin] getNet]
    puts "capture: [$gate getName] gates the capture registers of [$sram getName]"
  }

  set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set groups [expr {int(ceil([llength $ordered] / double($capture_group_size)))}]
  set first 0
  for {set group 0} {$group < $groups} {incr group} {
    set last [expr {round(($group + 1) * [llength $ordered] / double($groups)) - 1}]
    set members [lrange $ordered $first $last]
    set first [expr {$last + 1}]
    set x 0.0
    foreach flop $members {
      set x [expr {$x + [lindex [$flop getLocation] 0] / double($dbu)}]
    }
    set leaf_net [clock_buffer ${name}_capture_$group $capture_leaf_buffer [expr {$x / [llength $members]}] $root_y $leaf_source]
    foreach flop $members {
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      incr moved
    }
  }
}
detailed_placement
puts "capture: $moved registers at their SRAMs' data pins, on trees that start with $sram_read_clock_pin"

# TREE
# Both clocks get a tree of their own from the west pins. The fanout limit of
# 8 binds the leaves too, and the skew bound keeps the builder from spending
# skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -max_skew $tree_max_skew -apply_ndr none

# ARRIVALS
# The read clock pins lead, and the capture registers meet the other leaves.
proc rise_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  require {[regexp {\^\) r \S+:(\S+)} $text -> arrival]} "no arrival at [get_full_name $pin]"
  return $arrival
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach sram $srams {
    set read_clock [rise_arrival [get_pins [$sram getName]/$sram_read_clock_pin] $corner]
    set arrivals {}
    foreach flop [dict get $captures $sram] {
      lappend arrivals [rise_arrival [get_pins [$flop getName]/CLK] $corner]
    }
    puts [format "capture: %s at %s, read clock %.3f ns, capture registers %.3f to %.3f ns" [$sram getName] $corner \
      $read_clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
