# INPUTS
set level $::env(LEVEL)
set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
set block_counts [expr {[info exists ::env(BLOCK_COUNTS)] ? $::env(BLOCK_COUNTS) : ""}]

proc fail {message} {
  puts "CELL COUNT FAIL $::level: $message"
  exit 1
}

foreach path [list $database {*}$::env(MACRO_LEFS) {*}$block_counts] {
  if {![file readable $path]} {
    fail "cannot read '$path'"
  }
}

# DESIGN
source flow/kit.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$database holds [$block getName]"
}
set dbu [$block getDbUnitsPerMicron]

# HARDENED BLOCKS
# The counts of a block placed at this level, from its own run of this script
set blocks [dict create]
foreach path $block_counts {
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {![regexp {^level\t(\S+)$} [lindex $lines 0] -> name]} {
    fail "$path does not start with its level"
  }
  set counts [dict create]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^([a-z_]+)\t([0-9]+)\t([0-9.]+)$} $line -> class count count_area]} {
      fail "$path: cannot read '$line'"
    }
    dict set counts $class [list $count $count_area]
  }
  dict set blocks $name $counts
}

# CLASSES
# Every instance must meet exactly one rule, so a cell that no rule knows, or
# that two rules claim, stops the count instead of landing in the wrong row.
# Names are those that synthesis, the resizer, the tree builder and the flow's
# own scripts give. Classes marked apart stay out of the placed cells, as
# they do in the sign-off command's placed_cells.
set classes {
  logic          placed "logic from synthesis"
  restructured   placed "logic rebuilt by repair"
  eco            placed "functional ECO"
  clock_tree     placed "clock tree"
  repair         placed "repair buffers"
  hold           placed "hold buffers"
  tie            placed "tie cells"
  spare          placed "spare cells and their tie cells"
  port           placed "port buffers and PHY drivers"
  antenna        placed "antenna diodes"
  tap            apart  "taps"
  fill           apart  "fill"
  decap          apart  "decap"
  macro          apart  "macros"
  hardened       apart  "hardened blocks"
}
set repeater_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set decap_cells sg13g2_decap_*
set clock_tree_names {^clkbuf_|_capture_(root|[0-9]+)$|^[a-z]+_(trunk|tap)_[a-z]+$|^[a-z]+_branch_[0-9]+$|_spine_delay[0-9]*$|^scan_source_delay[0-9]*$}

set rules {
  logic        {$kind eq "CORE" && $source eq "NONE" && !$tie && [regexp {^_[0-9]+_$|[.$]} $name]}
  restructured {$kind eq "CORE" && $source eq "TIMING" && !$tie && [regexp {^remap[0-9]+$} $name]}
  eco          {$kind eq "CORE" && $source eq "NONE" && !$tie && [regexp {^eco[0-9]+_[^.$]*$} $name]}
  clock_tree   {$kind eq "CORE" && $repeater && [regexp $::clock_tree_names $name]}
  repair       {$kind eq "CORE" && $source eq "TIMING" && $repeater && [regexp {^(rebuffer|fanout|load_slew|max_cap|max_length)[0-9]+$} $name]}
  hold         {$kind eq "CORE" && $source eq "TIMING" && $repeater && [regexp {(^|_)hold[0-9]+$} $name]}
  tie          {$kind eq "CORE" && $tie && ![regexp {^spare_c[0-9]+_} $name]}
  spare        {$kind eq "CORE" && $source eq "NONE" && [regexp {^spare_c[0-9]+_} $name]}
  port         {$kind eq "CORE" && $repeater && (($source eq "TIMING" && [regexp {^(input|output)[0-9]+$|_port[0-9]+$} $name])
                || ($source eq "NONE" && [regexp {^far_driver_} $name]) || [regexp {^port_\w+$} $name])}
  antenna      {$kind eq "CORE_ANTENNACELL"}
  tap          {$kind eq "CORE_WELLTAP"}
  fill         {$kind eq "CORE_SPACER" && [string match $::fill_cells $master]}
  decap        {$kind eq "CORE_SPACER" && [string match $::decap_cells $master]}
  macro        {[string match BLOCK* $kind] && ![dict exists $::blocks $master]}
  hardened     {[string match BLOCK* $kind] && [dict exists $::blocks $master]}
}

proc classes_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind [[$inst getMaster] getType]
  set source [$inst getSourceType]
  set tie [expr {[lsearch -exact $::tie_masters $master] >= 0}]
  set repeater 0
  foreach pattern $::repeater_masters {
    if {[string match $pattern $master]} {
      set repeater 1
    }
  }
  set found {}
  foreach {class rule} $::rules {
    if $rule {
      lappend found $class
    }
  }
  return $found
}

