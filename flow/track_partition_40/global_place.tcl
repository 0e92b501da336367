# DENSITY MAP
# Cell area over row area in tiles of 100 um, north at the top, and the same
# for each zone of the floorplan: the east zone east of the SRAM column, the
# bands between the pin edges of a pair, and the middle zone between the
# pairs. The spares count as cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density_tile 100.0

set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set sram_boxes [lsort -real -index 1 $sram_boxes]
lassign $sram_boxes south_mx south_r0 north_mx north_r0
set column_east [expr {[lindex $south_mx 2] + $sram_halo}]

proc zone_of {x y} {
  if {$x >= $::column_east} {
    return east
  }
  foreach {lower upper} [list $::south_mx $::south_r0 $::north_mx $::north_r0] {
    if {$y >= [lindex $lower 3] && $y <= [lindex $upper 1]} {
      return band
    }
  }
  return middle
}

proc add_area {name key area} {
  upvar #0 $name table
  if {![info exists table($key)]} {
    set table($key) 0.0
  }
  set table($key) [expr {$table($key) + $area}]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set height [expr {[$box dy] / double($dbu)}]
  set x [expr {[$box xMin] / double($dbu)}]
  set row_end [expr {[$box xMax] / double($dbu)}]
  while {$x < $row_end} {
    set piece_end [expr {min($row_end, (floor($x / $density_tile) + 1) * $density_tile)}]
    set area [expr {($piece_end - $x) * $height}]
    add_area row_area "[expr {int($x / $density_tile)}],[expr {int($y / $density_tile)}]" $area
    add_area zone_row_area [zone_of [expr {($x + $piece_end) / 2.0}] $y] $area
    set x $piece_end
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  add_area cell_area "[expr {int($x / $density_tile)}],[expr {int($y / $density_tile)}]" $area
  add_area zone_cell_area [zone_of $x $y] $area
}

set core [$block getCoreArea]
set columns [expr {int(ceil([$core xMax] / double($dbu) / $density_tile))}]
set lines [expr {int(ceil([$core yMax] / double($dbu) / $density_tile))}]
set report [open [file join $report_dir global_place_density.rpt] w]
puts $report "Cell area over row area in percent, tiles of $density_tile um, north at the top (- for a tile without rows)"
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
  set text [format "%6.0f |" [expr {$line * $density_tile}]]
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$line
    if {![info exists row_area($key)] || $row_area($key) < 1.0} {
      append text "    -"
    } else {
      set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
      append text [format " %4.0f" [expr {100.0 * $cells / $row_area($key)}]]
    }
  }
  puts $report $text
}
puts $report ""
foreach zone {east middle band} {
  set cells [expr {[info exists zone_cell_area($zone)] ? $zone_cell_area($zone) : 0.0}]
  set line [format "zone %-6s cells %8.0f um2 of %8.0f um2 of rows, %4.1f%%" $zone $cells $zone_row_area($zone) \
    [expr {100.0 * $cells / $zone_row_area($zone)}]]
  puts $report $line
  puts "density: $line"
}
close $report
