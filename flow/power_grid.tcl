source flow/common.tcl
load_stage scan_swap

# LEVEL GRID
source [file join $level_dir power_grid.tcl]

# CHECKS
# Every supply pin of every cell and macro must sit on a supply net.
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
require {[llength $loose] == 0} "unconnected supply pins: [lrange $loose 0 9]"
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

save_stage power_grid
