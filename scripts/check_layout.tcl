#!/usr/bin/env tclsh

if {[llength $argv] < 4} {
  puts stderr "usage: tclsh scripts/check_layout.tcl LEVEL FLOORPLAN_DEF PLACED_DEF LEF..."
  exit 2
}
lassign $argv level floorplan_def placed_def
set lef_files [lrange $argv 3 end]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# TARGETS
set start_utilization 0.53        ;# partition, cells and macros over the core
set utilization_tolerance 0.01
set max_channel_width 40.0
set partition_halo_least 20.0     ;# SRAM halo inside a partition

# SETTINGS
# A level of a later release is named by the level with its release, such as
# track_partition_40, and reads its own settings and limits.
source flow/kit.tcl
source flow/$level/settings.tcl
set partition [string match track_partition* $level]

# LOCKED LIMITS
set limits_file signoff/$level.limits.toml
set channel [open $limits_file]
set limits [read $channel]
close $channel
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc layer_index {layer} {
  return [lsearch -exact $::layer_order $layer]
}

# LEF SIZES
set sizes [dict create]
foreach lef $lef_files {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    }
  }
  close $channel
}

# DEF READER
# Returns die, rows, components, pins and nets of a DEF file in microns.
proc read_def {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units
  regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $text -> x0 y0 x1 y1
  set design [dict create units $units die [list [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]]

  set rows {}
  foreach {- x y count step} [regexp -all -inline {\nROW \S+ \S+ (-?[0-9]+) (-?[0-9]+) \S+ DO ([0-9]+) BY 1 STEP ([0-9]+)} $text] {
    lappend rows [list [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$count * $step / double($units)}]]
  }
  dict set design rows $rows

  set components [dict create]
  foreach statement [split [section $text COMPONENTS] ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} \
        $statement -> name master status x y orient]} {
      dict set components $name [list $master [expr {$x / double($units)}] [expr {$y / double($units)}] $orient $status]
    } elseif {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
      dict set components $name [list $master "" "" "" UNPLACED]
    }
  }
  dict set design components $components

  set pins [dict create]
  foreach statement [split [section $text PINS] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    set layer ""
    regexp {LAYER\s+(\S+)} $statement -> layer
    set use SIGNAL
    regexp {USE\s+(\S+)} $statement -> use
    if {[regexp {(PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $statement -> - x y]} {
      dict set pins $name [list $layer [expr {$x / double($units)}] [expr {$y / double($units)}] $use]
    } else {
      dict set pins $name [list $layer "" "" $use]
    }
  }
  dict set design pins $pins

  set nets [dict create]
  set terminals [dict create]
  foreach statement [split [section $text NETS] ";"] {
    if {![regexp {^\s*-\s+(\S+)([^+]*)} $statement -> name connections]} {
      continue
    }
    set members {}
    foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
      lappend members [list $inst $pin]
      dict set terminals "$inst $pin" $name
    }
    dict set nets $name $members
  }
  dict set design nets $nets
  dict set design terminals $terminals
  return $design
}

proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text]
  if {$start < 0 || $end < 0} {
    return ""
  }
  return [string range $text [expr {[string first "\n" $text [expr {$start + 1}]] + 1}] $end]
}

