# SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# The core width is the SRAM column with its halos plus the east zone, and the
# height follows from the starting utilization. Where that leaves too short a
# middle zone between the two pairs, the east zone gives up width instead.
set column_width [expr {$sram_width + 2 * $sram_halo}]
set pair_height [expr {2 * $sram_height + $band_height + 2 * $sram_halo}]
set least_height [expr {2 * $pair_height + $least_middle_zone}]
set core_width [snap [expr {$column_width + $east_zone_width}] $site_width]
if {$cell_area / $utilization / $core_width < $least_height} {
  set core_width [snap [expr {$cell_area / $utilization / $least_height}] $site_width]
}
set core_height [snap [expr {$cell_area / $utilization / $core_width}] $row_height]

# A later release of the partition keeps the released outline.
if {[info exists released_core]} {
  lassign $released_core core_width core_height
}
set middle_zone [expr {$core_height - 2 * $pair_height}]
require {$core_width - $column_width >= $least_east_zone} \
  "east zone of [expr {$core_width - $column_width}] um is under $least_east_zone um"
puts [format "outline: cells %.0f um2, core %.2f x %.2f um, east zone %.1f um, middle zone %.1f um" \
  $cell_area $core_width $core_height [expr {$core_width - $column_width}] $middle_zone]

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
# MX below (pins up). The first pair holds tracks 0 and 1 at the north edge,
# the second tracks 2 and 3 at the south edge, and the middle zone lies between.
set sram_x [snap [expr {$core_x0 + $sram_halo}] $site_width]
set north_mx_y [snap [expr {$core_y1 - $pair_height + $sram_halo}] $row_height]
set south_mx_y [snap [expr {$core_y0 + $sram_halo}] $row_height]
set sram_slots [list]
foreach mx_y [list $north_mx_y $south_mx_y] {
  set r0_y [expr {$mx_y + $sram_height + $band_height}]
  lappend sram_slots [list $r0_y R0] [list $mx_y MX]
}
set bands {}
foreach name $srams slot $sram_slots {
  lassign $slot y orientation
  place_macro -macro_name $name -location [list $sram_x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  if {$orientation eq "MX"} {
    lappend bands [list [expr {$y + $sram_height}] [expr {$y + $sram_height + $band_height}]]
  }
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# SYNTHESIS BUFFERS
# Buffer trees from synthesis are rebuilt by repair after placement. Cells
# instantiated in the RTL keep their names and are left alone.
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
place_pin -pin_name $forwarded_clock_port -layer $east_pin_layer \
  -location [list $die_x1 [snap [expr {($core_y0 + $core_y1) / 2.0}] $track_y_pitch]] \
  -force_to_die_boundary

# WEST PINS
# Pins stay off the SRAM edges, whose obstructions cover Metal1 to Metal4.
# Per-track status sits in the band of its pair, the rest in the middle zone.
set placed_ports {}
foreach pattern $band_port_patterns {
  foreach port [get_ports $pattern*] {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]} $name -> bit
    set band [lindex $bands [expr {$bit / 2}]]
    lappend band_ports([join $band -]) $name
    lappend placed_ports $name
  }
}
foreach {range names} [array get band_ports] {
  set_io_pin_constraint -pin_names $names -region left:$range
}
set middle_y0 [expr {$south_mx_y + $pair_height - $sram_halo}]
set middle_y1 [expr {$north_mx_y - $sram_halo}]
set middle_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match $slot_port* $name] || $name eq $forwarded_clock_port} {
    continue
  }
  if {[lsearch -exact $placed_ports $name] < 0} {
    lappend middle_ports $name
  }
}
set_io_pin_constraint -pin_names $middle_ports -region left:$middle_y0-$middle_y1

set excluded {}
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  lappend excluded -exclude left:[expr {[$box yMin] / double($dbu)}]-[expr {[$box yMax] / double($dbu)}]
}
place_pins -hor_layers $west_pin_layers -ver_layers {Metal2 Metal4} \
  -exclude top:* -exclude bottom:* -exclude right:* {*}$excluded

# RELEASED PINS
# A layout that takes the place of a released one keeps its pins.
if {[info exists ::env(RELEASED_PINS)]} {
  source flow/released_pins.tcl
}
