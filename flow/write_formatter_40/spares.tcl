# SPARE COVER
# A cluster reaches every cell within spare_distance of its centre, Manhattan, so
# one that stands at x in a strip of the core from x_min to x_max covers the
# strip's whole width over the reach less its farther side, above and below.
proc spare_cover {x x_min x_max} {
  return [expr {$::spare_distance - max($x - $x_min, $x_max - $x)}]
}

# The spine's rows, in microns. Repair and the tree can place a cell in any
# of them, beyond the regions too, so the clusters cover the core's height.
proc spine_span {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set y_min [expr {[$core yMin] / double($dbu)}]
  set y_max [expr {[$core yMax] / double($dbu)}]
  set x_max inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      set x_max [expr {min($x_max, [[$inst getBBox] xMin] / double($dbu) - $::partition_halo)}]
    }
  }
  return [list [expr {[[$block getCoreArea] xMin] / double($dbu)}] $x_max $y_min $y_max]
}

# Clusters stand evenly along the span, each covering its share of the height
# with a margin for a block that cannot stand at the spine's middle.
proc spine_cluster_count {} {
  lassign [spine_span] x_min x_max y_min y_max
  set share [expr {2 * ($::spare_distance - ($x_max - $x_min) / 2 - $::spare_margin)}]
  return [expr {int(ceil(($y_max - $y_min) / $share))}]
}

# LAYING A CLUSTER
# The cluster takes the free block of rows between x_min and x_max nearest to
# the target, with its cells left to right, row by row. Returns the cluster's
# centre in microns.
proc lay_spare_cluster {cluster target_x target_y x_min x_max} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set cells [spare_cells_of $cluster]
  require {[llength $cells] > 0} "no cells in the spare cluster $cluster"
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set width [expr {(int(ceil(double($total) / $::spare_row_count / $site_width)) + 8) * $site_width}]
  set tx [expr {round($target_x * $dbu)}]
  set ty [expr {round($target_y * $dbu)}]

  set best {}
  set best_distance inf
  foreach candidate [spare_blocks] {
    lassign $candidate x0 x1 y0 y1 rows
    if {$x0 < round($x_min * $dbu) || $x1 > round($x_max * $dbu) || $x1 - $x0 < $width} {
      continue
    }
    set dy [expr {abs(($y0 + $y1) / 2.0 - $ty)}]
    if {$dy >= $best_distance} {
      continue
    }
    set start [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
    set start [expr {$x0 + (($start - $x0) / $site_width) * $site_width}]
    foreach direction {1 -1} {
      for {set x $start} {$x >= $x0 && $x + $width <= $x1} {incr x [expr {$direction * $site_width}]} {
        set distance [expr {abs($x + $width / 2.0 - $tx) + $dy}]
        if {$distance >= $best_distance} {
          break
        }
        if {[spare_box_free $x $y0 [expr {$x + $width}] $y1 {}]} {
          set best [list $x $y0 $y1 $rows]
          set best_distance $distance
          break
        }
      }
    }
  }
  require {$best ne ""} "no free block of $::spare_row_count rows and [expr {$width / double($dbu)}] um for $cluster"

  lassign $best block_x y0 y1 rows
  set row 0
  set x $block_x
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $block_x + $width} {
      incr row
      set x $block_x
    }
    require {$row < $::spare_row_count} "the cells of $cluster do not fit its block"
    lassign [lindex $rows $row] row_y orient
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    join_region $inst
    incr x $cell_width
  }
  return [list [expr {($block_x + $width / 2.0) / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