# Box of a component in microns, from its LEF size and orientation.
proc box {component} {
  lassign $component master x y orient
  if {![dict exists $::sizes $master]} {
    return ""
  }
  lassign [dict get $::sizes $master] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc core_box {design} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach row [dict get $design rows] {
    lassign $row x y width
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + $width)}]
    set y1 [expr {max($y1, $y + $::row_height)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set floorplan [read_def $floorplan_def]
set placed [read_def $placed_def]
lassign [dict get $placed die] die_x0 die_y0 die_x1 die_y1

# MACROS
set macro_master [expr {$partition ? $sram_master : $partition_master}]
set macros {}
dict for {name component} [dict get $placed components] {
  if {[lindex $component 0] eq $macro_master} {
    lappend macros $name
  }
}
set macros [lsort -dictionary $macros]
set expected [expr {$partition ? $sram_count : $partition_count}]
if {[llength $macros] != $expected} {
  fail "macros: [llength $macros] of $macro_master, expected $expected"
}
set macro_boxes [dict create]
foreach name $macros {
  set component [dict get $placed components $name]
  set box [box $component]
  dict set macro_boxes $name $box
  lassign $box x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    fail "macros: $name lies outside the die"
  }
  foreach value [list [lindex $component 1] [lindex $component 2]] {
    if {abs($value * 200 - round($value * 200)) > 1e-6} {
      fail "macros: $name is off the 5 nm grid"
    }
  }
  if {[lindex $component 4] ne "FIXED"} {
    fail "macros: $name is [lindex $component 4], not fixed"
  }
}
foreach a $macros {
  foreach b $macros {
    if {$a < $b && [overlaps [dict get $macro_boxes $a] [dict get $macro_boxes $b]]} {
      fail "macros: $a overlaps $b"
    }
  }
}

# MACRO ORIENTATION AND ARRANGEMENT
if {$partition} {

  # Facing pairs: R0 (N) above MX (FS), pin edges a band apart.
  set by_height [lsort -real -decreasing -index 1 [lmap name $macros {list $name [lindex [dict get $macro_boxes $name] 1]}]]
  foreach {upper lower} $by_height {
    lassign $upper upper_name
    lassign $lower lower_name
    set upper_orient [lindex [dict get $placed components $upper_name] 3]
    set lower_orient [lindex [dict get $placed components $lower_name] 3]
    if {$upper_orient ne "N" || $lower_orient ne "FS"} {
      fail "orientation: pair $upper_name ($upper_orient) over $lower_name ($lower_orient), expected R0 over MX"
    }
    set band [expr {[lindex [dict get $macro_boxes $upper_name] 1] - [lindex [dict get $macro_boxes $lower_name] 3]}]
    if {abs($band - $band_height) > $row_height} {
      fail "orientation: band between $upper_name and $lower_name is $band um, expected about $band_height um"
    }
  }
  if {$sram_halo < $partition_halo_least} {
    fail "settings: SRAM halo $sram_halo um under $partition_halo_least um"
  }
  set halo $sram_halo
} else {

  # One column, u_partition_0 north, all R0, plain channels.
  set previous ""
  foreach name $macros {
    set component [dict get $placed components $name]
    if {[lindex $component 3] ne "N"} {
      fail "orientation: $name is [lindex $component 3], expected R0"
    }
    if {$previous ne ""} {
      set upper [dict get $macro_boxes $previous]
      set lower [dict get $macro_boxes $name]
      set channel_width [expr {[lindex $upper 1] - [lindex $lower 3]}]
      if {$channel_width < 0 || $channel_width > $max_channel_width + 1e-6} {
        fail "arrangement: channel between $previous and $name is $channel_width um"
      }
      if {abs([lindex $upper 0] - [lindex $lower 0]) > 1e-6} {
        fail "arrangement: $previous and $name are not in one column"
      }
    }
    set previous $name
  }
  set halo $partition_halo
}

# KEEP-OUTS
# No row and no cell within a macro's halo.
foreach row [dict get $placed rows] {
  lassign $row x y width
  foreach name $macros {
    if {[overlaps [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]] [grow [dict get $macro_boxes $name] [expr {$halo - 0.01}]]]} {
      fail "keep-out: the row at ($x, $y) reaches into the halo of $name"
    }
  }
}
# A west channel, where the settings give one, holds no row beside a macro.
if {[info exists west_channel_width]} {
  foreach row [dict get $placed rows] {
    lassign $row x y width
    foreach name $macros {
      lassign [dict get $macro_boxes $name] macro_x0 macro_y0 - macro_y1
      if {$x < $macro_x0 - $halo - 1e-6 && $y < $macro_y1 + $halo && $y + $row_height > $macro_y0 - $halo} {
        fail "keep-out: the row at ($x, $y) lies in the west channel beside $name"
      }
    }
  }
}
set intruders 0
dict for {name component} [dict get $placed components] {
  if {[lindex $component 0] eq $macro_master} {
    continue
  }
  set box [box $component]
  if {$box eq ""} {
    continue
  }
  foreach macro $macros {
    if {[overlaps $box [grow [dict get $macro_boxes $macro] [expr {$halo - 0.01}]]]} {
      if {[incr intruders] <= 5} {
        fail "keep-out: $name lies within the halo of $macro"
      }
    }
  }
}

