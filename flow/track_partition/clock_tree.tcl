# Both clocks get a tree of their own from the west pins. The fanout limit of
# 8 binds the leaves too, and the skew bound keeps the builder from spending
# skew on timing.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -max_skew $tree_max_skew -apply_ndr none


# CAPTURE REGISTERS
# The registers that take an SRAM's read data from its pins, with no more than
# the buffers and inverter pairs of repair between, may be clocked later than
# the SRAM but never earlier. They leave the tree's leaves for a small tree of
# their own that starts on the SRAM's clock net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc capture_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

set moved 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$sram getName]]
  set clock_iterm [$sram findITerm $sram_read_clock_pin]
  set flops {}
  set waiting {}
  foreach iterm [$sram getITerms] {
    if {[string match $sram_read_data_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend waiting [$iterm getNet]
    }
  }
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $sram || [$sink isOutputSignal]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[lsearch -exact $flops $inst] < 0} {
          lappend flops $inst
        }
      } else {
        foreach {pattern input output inverts} $repeater_cells {
          if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend waiting [[$inst findITerm $output] getNet]
          }
        }
      }
    }
  }
  set clock_x [[$clock_iterm getBBox] xMin]
  set clock_y [[$clock_iterm getBBox] yMin]
  set root_net [capture_buffer ${name}_capture_root $capture_root_buffer $clock_x $clock_y [$clock_iterm getNet]]
  set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  for {set first 0} {$first < [llength $ordered]} {incr first $capture_group_size} {
    set group [lrange $ordered $first [expr {$first + $capture_group_size - 1}]]
    set x 0
    set y 0
    foreach flop $group {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set net [capture_buffer ${name}_capture_[expr {$first / $capture_group_size}] $capture_leaf_buffer $x $y $root_net]
    foreach flop $group {
      set clock_pin [$flop findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      incr moved
    }
  }
}

# Leaf buffers left without loads go.
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![string match clkbuf* [$inst getName]] || $output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "capture: $moved registers on trees of their own behind the SRAMs' $sram_read_clock_pin, $removed idle buffers removed"
