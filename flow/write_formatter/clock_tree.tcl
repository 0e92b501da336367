# TRUNKS
# The host and the write clock each leave their test mux at mid-height and
# reach the partitions through a trunk of equal halves: a root buffer, one
# repeater each way, a tap in the channel between partitions 0 and 1 and one
# between 2 and 3, and from each tap two branches of equal length, one to each
# partition's clock pin. Each branch also clocks its partition's register
# stages in the spine, and a buffer at the root clocks the rest of the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

source flow/write_formatter/trunk_buffers.tcl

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
set spine_east [expr {[to_microns [[[$block findInst [lindex $partitions 0]] getBBox] xMin]] - $partition_halo}]

set tree_nets {}
set offset 0.0
foreach {clock root_cell partition_pin sdc_clock} $trunk_clocks {
  set root [$block findInst $root_cell]
  require {$root ne "NULL"} "no clock root $root_cell"
  set root_net [[$root findITerm $root_output_pin] getNet]
  lassign [$root getLocation] root_x root_y
  set trunk_x [expr {[to_microns $root_x] + $offset}]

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

  # Pin height of each partition
  set pin_y {}
  foreach name $partitions {
    set inst [$block findInst $name]
    set pin [[$inst getMaster] findMTerm $partition_pin]
    set box [$pin getBBox]
    lassign [$inst getLocation] x y
    lappend pin_y [expr {[to_microns $y] + ([to_microns [$box yMin]] + [to_microns [$box yMax]]) / 2.0}]
  }

  # Trunk
  set trunk_net [trunk_buffer ${clock}_trunk_root $trunk_x $middle_y $root_net]
  set spine_net [trunk_buffer ${clock}_trunk_spine $trunk_x $middle_y $trunk_net]
  set branch_nets {}
  foreach {half first second} {north 0 1 south 2 3} {
    set tap_y [expr {([lindex $pin_y $first] + [lindex $pin_y $second]) / 2.0}]
    set repeater_net [trunk_buffer ${clock}_trunk_$half $trunk_x [expr {($middle_y + $tap_y) / 2.0}] $trunk_net]
    set tap_net [trunk_buffer ${clock}_tap_$half $trunk_x $tap_y $repeater_net]
    foreach index [list $first $second] {
      dict set branch_nets $index \
        [trunk_buffer ${clock}_branch_$index [expr {$spine_east - $branch_inset - $offset}] [lindex $pin_y $index] $tap_net]
    }
  }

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
  puts "trunk: $clock from $root_cell, taps at [format %.1f [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2.0}]] and [format %.1f [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2.0}]] um"
  set offset [expr {$offset + $trunk_spacing}]
}

source flow/write_formatter/clock_leaves.tcl
