# STRAY CELLS
# Global placement ends with some of the spine's cells over a partition or a
# channel's blockage (97 at the 3.2 top, up to 636 um in). Ending it at a lower
# overflow does not cure that: at 0.03 in place of 0.1, 81 were left there, up
# to 1,286 um in. Legalized from there, each goes to the nearest free row: the
# spine for most, but the port buffer strip east of the column for those in its
# east half, where a lone cell of the sequencer stood over 1,000 um from its
# logic and from every spare cluster, and later repair pulled its neighbours
# after it. Every such cell is therefore moved to the spine's east edge at its
# own height first, and legalized there. Only port buffers, which connect to a
# port, belong east of the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_west Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
  }
}
require {$column_west < Inf} "no partition in the top"
set spine_east [expr {$column_west - round($partition_halo * $dbu)}]

# Placed cells that reach over the column, spares (placed below) and port
# buffers left out
proc east_of_spine {column_west} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$inst getPlacementStatus] ne "PLACED"
        || [string match $::spare_prefix* [$inst getName]] || [[$inst getBBox] xMax] <= $column_west} {
      continue
    }
    set port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
        set port 1
        break
      }
    }
    if {!$port} {
      lappend cells $inst
    }
  }
  return $cells
}

set strays [east_of_spine $column_west]
set farthest 0.0
foreach inst $strays {
  lassign [$inst getLocation] x y
  set target [expr {$spine_east - [[$inst getMaster] getWidth]}]
  set farthest [expr {max($farthest, ($x - $target) / double($dbu))}]
  $inst setLocation $target $y
}
puts [format "strays: %d cells over the column moved to the spine's edge, the farthest by %.1f um" \
  [llength $strays] $farthest]

# SPARE CLUSTERS
# The spare clusters follow the logic by tile, so the logic is legalized first
# and counted where it will stand.
detailed_placement
set strays [east_of_spine $column_west]
require {[llength $strays] == 0} "[llength $strays] cells without a port lie over or east of the\
  column after legalization, such as [lmap inst [lrange $strays 0 4] {$inst getName}]"
place_spares $spare_clusters $spare_tile
