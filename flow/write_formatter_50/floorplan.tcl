# SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions [$inst getName]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set partitions [lsort -dictionary $partitions]
require {[llength $partitions] == $partition_count} \
  "expected $partition_count copies of $partition_master, found [llength $partitions]"
require {[lsort [dict keys $partition_places]] eq $partitions} "partition_places does not name every partition"

set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# Two rows of two partitions. The spine west of them holds the shared logic
# and the far column's register stages; the column channel holds the near
# column's stages; the row channel carries the buses to the near column and
# the far column's PHY groups east; the east strip holds the PHY port buffers.
set row_channel [snap $row_channel_width $row_height]
set column_channel [snap $column_channel_width $site_width]
set core_height [snap [expr {2 * $partition_height + $row_channel}] $row_height]
set spine_width [expr {max($least_spine_width, $cell_area / $spine_utilization / $core_height)}]
set spine_width [snap $spine_width $site_width]
set core_width [snap [expr {$spine_width + 2 * $partition_width + $column_channel + $port_strip_width}] $site_width]
puts [format "outline: top cells %.0f um2, spine %.2f um, column channel %.2f um, row channel %.2f um, core %.2f x %.2f um" \
  $cell_area $spine_width $column_channel $row_channel $core_width $core_height]

# OUTLINE
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_x0 $margin_left
set core_y0 $margin_bottom
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_right}]
set die_y1 [expr {$core_y1 + $margin_top}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "outline: die %.2f x %.2f um, %.0f um2" $die_x1 $die_y1 [expr {$die_x1 * $die_y1}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITIONS
set column_x [dict create \
  west [snap [expr {$core_x0 + $spine_width}] $site_width] \
  east [snap [expr {$core_x0 + $spine_width + $partition_width + $column_channel}] $site_width]]
set row_y [dict create \
  south $core_y0 \
  north [expr {$core_y1 - $partition_height}]]
foreach name $partitions {
  lassign [dict get $partition_places $name] column row
  set x [dict get $column_x $column]
  set y [dict get $row_y $row]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "partitions: %s in the %s column of the %s row at (%.2f, %.2f) um, R0" $name $column $row $x $y]
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set spine_east [expr {[dict get $column_x west] - $partition_halo}]
set channel_west [expr {[dict get $column_x west] + $partition_width + $partition_halo}]
set channel_east [expr {[dict get $column_x east] - $partition_halo}]

# REGIONS
# Each partition's register stages stand level with the partition's middle
# zone, where its ingress and configuration pins are: those of the far column
# at the spine's east side, those of the near column at the column channel's
# east side, so that the far partitions' PHY pins face a free channel.
# The parser, the sequencer and the clock muxes stand in the spine at
# mid-height, beside the row channel.
source flow/write_formatter/regions.tcl
set index 0
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set patterns {}
  foreach pattern $partition_stage_patterns {
    lappend patterns [format $pattern $index]
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[lindex [dict get $partition_places $name] 0] eq "west"} {
    spine_region stage_$index [expr {$spine_east - $stage_region_width}] $spine_east $centre $patterns
  } else {
    spine_region stage_$index [expr {$channel_east - $stage_region_width}] $channel_east $centre $patterns
  }
  incr index
}
spine_region middle $core_x0 [expr {$spine_east - $stage_region_width}] $middle $middle_patterns

# CHANNEL BLOCKAGES
# The channels carry wires, the near column's stages, the clock trunk and the
# repeaters. Global placement would spread the spine's unnamed logic into the
# row channel, whose horizontal tracks are the only way from the spine to the
# near column. Soft blockages keep global placement out of both channels
# beside the stage regions, while repair and legalization may still use them.
proc soft_blockage {x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    set blockage [odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    $blockage setSoft
  }
}
set row_y0 [expr {$core_y0 + $partition_height}]
set row_y1 [expr {$core_y1 - $partition_height}]
soft_blockage [dict get $column_x west] $row_y0 [expr {$channel_west - $partition_halo}] $row_y1
soft_blockage [dict get $column_x east] $row_y0 [expr {$core_x1 - $port_strip_width}] $row_y1
set channel_stage_x [expr {$channel_east - $stage_region_width}]
soft_blockage [expr {$channel_west - $partition_halo}] $core_y0 $channel_stage_x $core_y1
set stages {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  if {[$box xMin] >= round($channel_west * $dbu) && [$box xMax] <= round($channel_east * $dbu)} {
    lappend stages [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set from $core_y0
foreach stage [lsort -real -index 0 $stages] {
  soft_blockage $channel_stage_x $from [expr {$channel_east + $partition_halo}] [lindex $stage 0]
  set from [lindex $stage 1]
}
soft_blockage $channel_stage_x $from [expr {$channel_east + $partition_halo}] $core_y1

# SYNTHESIS BUFFERS
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [regexp {(^|[./])_[0-9]+_$} [$inst getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}

# FAR PHY DRIVERS
# A far partition's PHY pins reach the east edge over 1.5 to 2.7 mm of wire.
# Repair put its first buffer far from some pins, which then drove 0.16 pF
# through the partition's own output cell (2.3 ns, against 0.5 ns for the
# forwarded clock, which had a buffer at its pin). Each data pin and the
# forwarded clock of a far partition therefore drives one buffer of the same
# kind placed right beside it, kept from repair, so that every wire of the
# group starts from equal drive. The port buffers go in behind them, so they
# are kept from repair only once the tree is built.
set far_drivers 0
foreach name $partitions {
  if {[lindex [dict get $partition_places $name] 0] ne "west"} {
    continue
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set driver_x [expr {[snap [expr {[$box xMax] / double($dbu) + $partition_halo + $site_width}] $site_width]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [[$iterm getBBox] xMax] < [$box xMax] - $dbu} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set row_y [expr {$core_y0 + floor(($pin_y - $core_y0) / $row_height) * $row_height}]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $far_driver_cell] "far_driver_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_[lsearch -exact $partitions $name]"]
    set lead [odb::dbNet_create $block "[$driver getName]_in"]
    $iterm disconnect
    $iterm connect $lead
    [$driver findITerm A] connect $lead
    [$driver findITerm X] connect $net
    set orient ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == round($row_y * $dbu) && [$row_box xMin] <= round($driver_x * $dbu) && [$row_box xMax] > round($driver_x * $dbu)} {
        set orient [$row getOrient]
      }
    }
    require {$orient ne ""} [format "no row at %.2f um beside %s" $row_y [$iterm getName]]
    $driver setOrient $orient
    $driver setLocation [expr {round($driver_x * $dbu)}] [expr {round($row_y * $dbu)}]
    $driver setPlacementStatus FIRM
    incr far_drivers
  }
}
puts "drivers: $far_drivers far PHY pins each drive a $far_driver_cell beside them"

# PHY PIN GROUPS
# Each partition's 57 PHY ports keep the partition's order, north to south.
# A near group is centred on its partition's forwarded clock, so that its
# wires run straight east through the strip. The far groups stand at the
# east end of the row channel, where their wires arrive: partition 1's above
# the channel's middle, partition 2's below it, each with its forwarded
# clock at its own middle.
# A far partition's pin reaches its port through its driver.
proc port_net {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[string match far_driver_* [[$other getInst] getName]] && [[$other getMTerm] getName] eq "A"} {
      return [[[$other getInst] findITerm X] getNet]
    }
  }
  return $net
}

