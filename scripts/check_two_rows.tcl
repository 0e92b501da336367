#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/check_two_rows.tcl LEVEL DEF PARTITION_LEF"
  exit 2
}
lassign $argv level def_file partition_lef
foreach path [list $def_file $partition_lef flow/$level/settings.tcl signoff/$level.limits.toml] {
  if {![file readable $path]} {
    puts "check_two_rows: cannot read $path"
    exit 2
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# TARGETS
set max_die_height 3100.0         ;# um, the region that the two rows must fit
set edge_tolerance 1.0            ;# um from the die's edge for a pin on that edge
set allowed_orientations {N FS}     ;# R0 and MX in DEF

# SETTINGS AND LOCKED LIMITS
source flow/kit.tcl
source flow/$level/settings.tcl
set channel [open signoff/$level.limits.toml]
set limits [read $channel]
close $channel
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_top_layer]} {
  puts "check_two_rows: no top_layer in signoff/$level.limits.toml"
  exit 2
}
if {![regexp {figure\s*=\s*"die_area_um2"\s+max\s*=\s*([0-9.]+)} $limits -> max_die_area]} {
  puts "check_two_rows: no die_area_um2 goal in signoff/$level.limits.toml"
  exit 2
}
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc layer_index {layer} {
  return [lsearch -exact $::layer_order $layer]
}
set top_index [layer_index $limit_top_layer]

# PARTITION EAST ORDER
# The partition's PHY pins north to south, as its abstract places them
set channel [open $partition_lef]
set macro ""
set pin ""
set partition_width ""
set east_order {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    set pin ""
  } elseif {$macro ne $partition_master} {
    continue
  } elseif {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY} $line -> width]} {
    set partition_width $width
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[string match phy_* $pin] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {abs($x1 - $partition_width) > 1e-3} {
      fail "partition: $pin of $partition_master is not on its east edge"
    }
    lappend east_order [list $pin [expr {($y0 + $y1) / 2.0}]]
    set pin ""
  }
}
close $channel
set east_order [lmap entry [lsort -real -decreasing -index 1 $east_order] {lindex $entry 0}]
if {[llength $east_order] == 0} {
  puts "check_two_rows: no PHY pins of $partition_master in $partition_lef"
  exit 2
}

