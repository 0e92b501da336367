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

set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# The partitions stand in a column with plain channels between them. The
# spine west of them holds the top's own logic, and its width follows from
# that logic's area over the column's height.
set partition_pitch [expr {floor(($partition_height + $channel_width) / $row_height) * $row_height}]
require {$partition_pitch - $partition_height <= $channel_width + 0.01} "channels wider than $channel_width um"
set column_height [expr {($partition_count - 1) * $partition_pitch + $partition_height}]
set core_height [snap [expr {$column_height + $row_height / 2}] $row_height]
set spine_width [expr {max($least_spine_width, $cell_area / $spine_utilization / $column_height)}]
set spine_width [snap $spine_width $site_width]
set core_width [snap [expr {$spine_width + $partition_width + $port_strip_width}] $site_width]
puts [format "outline: top cells %.0f um2, spine %.2f um, core %.2f x %.2f um" \
  $cell_area $spine_width $core_width $core_height]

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

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITION COLUMN
# u_partition_0 is the northernmost. All copies keep R0, so that each has its
# clock pins at the same place and its own tree adds the same latency.
set column_x [snap [expr {$core_x0 + $spine_width}] $site_width]
set index 0
foreach name $partitions {
  set y [snap [expr {$core_y1 - $partition_height - $index * $partition_pitch}] $row_height]
  if {$y < $core_y0} {
    set y [expr {$y + $row_height}]
  }
  place_macro -macro_name $name -location [list $column_x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# CHANNELS
# The channels between the partitions carry wires only. Placement would fill
# their rows with the spine's logic at mid-height, where the cells then block
# the wires along the channel and into the partitions' pins.
set column [lsort -real -index 1 [lmap name $partitions {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
for {set index 1} {$index < [llength $column]} {incr index} {
  lassign [lindex $column [expr {$index - 1}]] x0 - x1 y0
  set y1 [lindex $column $index 1]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# SPINE REGIONS
# Each partition's register stages stand at the spine's east side next to the
# partition's middle zone, where its ingress and configuration pins are. The
# parser, the sequencer and the clock muxes stand west of them at mid-height.
# The router keeps other cells out of these boxes, so each box is as tall as
# its own cells need at the region utilization.
source flow/write_formatter/regions.tcl

set spine_east [expr {$column_x - $partition_halo}]
set index 0
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set patterns {}
  foreach pattern $partition_stage_patterns {
    lappend patterns [format $pattern $index]
  }
  spine_region stage_$index [expr {$spine_east - $stage_region_width}] $spine_east \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $patterns
  incr index
}
set middle [expr {($core_y0 + $core_y1) / 2.0}]
spine_region middle $core_x0 [expr {$spine_east - $stage_region_width}] $middle $middle_patterns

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

# EAST PINS
# Each PHY port stands level with the partition pin that drives it, so that
# its wire runs straight east through the port buffer strip.
set east_ports {}
foreach name $partitions {
  set inst [$block findInst $name]
  lassign [$inst getLocation] inst_x inst_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach port [$net getBTerms] {
      set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
      set shape [lindex $pin_box 0]
      set layer [[$shape getTechLayer] getName]
      set y [expr {($inst_y + ([$shape yMin] + [$shape yMax]) / 2) / double($dbu)}]
      if {[$shape xMax] < [$partition getWidth]} {
        continue
      }
      place_pin -pin_name [$port getName] -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
      lappend east_ports [$port getName]
    }
  }
}
puts "pins: [llength $east_ports] east ports level with their partitions"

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

# RELEASED PINS
# A layout that takes the place of a released one keeps its pins.
if {[info exists ::env(RELEASED_PINS)]} {
  source flow/released_pins.tcl
}
