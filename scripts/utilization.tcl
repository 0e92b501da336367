# INPUTS
set level $::env(LEVEL)
set database $::env(DATABASE)
set stage [file rootname [file tail $database]]
set start_utilization 0.53         ;# partition, cells and macros over the core
set start_tolerance 0.01

proc fail {message} {
  puts "UTILIZATION FAIL $::level $::stage: $message"
  exit 1
}

foreach path [list $database {*}$::env(MACRO_LEFS)] {
  if {![file readable $path]} {
    fail "cannot read '$path'"
  }
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$database holds [$block getName]"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "no core area"
}

# AREA BY KIND
# Fill cells hold no logic and are left out; a hardened partition at the top
# counts as a macro.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {[string match BLOCK* $type]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  } else {
    fail "[$inst getName] is a [$master getName] of type $type"
  }
}
if {$cell_count == 0} {
  fail "no cells"
}

set utilization [expr {($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {$cell_area / ($core_area - $macro_area)}]
set figures [format "%.1f%% (%d cells of %.0f um2 and %d macros of %.0f um2 over a core of %.0f um2; cells over the core outside macros %.1f%%)" \
  [expr {100 * $utilization}] $cell_count $cell_area $macro_count $macro_area $core_area [expr {100 * $free_utilization}]]

# VERDICT
# The specification sets the partition's starting utilization only, so later
# stages and the top are measured without a limit.
if {$level eq "track_partition" && $stage eq "floorplan"} {
  if {abs($utilization - $start_utilization) > $start_tolerance} {
    puts "UTILIZATION FAIL $level $stage: $figures, against the specification's [expr {round(100 * $start_utilization)}]% at the start"
    exit 1
  }
  puts "UTILIZATION PASS $level $stage: $figures, the specification's [expr {round(100 * $start_utilization)}]% at the start"
} else {
  puts "UTILIZATION PASS $level $stage: $figures, no limit in the specification"
}
