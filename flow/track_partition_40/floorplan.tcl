# SPARE CELLS
# The clusters are made ahead of the size, so that the starting utilization
# counts them.
create_spares $spare_clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# Buffer trees from synthesis are rebuilt by repair after placement, so they
# go before the size is taken, and the outline holds the cells that the
# floorplan keeps. Cells instantiated in the RTL keep their names.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_buf_* [$master getName]] && [regexp {(^|[./])_[0-9]+_$} [$inst getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}

# SIZE
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
require {[llength $srams] == $sram_count} "expected $sram_count SRAMs of $sram_master, found [llength $srams]"

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# The column is the west channel, the SRAMs and their east halo. Its two
# pairs and the least middle zone set the least height, and the east zone
# takes the rest of the width.
set column_width [expr {$west_channel_width + $sram_width + $sram_halo}]
set pair_height [expr {2 * $sram_height + $band_height + 2 * $sram_halo}]
set least_height [expr {2 * $pair_height + $least_middle_zone}]
set core_width [snap [expr {$column_width + $east_zone_width}] $site_width]
set core_height [snap [expr {$cell_area / $utilization / $core_width}] $row_height]
require {$core_height >= $least_height} "core height $core_height um under the $least_height um of the SRAM column"
set middle_zone [expr {$core_height - 2 * $pair_height}]
puts [format "outline: cells and SRAMs %.0f um2, core %.2f x %.2f um, east zone %.1f um, middle zone %.1f um, %.1f%% used" \
  $cell_area $core_width $core_height [expr {$core_width - $column_width}] $middle_zone \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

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

# SRAM COLUMN
# Each pair faces its pin edges across a shared band: R0 above (pins down),
# MX below (pins up). The north pair holds tracks 0 and 1, the south pair
# tracks 2 and 3, and the middle zone lies between them.
set sram_x [snap [expr {$core_x0 + $west_channel_width}] $site_width]
set north_mx_y [snap [expr {$core_y1 - $pair_height + $sram_halo}] $row_height]
set south_mx_y [snap [expr {$core_y0 + $sram_halo}] $row_height]
set bands {}
foreach name $srams orientation {R0 MX R0 MX} mx_y [list $north_mx_y $north_mx_y $south_mx_y $south_mx_y] {
  set y [expr {$orientation eq "R0" ? $mx_y + $sram_height + $band_height : $mx_y}]
  place_macro -macro_name $name -location [list $sram_x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  if {$orientation eq "MX"} {
    lappend bands [list [expr {$y + $sram_height}] [expr {$y + $sram_height + $band_height}]]
  }
}

# KEEP-OUTS
# Rows stop a halo short of each SRAM. West of the SRAMs the channel keeps no
# rows at all: the row pieces that cutting leaves there are narrower than the
# channel and are dropped.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $west_channel_width

# SPARE CLUSTERS
set spare_sites [spare_lattice $spare_pitch]
place_spares $spare_clusters $spare_pitch $spare_sites
lassign [spare_reach] reach reach_x reach_y reach_cluster
puts [format "spares: every row within %.1f um of a cluster centre, the farthest at (%.1f, %.1f) from %s" \
  $reach $reach_x $reach_y $reach_cluster]
require {$reach <= $spare_distance} "a row lies [format %.1f $reach] um from the nearest cluster, beyond $spare_distance um"

# EAST PINS
# Slots go north to south in track order, each track's bits inside its quarter
# of the edge, with the forwarded clock at mid-height.
set track_count [expr {[llength [get_ports $slot_port*]] / $slot_bits_per_track}]
set quarter [expr {$core_height / $track_count}]
for {set track 0} {$track < $track_count} {incr track} {
  set centre [expr {$core_y1 - ($track + 0.5) * $quarter}]
  set first_y [expr {$centre + ($slot_bits_per_track - 1) * $east_pin_pitch / 2.0}]
  for {set bit 0} {$bit < $slot_bits_per_track} {incr bit} {
    set index [expr {$track * $slot_bits_per_track + $bit}]
    place_pin -pin_name "$slot_port\[$index\]" -layer $east_pin_layer \
      -location [list $die_x1 [snap [expr {$first_y - $bit * $east_pin_pitch}] $track_y_pitch]] \
      -force_to_die_boundary
  }
}
set mid_y [snap [expr {($core_y0 + $core_y1) / 2.0}] $track_y_pitch]
place_pin -pin_name $forwarded_clock_port -layer $east_pin_layer -location [list $die_x1 $mid_y] -force_to_die_boundary

# WEST PINS
# Ports of a group keep their bit order, and the layers alternate from one pin
# to the next. The bands take the status of their own tracks, and the middle
# zone the rest, so that no pin stands in front of an SRAM.
proc group_ports {group} {
  set names {}
  foreach item $group {
    if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $item -> bus high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$bus\[$bit\]"
      }
    } elseif {[llength [get_ports -quiet $item]] == 1} {
      lappend names $item
    } else {
      set bits {}
      foreach port [get_ports -quiet $item*] {
        if {[regexp {^(\w+)\[([0-9]+)\]$} [get_full_name $port] -> bus bit] && $bus eq $item} {
          lappend bits $bit
        }
      }
      foreach bit [lsort -integer -decreasing $bits] {
        lappend names "$item\[$bit\]"
      }
    }
  }
  require {[llength $names] > 0} "no ports in the pin group $group"
  return $names
}

proc place_west_pins {names y step} {
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $::west_pin_layers [expr {$index % 2}]] \
      -location [list 0 [snap $y $::track_y_pitch]] -force_to_die_boundary
    set y [expr {$y + $step}]
    incr index
  }
  return $y
}

foreach band $bands pair {{0 1} {2 3}} {
  lassign $band band_y0 band_y1
  set names {}
  foreach track $pair {
    foreach pattern $band_port_patterns {
      lappend names "$pattern\[$track\]"
    }
  }
  place_west_pins $names [expr {($band_y0 + $band_y1 - ([llength $names] - 1) * $west_pin_pitch) / 2.0}] $west_pin_pitch
}

place_west_pins $clock_ports [expr {$mid_y + $west_pin_pitch / 2.0}] [expr {-$west_pin_pitch}]
set y [expr {$mid_y + 3 * $west_pin_pitch}]
foreach group $north_port_groups {
  set y [expr {[place_west_pins [lreverse [group_ports $group]] $y $west_pin_pitch] + $west_pin_pitch}]
}
set north_end $y
set y [expr {$mid_y - 3 * $west_pin_pitch}]
foreach group $south_port_groups {
  set y [expr {[place_west_pins [group_ports $group] $y [expr {-$west_pin_pitch}]] - $west_pin_pitch}]
}
set south_end $y
set middle_y0 [expr {$south_mx_y + $pair_height - $sram_halo}]
set middle_y1 [expr {$north_mx_y - $sram_halo}]
require {$north_end < $middle_y1 && $south_end > $middle_y0} \
  "the west pins run from $south_end to $north_end um, beyond the middle zone ($middle_y0 to $middle_y1 um)"

# Every signal port must now have its pin.
set loose {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend loose [$bterm getName]
  }
}
require {[llength $loose] == 0} "ports without a pin: [lrange $loose 0 9]"
