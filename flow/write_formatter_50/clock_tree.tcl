# TRUNKS
# The host and the write clock each leave their test mux in the spine at
# mid-height and reach the partitions through an H of equal arms: a root
# buffer, a repeater at the middle of the row channel between the columns'
# clock pins, a tap at each end of the row channel's arm, one at the spine's
# east side and one in the column channel, and from each tap two branches of
# equal length, north and south, each at its partition's clock pin. Each
# branch also clocks its partition's register stages, and a buffer at the
# root clocks the rest of the spine. The write clock's H stands one trunk
# spacing west of the host clock's, at the same height, so that both keep
# equal arms.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

source flow/write_formatter/trunk_buffers.tcl

# PORT BUFFERS
# Repair at detailed placement can split a raw reset's fanout at its port and
# take out the port buffer, so that the reset synchronizers meet the port
# directly (host_rst_n in one build). A raw reset port whose net feeds more
# than one pin gets one buffer again, kept from repair.
foreach port [get_ports $raw_reset_ports] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [get_pins [$iterm getName]] : [continue]}}]
  if {[llength $loads] > 1} {
    set name "[string map {[ _ ] {}} [get_full_name $port]]_port"
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -buffer_name $name -net_name $name
    foreach driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]]] {
      if {[get_property $driver direction] eq "output"} {
        set_dont_touch [get_property $driver instance]
      }
    }
    puts "ports: [get_full_name $port] fed [llength $loads] pins, now through one $port_buffer_cell"
  }
}

# PARTITION PINS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set core [$block getCoreArea]
set middle_y [expr {([to_microns [$core yMin]] + [to_microns [$core yMax]]) / 2.0}]
set column_west {}
foreach name $partitions {
  dict set column_west [lindex [dict get $partition_places $name] 0] \
    [to_microns [[[$block findInst $name] getBBox] xMin]]
}
set tap_x [dict create \
  west [expr {[dict get $column_west west] - $partition_halo - $branch_inset}] \
  east [expr {[dict get $column_west east] - $partition_halo - $branch_inset}]]
set centre_x [expr {([dict get $tap_x west] + [dict get $tap_x east]) / 2.0}]

set tree_nets {}
set offset 0.0
foreach {clock root_cell partition_pin sdc_clock} $trunk_clocks {
  set root [$block findInst $root_cell]
  require {$root ne "NULL"} "no clock root $root_cell"
  set root_net [[$root findITerm $root_output_pin] getNet]
  lassign [$root getLocation] root_x root_y
  set trunk_x [to_microns $root_x]
  set trunk_y $middle_y

  # Sinks of the root net by where they go: a partition's pin or stage, or the spine
  set sinks [dict create]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set index [lsearch -exact $partitions [$inst getName]]
    if {$index < 0} {
      regexp {^stage_([0-9]+)$} [region_of $inst] -> index
    }
    if {$index < 0 || $index eq ""} {
      set index spine
    }
    dict lappend sinks $index $iterm
  }
  require {[llength [dict keys $sinks]] == [llength $partitions] + 1} \
    "$clock: the root $root_cell does not reach every partition and the spine"

  # Trunk: root, centre, one tap for each column, one branch for each partition
  set trunk_net [trunk_buffer ${clock}_trunk_root $trunk_x $trunk_y $root_net]
  set spine_net [trunk_buffer ${clock}_trunk_spine $trunk_x $trunk_y $trunk_net]
  set centre_net [trunk_buffer ${clock}_trunk_centre [expr {$centre_x - $offset}] $trunk_y $trunk_net]
  set branch_nets {}
  foreach column {west east} {
    set x [expr {[dict get $tap_x $column] - $offset}]
    set tap_net [trunk_buffer ${clock}_tap_$column $x $trunk_y $centre_net]
    set index 0
    foreach name $partitions {
      if {[lindex [dict get $partition_places $name] 0] eq $column} {
        set inst [$block findInst $name]
        set box [[[$inst getMaster] findMTerm $partition_pin] getBBox]
        lassign [$inst getLocation] - y
        set pin_y [expr {[to_microns $y] + ([to_microns [$box yMin]] + [to_microns [$box yMax]]) / 2.0}]
        dict set branch_nets $index [trunk_buffer ${clock}_branch_$index $x $pin_y $tap_net]
      }
      incr index
    }
  }
  puts [format "trunk: %s from %s, centre at %.1f um, taps at %.1f and %.1f um, %.1f um high" $clock $root_cell \
    [expr {$centre_x - $offset}] [expr {[dict get $tap_x west] - $offset}] [expr {[dict get $tap_x east] - $offset}] $trunk_y]

  # Sinks move to their branch
  dict for {index iterms} $sinks {
    set net [expr {$index eq "spine" ? $spine_net : [dict get $branch_nets $index]}]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  lappend tree_nets [$spine_net getName]
  foreach index [lsort [dict keys $branch_nets]] {
    lappend tree_nets [[dict get $branch_nets $index] getName]
  }
  set offset [expr {$offset + $trunk_spacing}]
}
source flow/write_formatter/clock_leaves.tcl

# PARTITION PIN LEAVES
# Every leaf that drives a partition's clock pin takes one cell and is kept
# from repair, so that all copies see both clocks alike, as in release 4.0.
foreach name $partitions {
  set inst [$block findInst $name]
  foreach pin {host_clk wclk} {
    set leaf ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    require {$leaf ne ""} "no driver on $name/$pin"
    if {[[$leaf getMaster] getName] ne $partition_leaf_cell} {
      puts "leaves: [$leaf getName] at $name/$pin from [[$leaf getMaster] getName] to $partition_leaf_cell"
      $leaf swapMaster [$db findMaster $partition_leaf_cell]
    }
    $leaf setDoNotTouch 1
  }
}

# FAR PHY DRIVERS
# The drivers at the far partitions' PHY pins keep one cell, as the floorplan
# set them, and are kept from repair from now on.
set resized 0
foreach inst [$block getInsts] {
  if {[string match far_driver_* [$inst getName]]} {
    if {[[$inst getMaster] getName] ne $far_driver_cell} {
      $inst swapMaster [$db findMaster $far_driver_cell]
      incr resized
    }
    $inst setDoNotTouch 1
  }
}
puts "drivers: $resized far PHY drivers set back to $far_driver_cell"
detailed_placement
