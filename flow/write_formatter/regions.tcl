# REGIONS
# A region holds the cells that match its patterns, in a box as tall as their
# area needs at the region utilization, centred on the height given.
proc region_members {patterns} {
  set members {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc spine_region {name x0 x1 centre patterns} {
  set members [region_members $patterns]
  require {[llength $members] > 0} "no cell matches the region $name ($patterns)"
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  set height [snap [expr {$area / $::region_utilization / ($x1 - $x0)}] $::row_height]
  set y0 [snap [expr {$centre - $height / 2}] $::row_height]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round(($y0 + $height) * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    $region addInst $inst
  }
  puts [format "region: %s holds %d cells, %.0f um2, in %.1f x %.1f um" $name [llength $members] $area [expr {$x1 - $x0}] $height]
}
