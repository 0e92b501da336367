# SPARE CELLS
# Every cluster holds the same mix, with tie cells of its own. Spares are made
# with the floorplan, so that the starting utilization counts them, and are
# moved to their clusters once the logic has a global placement. They carry
# dont_touch, and their tie nets too, so that repair, hold fixing and the scan
# swap leave them alone, and they are FIXED from their placement on.
set spare_prefix spare_
set spare_mix {
  sg13g2_nor4_1 5
  sg13g2_nand3_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_dfrbpq_1 1
  sg13g2_dlygate4sd3_1 1
  sg13g2_buf_2 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8                  ;# the library's default fanout limit
set spare_row_count 2

proc spare_cluster_name {index} {
  return [format "%sc%02d" $::spare_prefix $index]
}

# Inputs of a cluster, every one tied low: a flop is held in reset with its
# clock and data low, and each gate's output stays constant.
proc create_spares {cluster_count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster $::spare_tie_cell]
  require {$tie_master ne "NULL"} "no cell $::spare_tie_cell"
  set created 0
  set held {}
  for {set index 0} {$index < $cluster_count} {incr index} {
    set cluster [spare_cluster_name $index]
    set inputs {}
    foreach {cell count} $::spare_mix {
      set master [$db findMaster $cell]
      require {$master ne "NULL"} "no cell $cell"
      set kind [string range $cell [string length sg13g2_] end]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$k]
        lappend held $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        incr created
      }
    }

    set tie_count [expr {int(ceil(double([llength $inputs]) / $::spare_tie_fanout))}]
    for {set k 0} {$k < $tie_count} {incr k} {
      set tie [odb::dbInst_create $block $tie_master ${cluster}_tie_$k]
      lappend held $tie
      set net [odb::dbNet_create $block ${cluster}_tie_${k}_net]
      [$tie findITerm $::spare_tie_pin] connect $net
      foreach iterm [lrange $inputs [expr {$k * $::spare_tie_fanout}] [expr {($k + 1) * $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend held $net
      incr created
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "spares: $cluster_count clusters of [llength [spare_cells_of [spare_cluster_name 0]]] cells, $created cells in all"
}

proc spare_cells_of {cluster} {
  set block [ord::get_db_block]
  set cells {}
  foreach {cell count} $::spare_mix {
    set kind [string range $cell [string length sg13g2_] end]
    for {set k 0} {$k < $count} {incr k} {
      set inst [$block findInst ${cluster}_${kind}_$k]
      if {$inst ne "NULL"} {
        lappend cells $inst
      }
    }
  }
  for {set k 0} {[set inst [$block findInst ${cluster}_tie_$k]] ne "NULL"} {incr k} {
    lappend cells $inst
  }
  return $cells
}

# LOGIC BY TILE
# The core is cut into square tiles. Each tile that holds logic gets a cluster
# at the centre of its cell area, and the clusters left over go to the densest
# tiles, densest first.
proc spare_targets {cluster_count tile} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [dict create]
  set moment_x [dict create]
  set moment_y [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $::spare_prefix* [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    if {![dict exists $area $key]} {
      dict set area $key 0.0
      dict set moment_x $key 0.0
      dict set moment_y $key 0.0
    }
    dict set area $key [expr {[dict get $area $key] + $cell_area}]
    dict set moment_x $key [expr {[dict get $moment_x $key] + $x * $cell_area}]
    dict set moment_y $key [expr {[dict get $moment_y $key] + $y * $cell_area}]
  }
  set tiles [lsort -dictionary [dict keys $area]]
  require {[llength $tiles] <= $cluster_count} \
    "logic lies in [llength $tiles] tiles of $tile um, more than the $cluster_count clusters"

  set targets {}
  foreach key $tiles {
    set tile_area [dict get $area $key]
    lappend targets [list [expr {[dict get $moment_x $key] / $tile_area}] [expr {[dict get $moment_y $key] / $tile_area}] $key]
  }
  set densest [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap key $tiles {list $key [dict get $area $key]}]]]
  for {set index 0} {[llength $targets] < $cluster_count} {incr index} {
    set key [lindex $densest [expr {2 * ($index % [llength $tiles])}]]
    set tile_area [dict get $area $key]
    lappend targets [list [expr {[dict get $moment_x $key] / $tile_area}] [expr {[dict get $moment_y $key] / $tile_area}] $key]
  }
  foreach key $tiles {
    puts [format "spares: tile %s holds %.0f um2 of logic" $key [dict get $area $key]]
  }
  return $targets
}

# LATTICE
# Before placement the clusters stand on a checkerboard over the core: a site
# at every other crossing of a grid whose outer lines run on the core's edges
# and whose pitch is at most the one given. Every point of the core then lies
# within that pitch of a site (Manhattan). A site off the rows moves to the
# nearest row, and one that comes within half a pitch of an earlier site is
# left out.
proc spare_lattice {pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set columns [expr {int(ceil([$core dx] / double($dbu) / $pitch))}]
  set lines [expr {int(ceil([$core dy] / double($dbu) / $pitch))}]
  set step_x [expr {[$core dx] / double($dbu) / $columns}]
  set step_y [expr {[$core dy] / double($dbu) / $lines}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
  set sites {}
  for {set line 0} {$line <= $lines} {incr line} {
    for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
      set x [expr {$x0 + $column * $step_x}]
      set y [expr {$y0 + $line * $step_y}]
      set nearest Inf
      foreach row $rows {
        lassign $row row_x0 row_y0 row_x1 row_y1
        set row_x [expr {min(max($x, $row_x0), $row_x1)}]
        set row_y [expr {min(max($y, $row_y0), $row_y1)}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set site [list $row_x $row_y]
        }
      }
      lassign $site site_x site_y
      set kept 1
      foreach other $sites {
        if {abs([lindex $other 0] - $site_x) + abs([lindex $other 1] - $site_y) < $pitch / 2.0} {
          set kept 0
          break
        }
      }
      if {$kept} {
        lappend sites [list $site_x $site_y "$column $line"]
      }
    }
  }
  return $sites
}

# The largest Manhattan distance from a row to the nearest cluster centre, with
# the point and the cluster, sampled along the middle of every row.
proc spare_reach {{step 5.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  for {set index 0} {[llength [set cells [spare_cells_of [spare_cluster_name $index]]]] > 0} {incr index} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $cells {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [spare_cluster_name $index] [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
  }
  set worst [list -1 0 0 ""]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set row_x0 [expr {[$box xMin] / double($dbu)}]
    set row_x1 [expr {[$box xMax] / double($dbu)}]
    for {set x $row_x0} {$x < $row_x1 + $step} {set x [expr {$x + $step}]} {
      set x [expr {min($x, $row_x1)}]
      set nearest Inf
      foreach {cluster cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_cluster $cluster
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y $nearest_cluster]
      }
    }
  }
  return $worst
}

# FREE SPOTS
# A cluster takes a block of adjacent rows in the rows that the floorplan left,
# clear of placement blockages and of the clusters already placed. A block is
# its x span, its bottom and top, and the y and orientation of each row.
proc spare_blocks {} {
  set segments [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  set blocks {}
  foreach y [lsort -integer [dict keys $segments]] {
    foreach segment [dict get $segments $y] {
      lassign $segment x0 x1 orient top
      set partial [list [list $x0 $x1 $y $top [list [list $y $orient]]]]
      for {set count 1} {$count < $::spare_row_count} {incr count} {
        set extended {}
        foreach block $partial {
          lassign $block x0 x1 bottom top rows
          if {![dict exists $segments $top]} {
            continue
          }
          foreach above [dict get $segments $top] {
            lassign $above above_x0 above_x1 above_orient above_top
            set left [expr {max($x0, $above_x0)}]
            set right [expr {min($x1, $above_x1)}]
            if {$right > $left} {
              lappend extended [list $left $right $bottom $above_top [concat $rows [list [list $top $above_orient]]]]
            }
          }
        }
        set partial $extended
      }
      lappend blocks {*}$partial
    }
  }
  return $blocks
}

proc spare_box_free {x0 y0 x1 y1 taken} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 0
    }
  }
  # A block lies wholly inside a region or wholly outside it, since each cell
  # joins the region that holds its place.
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set overlaps [expr {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]}]
      set inside [expr {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]}]
      if {$overlaps && !$inside} {
        return 0
      }
    }
  }
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Targets come from the logic by tile, unless a list of them is given, such as
# the sites of a lattice.
proc place_spares {cluster_count tile {targets {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set blocks [spare_blocks]
  set taken {}
  set index 0
  set origin "the centre of its logic"
  set kind tile
  if {[llength $targets] == 0} {
    set targets [spare_targets $cluster_count $tile]
  } else {
    require {[llength $targets] == $cluster_count} "[llength $targets] spare sites for $cluster_count clusters"
    set origin "its site"
    set kind site
  }
  foreach target $targets {
    lassign $target target_x target_y key
    set cluster [spare_cluster_name $index]
    set cells [spare_cells_of $cluster]
    require {[llength $cells] > 0} "no cells in the spare cluster $cluster"
    set total 0
    foreach inst $cells {
      incr total [[$inst getMaster] getWidth]
    }
    # Eight sites over the mean row length leave room for the cells' widths
    set width [expr {(int(ceil(double($total) / $::spare_row_count / $site_width)) + 8) * $site_width}]

    # Nearest free block to the target, by the distance of its centre
    set best {}
    set best_distance inf
    set tx [expr {round($target_x * $dbu)}]
    set ty [expr {round($target_y * $dbu)}]
    foreach block $blocks {
      lassign $block x0 x1 y0 y1 rows
      set dy [expr {abs(($y0 + $y1) / 2.0 - $ty)}]
      if {$dy >= $best_distance || $x1 - $x0 < $width} {
        continue
      }
      set x [expr {$tx - $width / 2}]
      set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      # Step away from blockages and clusters, both ways
      foreach direction {1 -1} {
        for {set step 0} {$step < 400} {incr step} {
          set bx [expr {$x + $direction * $step * $site_width}]
          if {$bx < $x0 || $bx + $width > $x1} {
            break
          }
          set distance [expr {hypot($bx + $width / 2.0 - $tx, $dy)}]
          if {$distance >= $best_distance} {
            break
          }
          if {[spare_box_free $bx $y0 [expr {$bx + $width}] $y1 $taken]} {
            set best [list $bx $y0 $y1 $rows]
            set best_distance $distance
            break
          }
        }
      }
    }
    require {$best ne ""} "no free block of $::spare_row_count rows and [expr {$width / double($dbu)}] um for $cluster"

    # Cells left to right, row by row
    lassign $best bx y0 y1 rows
    lappend taken [list $bx $y0 [expr {$bx + $width}] $y1]
    set row 0
    set x $bx
    foreach inst $cells {
      set cell_width [[$inst getMaster] getWidth]
      if {$x + $cell_width > $bx + $width} {
        incr row
        set x $bx
      }
      require {$row < $::spare_row_count} "the cells of $cluster do not fit its block"
      lassign [lindex $rows $row] row_y orient
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      join_region $inst
      incr x $cell_width
    }
    puts [format "spares: %s at (%.1f, %.1f) um for %s %s, %.1f um from %s" $cluster \
      [expr {($bx + $width / 2.0) / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $kind $key [expr {$best_distance / $dbu}] $origin]
    incr index
  }
}
