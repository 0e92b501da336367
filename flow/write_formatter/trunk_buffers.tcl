# TRUNK BUFFERS
# A trunk buffer is placed by script, joins the region that holds its place
# and drives a new clock net.
proc to_microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc trunk_buffer {name x y input_net} {
  set master [$::db findMaster $::trunk_buffer_cell]
  set inst [odb::dbInst_create $::block $master $name]
  set x [expr {round([snap $x $::site_width] * $::dbu)}]
  set y [expr {round([snap $y $::row_height] * $::dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_region $inst
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_clock]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

proc region_of {inst} {
  set region [$inst getRegion]
  if {$region eq "NULL"} {
    return ""
  }
  return [$region getName]
}
