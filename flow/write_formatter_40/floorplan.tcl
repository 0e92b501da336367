source flow/write_formatter/floorplan.tcl

# PHY PIN GROUPS
# A partition's east pins spread over most of its 1,470 um height, further
# than one spare cluster reaches. The top's PHY ports of each partition keep
# the partition's order, north to south, at a pitch of their own and centred
# on its forwarded clock, so the group stays level with its partition and the
# clock stays in its middle.
set groups 0
foreach name $partitions {
  set inst [$block findInst $name]
  lassign [$inst getLocation] inst_x inst_y
  set box [$inst getBBox]
  set pins {}
  set clock_y ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[$shape xMax] < [$partition getWidth]} {
      continue
    }
    set y [expr {($inst_y + ([$shape yMin] + [$shape yMax]) / 2) / double($dbu)}]
    foreach port [$net getBTerms] {
      lappend pins [list [$port getName] $y]
      if {[[$iterm getMTerm] getName] eq "phy_fwd_clk"} {
        set clock_y $y
        set clock_port [$port getName]
      }
    }
  }
  require {$clock_y ne ""} "$name has no forwarded clock at its east edge"
  set pins [lsort -real -decreasing -index 1 $pins]
  set clock_index [lsearch -exact -index 0 $pins $clock_port]
  set top [expr {$clock_y + $clock_index * $phy_pin_pitch}]
  set bottom [expr {$top - ([llength $pins] - 1) * $phy_pin_pitch}]
  require {$top <= [$box yMax] / double($dbu) && $bottom >= [$box yMin] / double($dbu)} \
    "the PHY group of $name, $bottom to $top um, is not level with it"
  set index 0
  foreach pin $pins {
    set y [expr {$top - $index * $phy_pin_pitch}]
    place_pin -pin_name [lindex $pin 0] -layer $phy_pin_layer -location [list $die_x1 $y] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d PHY ports of %s from %.2f to %.2f um, %s at %.2f um" \
    [llength $pins] $name $bottom $top $clock_port $clock_y]
  incr groups
}

# SPARE CELLS
# One cluster for each share of the spine's height and one for each PHY group
source [file join $level_dir spares.tcl]
set spine_clusters [spine_cluster_count]
create_spares [expr {$spine_clusters + $groups}]
puts "spares: $spine_clusters clusters along the spine and $groups beside the PHY groups"

# RELEASED PINS
# A layout that takes the place of a released one keeps its pins.
if {[info exists ::env(RELEASED_PINS)]} {
  source flow/released_pins.tcl
}