# DEF
# The die, the partition copies and the pins are kept, and of the nets only
# the layers of their wires.
set channel [open $def_file]
set section ""
set statement ""
set components {}
set pins [dict create]
set high_wires [dict create]
set wired_layers [dict create]
set net ""
while {[gets $channel line] >= 0} {
  if {[string is upper -strict [string index $line 0]]} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    set section ""
    regexp {^(COMPONENTS|PINS|NETS) [0-9]+ ;} $line -> section
    continue
  }
  switch -- $section {
    COMPONENTS {
      if {[string first " $partition_master " $line] < 0} {
        continue
      }
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} \
          $line -> name master - x y orient] && $master eq $partition_master} {
        lappend components [list $name $x $y $orient]
      } elseif {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] && $master eq $partition_master} {
        lappend components [list $name "" "" UNPLACED]
      }
    }
    PINS {
      append statement " " $line
      if {[string first ";" $line] < 0} {
        continue
      }
      if {[regexp {^\s*-\s+(\S+)} $statement -> name]} {
        set layer ""
        regexp {LAYER\s+(\S+)} $statement -> layer
        set use SIGNAL
        regexp {USE\s+(\S+)} $statement -> use
        set x ""
        set y ""
        regexp {(PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $statement -> - x y
        dict set pins $name [list $layer $x $y $use]
      }
      set statement ""
    }
    NETS {
      if {[regexp {^\s*(?:\+\s*)?(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line -> layer]} {
        set index [layer_index $layer]
        if {$index < 0} {
          continue
        }
        dict incr wired_layers $layer
        if {$index > $top_index} {
          dict lappend high_wires $layer $net
        }
      } else {
        regexp {^\s*-\s+(\S+)} $line -> net
      }
    }
  }
}
close $channel
if {![info exists die] || ![info exists units]} {
  puts "check_two_rows: no die area in $def_file"
  exit 2
}
lassign [lmap value $die {expr {$value / double($units)}}] die_x0 die_y0 die_x1 die_y1

# OUTLINE
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set die_area [expr {$die_width * $die_height}]
puts [format "outline: die %.2f x %.2f um, %.0f um2" $die_width $die_height $die_area]
if {$die_height > $max_die_height + 1e-6} {
  fail [format "outline: die height %.2f um, over %.0f um" $die_height $max_die_height]
}
if {$die_area > $max_die_area + 1e-6} {
  fail [format "outline: die area %.0f um2, over the goal of %.0f um2" $die_area $max_die_area]
}

# PARTITION COPIES
# Each copy keeps the partition's pin edges: R0 or mirrored about the x axis.
set orientation_names {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
if {[llength $components] != $partition_count} {
  fail "partitions: [llength $components] copies of $partition_master, expected $partition_count"
}
set columns {}
set rows {}
foreach component [lsort -dictionary -index 0 $components] {
  lassign $component name x y orient
  if {$orient eq "UNPLACED"} {
    fail "partitions: $name is not placed"
    continue
  }
  set name_of [expr {[dict exists $orientation_names $orient] ? [dict get $orientation_names $orient] : $orient}]
  puts [format "partitions: %s at (%.2f, %.2f) um, %s" $name [expr {$x / double($units)}] [expr {$y / double($units)}] $name_of]
  if {$orient ni $allowed_orientations} {
    fail "orientation: $name is $name_of (DEF $orient), expected R0 or MX"
  }
  lappend columns $x
  lappend rows $y
}
if {[llength [lsort -unique $columns]] != 2 || [llength [lsort -unique $rows]] != 2 \
    || [llength [lsort -unique [lmap x $columns y $rows {list $x $y}]]] != $partition_count} {
  fail "partitions: the copies do not stand in two rows of two"
}

# PINS
proc edge_of {x y} {
  if {abs($x - $::die_x1) < $::edge_tolerance} {
    return east
  }
  if {abs($x - $::die_x0) < $::edge_tolerance} {
    return west
  }
  if {abs($y - $::die_y1) < $::edge_tolerance} {
    return north
  }
  if {abs($y - $::die_y0) < $::edge_tolerance} {
    return south
  }
  return inside
}

set groups [dict create]
set west_count 0
dict for {name pin} $pins {
  lassign $pin layer x y use
  if {$use in {POWER GROUND}} {
    continue
  }
  if {$x eq ""} {
    fail "pins: $name is not placed"
    continue
  }
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  if {[layer_index $layer] < 0} {
    fail "pins: $name on '$layer', not a routing layer"
  } elseif {[layer_index $layer] > $top_index} {
    fail "pins: $name on $layer, above $limit_top_layer"
  }
  set edge [edge_of $x $y]
  if {[regexp {^phy([0-9]+)_(slot\[[0-9]+\]|fwd_clk)$} $name -> group partition_pin]} {
    dict set groups $group phy_$partition_pin $y
    if {$edge ne "east"} {
      fail "pins: $name on the $edge edge, expected east"
    }
  } else {
    incr west_count
    if {$edge ne "west"} {
      fail "pins: $name on the $edge edge, expected west"
    }
  }
}
puts "pins: $west_count host-side ports, [dict size $groups] PHY groups of [llength $east_order] ports"

# PHY groups go north to south from group 0, and each group keeps the
# partition's own east order.
set previous_bottom ""
for {set group 0} {$group < $partition_count} {incr group} {
  if {![dict exists $groups $group]} {
    fail "pins: no PHY group $group"
    set previous_bottom ""
    continue
  }
  set ports [dict get $groups $group]
  foreach partition_pin [dict keys $ports] {
    if {$partition_pin ni $east_order} {
      fail "pins: phy${group}_[string range $partition_pin 4 end] has no pin of $partition_master"
    }
  }
  set previous ""
  set top -1e12
  set bottom 1e12
  foreach partition_pin $east_order {
    set port phy${group}_[string range $partition_pin 4 end]
    if {![dict exists $ports $partition_pin]} {
      fail "pins: $port is missing"
      continue
    }
    set y [dict get $ports $partition_pin]
    set top [expr {max($top, $y)}]
    set bottom [expr {min($bottom, $y)}]
    if {$previous ne "" && $y >= [lindex $previous 1]} {
      fail [format "pins: %s at %.2f um is not south of %s at %.2f um, against the partition's east order" \
        $port $y {*}$previous]
    }
    set previous [list $port $y]
  }
  puts [format "pins: PHY group %d from %.2f to %.2f um" $group $bottom $top]
  if {$previous_bottom ne "" && $top >= $previous_bottom} {
    fail [format "pins: PHY group %d reaches %.2f um, not south of group %d, which ends at %.2f um" \
      $group $top [expr {$group - 1}] $previous_bottom]
  }
  set previous_bottom $bottom
}

# ROUTING LAYERS
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $layers -] end]
  if {[layer_index $highest] > $top_index} {
    fail "routing: $kind wires up to $highest in the settings, above $limit_top_layer"
  }
}
set wire_summary {}
foreach layer $layer_order {
  if {[dict exists $wired_layers $layer]} {
    lappend wire_summary "$layer [dict get $wired_layers $layer]"
  }
}
if {[llength $wire_summary] == 0} {
  puts "routing: no signal wires in the DEF"
} else {
  puts "routing: signal wire statements by layer: [join $wire_summary {, }]"
}
dict for {layer nets} $high_wires {
  set nets [lsort -unique $nets]
  fail "routing: wires on $layer, above $limit_top_layer, in [llength $nets] signal nets, such as [join [lrange $nets 0 2] {, }]"
}

# RESULT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_two_rows: $level FAILED ([llength $failures] failures)"
  exit 1
}
puts "check_two_rows: $level passed"