# UTILIZATION
lassign [core_box $floorplan] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set area 0.0
dict for {name component} [dict get $floorplan components] {
  if {[dict exists $sizes [lindex $component 0]]} {
    lassign [dict get $sizes [lindex $component 0]] width height
    set area [expr {$area + $width * $height}]
  }
}
set utilization [expr {$area / $core_area}]
puts [format "utilization at the floorplan: %.3f" $utilization]
if {$partition} {
  if {abs($utilization - $start_utilization) > $utilization_tolerance} {
    fail [format "utilization: %.3f at the floorplan, expected %.2f" $utilization $start_utilization]
  }
}

# PINS
proc edge_of {x y} {
  if {abs($x - $::die_x1) < 1.0} {
    return right
  }
  if {abs($x - $::die_x0) < 1.0} {
    return left
  }
  if {abs($y - $::die_y1) < 1.0} {
    return top
  }
  if {abs($y - $::die_y0) < 1.0} {
    return bottom
  }
  return inside
}

set east_pins {}
dict for {name pin} [dict get $placed pins] {
  lassign $pin layer x y use
  if {$use eq "POWER" || $use eq "GROUND"} {
    if {$layer ne $limit_supply_layer} {
      fail "pins: supply pin $name on $layer, expected $limit_supply_layer"
    }
    continue
  }
  if {$x eq ""} {
    fail "pins: $name is not placed"
    continue
  }
  if {[layer_index $layer] > [layer_index $limit_top_layer]} {
    fail "pins: $name on $layer, above $limit_top_layer"
  }
  set edge [edge_of $x $y]
  set east [expr {$partition ? [string match "$slot_port*" $name] || $name eq $forwarded_clock_port \
    : [regexp {^phy[0-9]+_} $name]}]
  if {$east} {
    lappend east_pins [list $name $y]
    if {$edge ne "right"} {
      fail "pins: $name on the $edge edge, expected east"
    }
    continue
  }
  if {$edge ne "left"} {
    fail "pins: $name on the $edge edge, expected west"
  }
  if {[lsearch -exact $west_pin_layers $layer] < 0} {
    fail "pins: $name on $layer, expected one of $west_pin_layers"
  }
  foreach macro $macros {
    lassign [dict get $macro_boxes $macro] - y0 - y1
    if {$partition && $y > $y0 && $y < $y1} {
      fail "pins: $name stands in front of $macro"
    }
  }
  if {!$partition} {
    set middle [expr {($die_y0 + $die_y1) / 2.0}]
    if {abs($y - $middle) > $west_pin_span / 2 + 1.0} {
      fail "pins: $name is [format %.0f [expr {$y - $middle}]] um from mid-height"
    }
  }
}

# East pins of the partition go north to south in track order, with the
# forwarded clock between the second and third tracks. Those of the top stand
# level with their partition.
if {$partition} {
  set slots {}
  foreach entry $east_pins {
    lassign $entry name y
    if {[regexp {\[([0-9]+)\]} $name -> bit]} {
      lappend slots [list $bit $y]
    } else {
      set clock_y $y
    }
  }
  set previous_y 1e12
  foreach slot [lsort -integer -index 0 $slots] {
    lassign $slot bit y
    if {$y >= $previous_y} {
      fail "pins: $slot_port\[$bit\] is out of track order"
    }
    set previous_y $y
  }
  set half [expr {[llength $slots] / 2}]
  set above [lindex [lsort -integer -index 0 $slots] [expr {$half - 1}] 1]
  set below [lindex [lsort -integer -index 0 $slots] $half 1]
  if {![info exists clock_y] || $clock_y >= $above || $clock_y <= $below} {
    fail "pins: $forwarded_clock_port is not between the second and third tracks"
  }
} else {
  foreach entry $east_pins {
    lassign $entry name y
    regexp {^phy([0-9]+)_} $name -> index
    set macro [lindex $macros $index]
    lassign [dict get $macro_boxes $macro] - y0 - y1
    if {$y < $y0 || $y > $y1} {
      fail "pins: $name is not level with $macro"
    }
  }
}

# ROUTING LAYERS
lassign [split $signal_layers -] lowest highest
if {[layer_index $highest] > [layer_index $limit_top_layer]} {
  fail "routing: signals up to $highest, above $limit_top_layer"
}

