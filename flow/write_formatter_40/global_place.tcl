source [file join $level_dir spares.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $partitions]

# CELLS OVER THE PARTITIONS
# Global placement leaves a few of the spine's cells over the partitions, from
# where the legalizer would take the nearest rows, those of the strip. They
# move to the spine's east edge at their height first.
lassign [spine_span] spine_x_min spine_x_max spine_y_min spine_y_max
set spine_east [expr {round($spine_x_max * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $spine_east && ![string match $spare_prefix* [$inst getName]]} {
    $inst setLocation [expr {$spine_east - $width}] $y
    incr moved
  }
}
detailed_placement
puts "spares: $moved cells moved back to the spine"

# SPINE CLUSTERS
# The floorplan made one cluster for each PHY group and the rest for the
# spine, which stand evenly along its span, each overlapping the last.
set clusters 0
while {[llength [spare_cells_of [spare_cluster_name $clusters]]] > 0} {
  incr clusters
}
set spine_clusters [expr {$clusters - [llength $partitions]}]
set pitch [expr {($spine_y_max - $spine_y_min) / $spine_clusters}]
set covered $spine_y_min
for {set index 0} {$index < $spine_clusters} {incr index} {
  set cluster [spare_cluster_name $index]
  lassign [lay_spare_cluster $cluster [expr {($spine_x_min + $spine_x_max) / 2}] \
    [expr {$spine_y_min + ($index + 0.5) * $pitch}] $spine_x_min $spine_x_max] x y
  set cover [spare_cover $x $spine_x_min $spine_x_max]
  require {$y - $cover <= $covered} [format "the spine from %.1f to %.1f um is beyond reach of a cluster" $covered [expr {$y - $cover}]]
  set covered [expr {$y + $cover}]
  puts [format "spares: %s at (%.1f, %.1f) um covers the spine from %.1f to %.1f um" $cluster $x $y [expr {$y - $cover}] $covered]
}
require {$covered >= $spine_y_max} [format "the spine above %.1f um is beyond reach of a cluster" $covered]

# STRIP CLUSTERS
# Each PHY group takes the next cluster, in the strip's rows at the height of
# its forwarded clock, and must reach the port buffers at either end. Their
# blocks take four rows, so that they stay narrow.
set ::spare_row_count $strip_spare_rows
set core_x_max [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set index $spine_clusters
foreach inst $partitions {
  set strip_x_min [expr {[[$inst getBBox] xMax] / double($dbu) + $partition_halo}]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[string match phy* [$port getName]]} {
        set box [[lindex [$port getBPins] 0] getBBox]
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set clock_port [lindex [[[$inst findITerm phy_fwd_clk] getNet] getBTerms] 0]
  set clock_box [[lindex [$clock_port getBPins] 0] getBBox]
  set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
  set cluster [spare_cluster_name $index]
  lassign [lay_spare_cluster $cluster [expr {($strip_x_min + $core_x_max) / 2}] $clock_y $strip_x_min $core_x_max] x y
  set cover [spare_cover $x $strip_x_min $core_x_max]
  set reach [expr {max([tcl::mathfunc::max {*}$pin_y] - $y, $y - [tcl::mathfunc::min {*}$pin_y])}]
  require {$reach <= $cover} [format "%s covers %.1f um of the PHY group of %s, which spans %.1f um" $cluster $cover [$inst getName] $reach]
  puts [format "spares: %s at (%.1f, %.1f) um covers the PHY group of %s, %.1f um either way, with %.1f um to spare" \
    $cluster $x $y [$inst getName] $reach [expr {$cover - $reach}]]
  incr index
}
