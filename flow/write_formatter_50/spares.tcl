# SPARE AREAS
# The top's cells stand in four kinds of area: the spine, the column channel,
# the two halves of the row channel and the east strip. Each area gets
# clusters evenly along its length, each covering its share of the length
# over the whole width, less a margin for a block that cannot stand at the
# area's middle. Where areas meet, the clusters of both reach.
source flow/write_formatter_40/spares.tcl

# A block of rows that runs across several areas, as in the row channel, is
# cut to the area whose clusters are being laid.
rename spare_blocks spare_blocks_of_core
proc spare_blocks {} {
  set blocks {}
  lassign $::spare_clip x_min x_max
  foreach candidate [spare_blocks_of_core] {
    lassign $candidate x0 x1 y0 y1 rows
    set start $x0
    set x0 [expr {$start + int(ceil(double(max($x0, $x_min) - $start) / $::spare_site_width)) * $::spare_site_width}]
    set x1 [expr {$start + int(floor(double(min($x1, $x_max) - $start) / $::spare_site_width)) * $::spare_site_width}]
    if {$x1 > $x0} {
      lappend blocks [list $x0 $x1 $y0 $y1 $rows]
    }
  }
  return $blocks
}

# The channels' soft blockages keep only global placement out, so a cluster
# may stand under one.
proc spare_box_free {x0 y0 x1 y1 taken} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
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

# The heights over which an area holds cells: the spine from the far
# partitions' lowest to highest input pin, the column channel along the far
# partitions' PHY pins, and the strip along the PHY ports, each with a margin.
# The floorplan blocks the rows of these areas beyond them.
proc pin_span {column side {direction ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low inf
  set high -inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master || [lindex [dict get $::partition_places [$inst getName]] 0] ne $column} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ($direction ne "" && [$iterm getIoType] ne $direction)} {
        continue
      }
      set pin [$iterm getBBox]
      set west [expr {[$pin xMin] <= [$box xMin] + $dbu}]
      set east [expr {[$pin xMax] >= [$box xMax] - $dbu}]
      if {($side eq "west" && $west) || ($side eq "east" && $east)} {
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
      }
    }
  }
  return [list [expr {$low - $::spare_span_margin}] [expr {$high + $::spare_span_margin}]]
}

proc port_span {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low inf
  set high -inf
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      set box [[lindex [$port getBPins] 0] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }
  }
  return [list [expr {$low - $::spare_span_margin}] [expr {$high + $::spare_span_margin}]]
}

proc spare_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      set box [$inst getBBox]
      dict set boxes [lrange [dict get $::partition_places [$inst getName]] 0 1] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  lassign [dict get $boxes {west north}] west_x0 north_y0 west_x1 -
  lassign [dict get $boxes {east south}] east_x0 - east_x1 south_y1
  set halo $::partition_halo
  lassign [pin_span west west INPUT] spine_y0 spine_y1
  lassign [pin_span west east] column_y0 column_y1
  lassign [port_span phy*] strip_y0 strip_y1
  return [list \
    spine $core_x0 [expr {$west_x0 - $halo}] [expr {max($core_y0, $spine_y0)}] [expr {min($core_y1, $spine_y1)}] \
    column [expr {$west_x1 + $halo}] [expr {$east_x0 - $halo}] [expr {max($core_y0, $column_y0)}] [expr {min($core_y1, $column_y1)}] \
    row_west [expr {$west_x0 - $halo}] [expr {$west_x1 + $halo}] [expr {$south_y1 + $halo}] [expr {$north_y0 - $halo}] \
    row_east [expr {$east_x0 - $halo}] [expr {$east_x1 + $halo}] [expr {$south_y1 + $halo}] [expr {$north_y0 - $halo}] \
    strip [expr {$east_x1 + $halo}] $core_x1 [expr {max($core_y0, $strip_y0)}] [expr {min($core_y1, $strip_y1)}]]
}

proc area_cluster_count {x0 x1 y0 y1} {
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  set share [expr {2 * ($::spare_distance - $width / 2 - $::spare_count_margin)}]
  return [expr {int(ceil($length / $share))}]
}

proc spare_cluster_count {} {
  set count 0
  foreach {name x0 x1 y0 y1} [spare_areas] {
    incr count [area_cluster_count $x0 $x1 $y0 $y1]
  }
  return $count
}

# LAYING THE CLUSTERS
# Along each area, each cluster takes the free block nearest to the middle of
# the first share that is not yet covered, and must reach back to the last
# one. A block may stand off its target, beside a region, so a cluster that
# falls short is laid again nearer. Clusters that the areas leave over are
# removed with their tie nets.
proc remove_spare_clusters {first} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength [set cells [spare_cells_of [spare_cluster_name [expr {$first + $removed}]]]]] > 0} {
    set nets {}
    foreach inst $cells {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match ${::spare_prefix}*_tie_*_net [$net getName]] && [lsearch $nets $net] < 0} {
          $net setDoNotTouch 0
          lappend nets $net
        }
      }
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    foreach inst $cells {
      odb::dbInst_destroy $inst
    }
    incr removed
  }
  return $removed
}

proc lay_area_clusters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set index 0
  foreach {name x0 x1 y0 y1} [spare_areas] {
    set upright [expr {$y1 - $y0 > $x1 - $x0}]
    set end [expr {$upright ? $y1 : $x1}]
    set ::spare_row_count [expr {$name eq "strip" ? $::strip_spare_rows : 2}]
    set ::spare_clip [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
    set covered [expr {$upright ? $y0 : $x0}]
    set reach [expr {$::spare_distance - min($x1 - $x0, $y1 - $y0) / 2 - $::spare_margin}]
    while {$covered < $end} {
      set cluster [spare_cluster_name $index]
      require {[llength [spare_cells_of $cluster]] > 0} [format "the %s area beyond %.1f um needs more clusters" $name $covered]
      set target [expr {min($covered + $reach, $end - $reach)}]
      for {set try 0} {$try < 4} {incr try} {
        if {$upright} {
          lassign [lay_spare_cluster $cluster [expr {($x0 + $x1) / 2}] $target $x0 $x1] x y
          set cover [spare_cover $x $x0 $x1]
          set from [expr {$y - $cover}]
        } else {
          lassign [lay_spare_cluster $cluster $target [expr {($y0 + $y1) / 2}] $x0 $x1] x y
          set cover [expr {$::spare_distance - max($y - $y0, $y1 - $y)}]
          set from [expr {$x - $cover}]
        }
        if {$from <= $covered} {
          break
        }
        set target [expr {$target - ($from - $covered) - $::row_height}]
        foreach inst [spare_cells_of $cluster] {
          $inst setPlacementStatus PLACED
          set region [$inst getRegion]
          if {$region ne "NULL"} {
            $region removeInst $inst
            [$block findGroup [$region getName]] removeInst $inst
          }
        }
      }
      require {$from <= $covered} [format "the %s area from %.1f to %.1f um is beyond reach of a cluster" $name $covered $from]
      set covered [expr {$from + 2 * $cover}]
      puts [format "spares: %s at (%.1f, %.1f) um covers the %s area from %.1f to %.1f um" $cluster $x $y $name $from $covered]
      incr index
    }
  }
  puts "spares: $index clusters laid, [remove_spare_clusters $index] left over and removed"
}