# SCAN CHAINS
# Each chain is followed from its scan input through the scan data pins to
# its scan output.
set nets [dict get $placed nets]
set terminals [dict get $placed terminals]
set scan_flops {}
dict for {name component} [dict get $placed components] {
  if {[lsearch -exact [dict values $scan_twins] [lindex $component 0]] >= 0} {
    lappend scan_flops $name
  }
}

# The clock tree of a flip-flop is named by the port or cell that starts it,
# followed back through buffers, inverters and clock gates, and its polarity.
proc clock_tree {inst} {
  set net [dict get $::terminals "$inst CLK"]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set next ""
    foreach member [dict get $::nets $net] {
      lassign $member driver pin
      if {$driver eq "PIN"} {
        return "$pin/$inverted"
      }
      if {$pin ni $::cell_output_pins} {
        continue
      }
      set master [lindex [dict get $::placed components $driver] 0]
      foreach {pattern input output inverts} $::clock_path_cells {
        if {[string match $pattern $master] && $pin eq $output} {
          set next [dict get $::terminals "$driver $input"]
          set inverted [expr {$inverted ^ $inverts}]
        }
      }
      if {$next eq ""} {
        return "$driver/$inverted"
      }
    }
    if {$next eq ""} {
      return "$net/$inverted"
    }
    set net $next
  }
  return "$net/$inverted"
}

# The next element of a chain on a net: a scan output port or a scan
# flip-flop, also behind buffers and inverter pairs that repair put in.
proc next_in_chain {net out_port} {
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach member [dict get $::nets $net] {
      lassign $member inst pin
      if {$inst eq "PIN"} {
        if {$pin eq $out_port} {
          return [list port $pin]
        }
        continue
      }
      set master [lindex [dict get $::placed components $inst] 0]
      if {$pin eq $::scan_data_pin} {
        return [list inst $inst]
      }
      foreach {pattern input output inverts} $::clock_path_cells {
        if {[string match $pattern $master] && $pin eq $input && [dict exists $::terminals "$inst $output"]} {
          lappend queue [dict get $::terminals "$inst $output"]
        }
      }
    }
  }
  return [list none ""]
}

set chained 0
foreach bit $scan_chain_bits {
  set in_port "$scan_in_port\[$bit\]"
  set out_port "$scan_out_port\[$bit\]"
  if {![dict exists $terminals "PIN $in_port"]} {
    fail "scan: $in_port reaches nothing"
    continue
  }
  set net [dict get $terminals "PIN $in_port"]
  set chain {}
  set trees {}
  set rising_seen 0
  set seen [dict create]
  while {1} {
    lassign [next_in_chain $net $out_port] kind next
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "none" || [dict exists $seen $next]} {
      fail "scan: chain $bit breaks after [llength $chain] flip-flops, at net $net"
      break
    }
    dict set seen $next 1
    set master [lindex [dict get $placed components $next] 0]
    if {$master eq $macro_master} {
      fail "scan: chain $bit enters $next"
      break
    }

    # A chain stays on one tree, and its falling-edge flip-flops stand first.
    lassign [split [clock_tree $next] /] tree inverted
    if {[llength $trees] == 0} {
      lappend trees $tree
    } elseif {$tree ne [lindex $trees end]} {
      fail "scan: chain $bit passes from [lindex $trees end] to $tree"
      lappend trees $tree
    }
    if {!$inverted} {
      set rising_seen 1
    } elseif {$rising_seen} {
      fail "scan: chain $bit has $next on the falling edge after a rising-edge flip-flop"
      set rising_seen 0
    }
    lappend chain $next
    set net [dict get $terminals "$next $scan_output_pin"]
  }
  incr chained [llength $chain]
  puts "scan: chain $bit holds [llength $chain] flip-flops on [join $trees {, }]"
  if {[llength $chain] > $scan_chain_limit} {
    fail "scan: chain $bit holds [llength $chain] flip-flops, over $scan_chain_limit"
  }
  if {[llength $chain] > 0 && [string match $synchronizer_first_stage [lindex $chain end]]} {
    fail "scan: chain $bit ends on the synchronizer stage [lindex $chain end]"
  }
}
if {$chained != [llength $scan_flops]} {
  fail "scan: $chained of [llength $scan_flops] scan flip-flops are on a chain"
}

# RESULT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_layout: $level FAILED ([llength $failures] failures)"
  exit 1
}
puts "check_layout: $level passed"