# COUNT
foreach {class kind label} $classes {
  set cells($class) 0
  set area($class) 0.0
}
set strays {}
set unplaced {}
foreach inst [$block getInsts] {
  set found [classes_of $inst]
  if {[llength $found] != 1} {
    lappend strays [list $inst $found]
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set master [$inst getMaster]
  incr cells($found)
  set area($found) [expr {$area($found) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {[llength $strays] > 0} {
  set examples {}
  foreach stray [lrange $strays 0 4] {
    lassign $stray inst found
    set where [expr {[llength $found] == 0 ? "in no class" : "in [join $found { and }]"}]
    lappend examples "[$inst getName] ([[$inst getMaster] getName]) $where"
  }
  fail "instances in no class or in more than one: [llength $strays], such as [join $examples {, }]"
}
if {[llength $unplaced] > 0} {
  fail "instances not placed: [llength $unplaced], such as [join [lrange $unplaced 0 4] {, }]"
}
set placed 0
set placed_area 0.0
foreach {class kind label} $classes {
  if {$kind eq "placed"} {
    incr placed $cells($class)
    set placed_area [expr {$placed_area + $area($class)}]
  }
}
if {$placed == 0} {
  fail "no placed cells"
}

# TABLES
proc grouped {number} {
  set digits [format %.0f $number]
  while {[regsub {^(-?[0-9]+)([0-9]{3})} $digits {\1,\2} digits]} {}
  return $digits
}

file mkdir $out_dir
set channel [open [file join $out_dir $level.tsv] w]
puts $channel "level\t$level"
foreach {class kind label} $classes {
  puts $channel [format "%s\t%d\t%.4f" $class $cells($class) $area($class)]
}
close $channel

set lines [list "Placed cells of $level in [file normalize $database]" ""]
lappend lines [format "%-26s %10s %14s" Class Cells "Area (um2)"]
foreach {class kind label} $classes {
  if {$kind eq "placed"} {
    lappend lines [format "%-26s %10s %14s" $label [grouped $cells($class)] [grouped $area($class)]]
  }
}
lappend lines [format "%-26s %10s %14s" "placed cells" [grouped $placed] [grouped $placed_area]]
foreach {class kind label} $classes {
  if {$kind eq "apart"} {
    lappend lines [format "%-26s %10s %14s" "$label (apart)" [grouped $cells($class)] [grouped $area($class)]]
  }
}

# WHOLE DESIGN
# Each copy of a hardened block adds its own counts, which already hold its
# fill and macros.
set summary [format "%s placed cells" [grouped $placed]]
if {[dict size $blocks] > 0} {
  set terms {}
  set figures {}
  foreach {class kind label} $classes {
    set design_cells($class) $cells($class)
  }
  set design_cells(hardened) 0
  dict for {name counts} $blocks {
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $name} {
        incr copies
      }
    }
    if {$copies == 0} {
      fail "no copy of $name, whose counts were given"
    }
    set block_placed 0
    foreach {class kind label} $classes {
      if {![dict exists $counts $class]} {
        fail "the counts of $name have no $class"
      }
      set block_cells [lindex [dict get $counts $class] 0]
      set design_cells($class) [expr {$design_cells($class) + $copies * $block_cells}]
      if {$kind eq "placed"} {
        incr block_placed $block_cells
      }
    }
    lappend terms "$copies x $name"
    lappend figures "$copies x [grouped $block_placed]"
    set copies_of($name) $copies
    set placed_of($name) $block_placed
  }
  lappend terms $level
  lappend figures [grouped $placed]
  set design_placed 0
  foreach {class kind label} $classes {
    if {$kind eq "placed"} {
      incr design_placed $design_cells($class)
    }
  }

  lappend lines "" "Whole design, [join $terms { + }]" ""
  set width [expr {max(10, [string length $level])}]
  set header [format "%-26s %*s" Class $width $level]
  dict for {name counts} $blocks {
    append header [format " %20s" "$copies_of($name) x $name"]
  }
  append header [format " %10s" Design]
  lappend lines $header
  foreach {class kind label} $classes {
    if {$class eq "hardened"} {
      continue
    }
    set row [format "%-26s %*s" [expr {$kind eq "apart" ? "$label (apart)" : $label}] $width [grouped $cells($class)]]
    dict for {name counts} $blocks {
      append row [format " %20s" [grouped [expr {$copies_of($name) * [lindex [dict get $counts $class] 0]}]]]
    }
    append row [format " %10s" [grouped $design_cells($class)]]
    lappend lines $row
    if {$class eq "antenna"} {
      set row [format "%-26s %*s" "placed cells" $width [grouped $placed]]
      dict for {name counts} $blocks {
        append row [format " %20s" [grouped [expr {$copies_of($name) * $placed_of($name)}]]]
      }
      append row [format " %10s" [grouped $design_placed]]
      lappend lines $row
    }
  }
  set summary [format "%s placed cells; design %s = %s = %s placed cells" [grouped $placed] \
    [join $terms { + }] [join $figures { + }] [grouped $design_placed]]
}
lappend lines "" "Fill, decap, taps and macros are left out of the placed cells."

set channel [open [file join $out_dir $level.txt] w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# VERDICT
puts "CELL COUNT PASS $level: $summary"
