# PARTITION ANTENNAS
# The partition's abstract hides the gates and drivers behind its pins, so
# the router cannot judge the antenna ratio of a wire that crosses its edge.
# A diode goes beside each partition input and beside each gate that a
# partition drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $antenna_cell diode_master diode_pin
set diode_cell [[ord::get_db] findMaster $diode_master]
set diodes 0

proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_cell "partition_diode_$::diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_region $inst
  [$inst findITerm $::diode_pin] connect $net
  incr ::diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set pin_box [$iterm getBBox]
      set x [expr {[$pin_box xMin] < [$box xMin] + $dbu ? [$box xMin] - round($diode_offset * $dbu) : [$box xMax] + round($diode_offset * $dbu)}]
      add_diode $net $x [$pin_box yMin]
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink getInst] ne $inst && [$sink isInputSignal]} {
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antennas: $diodes diodes at the partitions' pins"
global_connect
detailed_placement
check_placement -verbose