set east_ports {}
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
    foreach port [[port_net $iterm] getBTerms] {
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
  if {[lindex [dict get $partition_places $name] 0] eq "east"} {
    set pitch $phy_pin_pitch
    set top [expr {$clock_y + $clock_index * $pitch}]
    set bottom [expr {$top - ([llength $pins] - 1) * $pitch}]
    require {$top <= [$box yMax] / double($dbu) && $bottom >= [$box yMin] / double($dbu)} \
      "the PHY group of $name, $bottom to $top um, is not level with it"
  } else {
    set pitch $far_phy_pin_pitch
    if {[lindex [dict get $partition_places $name] 1] eq "north"} {
      set top [expr {$middle + [llength $pins] * $pitch - $pitch / 2.0}]
    } else {
      set top [expr {$middle - $pitch / 2.0}]
    }
    set bottom [expr {$top - ([llength $pins] - 1) * $pitch}]
  }
  set index 0
  foreach pin $pins {
    set y [expr {$top - $index * $pitch}]
    place_pin -pin_name [lindex $pin 0] -layer $phy_pin_layer -location [list $die_x1 $y] -force_to_die_boundary
    lappend east_ports [lindex $pin 0]
    incr index
  }
  puts [format "pins: %d PHY ports of %s from %.2f to %.2f um at a pitch of %.2f um, %s at %.2f um" \
    [llength $pins] $name $bottom $top $pitch $clock_port [expr {$top - $clock_index * $pitch}]]
}

# WEST PINS
set west_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $east_ports $name] < 0} {
    lappend west_ports $name
  }
}
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {$middle - $west_pin_span / 2}]-[expr {$middle + $west_pin_span / 2}]
place_pins -hor_layers $west_pin_layers -ver_layers {Metal2 Metal4} \
  -exclude top:* -exclude bottom:* -exclude right:*

# AREA ENDS
# The spine, the column channel and the strip hold cells only over the
# heights that their logic needs (spare_areas), so that no cell strays beyond
# the spare clusters' reach. Their rows beyond are blocked.
source [file join $level_dir spares.tcl]
foreach {name x0 x1 y0 y1} [spare_areas] {
  if {$name in {spine column strip}} {
    foreach {from to} [list $core_y0 $y0 $y1 $core_y1] {
      if {$to > $from} {
        odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($from * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($to * $dbu)}]
      }
    }
    puts [format "areas: the %s holds cells from %.1f to %.1f um" $name $y0 $y1]
  }
}

# SPARE CELLS
create_spares [spare_cluster_count]

# RELEASED PINS
# A layout that takes the place of a released one keeps its pins.
if {[info exists ::env(RELEASED_PINS)]} {
  source flow/released_pins.tcl
}
